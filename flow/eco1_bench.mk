# ECO 1 testbench runs

.PHONY: eco1-bench-suite eco1-bench-rev1

# Run every listed run of the patched copy in four states
eco1-bench-suite: $(ECO1_DESIGN)
	@echo "eco1-bench-suite: runs of $(ECO1_DESIGN) at clk $(BENCH_PERIOD_NS) ns"
	$(MAKE) --no-print-directory bench-suite BENCH_DESIGN=$(ECO1_DESIGN) \
		FOUR_STATE_BUILD=$(BUILD)/eco1/four_state$(GRADE_SUFFIX)

# The ECO's tests on revision 1 RTL must fail with their own messages, which
# begin with "ECO 1:". The run passes or fails as a whole, so the target
# inverts its verdict and prints those lines.
ECO1_REV1_SOURCE := $(BUILD)/eco1/rev1_source
ECO1_REV1_BUILD := $(BUILD)/eco1/rev1_four_state$(GRADE_SUFFIX)
ECO1_TEST_RUN := +test=ahb

eco1-bench-rev1: FORCE
	@echo "eco1-bench-rev1: copy of revision 1 with eco/tests.patch in $(ECO1_REV1_SOURCE)"
	$(PYTHON) scripts/eco_source.py --out $(ECO1_REV1_SOURCE) eco/tests.patch
	@grep -qF -- '"$(ECO1_TEST_RUN)"' $(ECO1_REV1_SOURCE)/design.json || \
		{ echo "eco1-bench-rev1: $(ECO1_TEST_RUN) is not a listed run"; exit 1; }
	@$(MAKE) --no-print-directory BENCH_DESIGN=$(ECO1_REV1_SOURCE)/design.json \
		FOUR_STATE_BUILD=$(ECO1_REV1_BUILD) $(ECO1_REV1_BUILD)/files.f
	@echo "eco1-bench-rev1: $(ECO1_TEST_RUN) at clk $(BENCH_PERIOD_NS) ns, which must fail"
	$(call run_simulation,$(ECO1_REV1_BUILD)/files.f,ddp_tb,1) $(ECO1_TEST_RUN) +period_ns=$(BENCH_PERIOD_NS) \
		< /dev/null > $(ECO1_REV1_BUILD)/rev1.log 2>&1 || true
	@log=$(ECO1_REV1_BUILD)/rev1.log; \
	if tail -1 $$log | grep -q '^BENCH PASS'; then \
		echo "eco1-bench-rev1: FAIL, the ECO's tests pass on revision 1, log $$log"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $$log; then \
		echo "eco1-bench-rev1: FAIL, the run ended without a verdict, log $$log"; tail -5 $$log; exit 1; fi; \
	count=$$(grep -c '^ERROR .* ns: ECO 1: ' $$log || true); \
	if [ "$$count" -eq 0 ]; then \
		echo "eco1-bench-rev1: FAIL, the run failed without a message of the ECO's tests, log $$log"; \
		grep -m 10 '^ERROR' $$log || true; exit 1; fi; \
	grep '^ERROR .* ns: ECO 1: ' $$log; grep '^BENCH FAIL' $$log; \
	echo "eco1-bench-rev1: revision 1 fails $$count checks of the ECO's tests, as it must"
