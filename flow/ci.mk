# Checks that run on every landing

.PHONY: check-floorplan-tile check-floorplan-top top-early-synth

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Hold the placed tile to its floorplan and scan targets
check-floorplan-tile: $(TILE_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py ddp_tile $(TILE_BUILD)/place.def $(KIT_LEFS) --start $(TILE_BUILD)/pdn.def

# Hold the top's floorplan to its pin and macro targets
check-floorplan-top: $(TOP_BUILD)/floorplan.odb
	$(PYTHON) scripts/check_floorplan.py ddp $(TOP_BUILD)/floorplan.def $(KIT_LEFS) $(TOP_TILE_LEF)

# Early sign-off of the top on its synthesized netlist
top-early-synth: $(TOP_BUILD)/synth/synth.v $(TILE_VIEWS) $(TILE_ABSTRACT)/ddp_tile.lef
	signoff run signoff/ddp.toml $(SIGNOFF_DEFINES) --early $(TOP_BUILD)/synth/synth.v

# Testbench in four states, with clk at the build's period (1 ns, or the
# grade's): one run, make bench-four-state TEST=ahb, or every run that the
# design lists for sign-off, make bench-suite [GRADE=1200]. BENCH_DESIGN and
# FOUR_STATE_BUILD run another description's copy, such as an ECO's.
TEST ?= workload
BENCH_DESIGN := design.json
FOUR_STATE_BUILD := $(BUILD)/four_state$(GRADE_SUFFIX)
BENCH_PERIOD_NS := $(shell awk 'BEGIN { printf "%g", $(PERIOD_PS) / 1000 }')

# The kit's cell models come last, since their `timescale 1ns/10ps would
# otherwise round the bench's delays to 10 ps (clk 0.833 ns ran at 0.840 ns)
$(FOUR_STATE_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix +incdir+,$(shell $(PYTHON) scripts/design_files.py $(BENCH_DESIGN) inc)) \
		$(shell $(PYTHON) scripts/design_files.py $(BENCH_DESIGN) files) \
		$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))") \
		$(RTL_CELL_MODELS) \
		> $@

bench-four-state: $(FOUR_STATE_BUILD)/files.f
	$(call run_simulation,$<,ddp_tb,1) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) | tee $(FOUR_STATE_BUILD)/$(TEST).log
	@tail -1 $(FOUR_STATE_BUILD)/$(TEST).log | grep -q '^BENCH PASS' || { echo "bench-four-state: FAIL $(TEST)"; exit 1; }

# Each listed run keeps its plusargs; the simulator ignores the ones meant for
# Verilator's random start, and starts every register at X instead
bench-suite: $(FOUR_STATE_BUILD)/files.f
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" \
		> $(FOUR_STATE_BUILD)/suite.txt
	@test -s $(FOUR_STATE_BUILD)/suite.txt || { echo "bench-suite: no runs listed"; exit 1; }
	@n=0; failed=0; while read -r args; do \
		n=$$((n + 1)); log=$(FOUR_STATE_BUILD)/suite_$$n.log; \
		$(call run_simulation,$<,ddp_tb,1) $$args +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1 || true; \
		if tail -1 $$log | grep -q '^BENCH PASS'; then echo "bench-suite: pass $$args (clk $(BENCH_PERIOD_NS) ns)"; \
		else echo "bench-suite: FAIL $$args (clk $(BENCH_PERIOD_NS) ns), log $$log"; failed=$$((failed + 1)); fi; \
	done < $(FOUR_STATE_BUILD)/suite.txt; \
	echo "bench-suite: $$((n - failed)) of $$n runs passed at clk $(BENCH_PERIOD_NS) ns"; test $$failed -eq 0

# Every level to GDS and its hand-off views, then sign-off, tile first, and
# the own checks, then the same for the ECO of the routed top
# The top's run compares the committed hand-off views with the built ones, so
# the views come first, and it times the tiles at TT from a view that the top's
# own layout never needs. SIGNOFF_FLAGS can add --record or --release.
SIGNOFF_JOBS := 14
SIGNOFF_FLAGS :=

# The grade's sign-off runs the workload for power with clk at its period
ifneq ($(GRADE_MHZ),)
SIGNOFF_DEFINES += -D bench_period_ns=$(BENCH_PERIOD_NS)
endif

.PHONY: signoff bench-four-state bench-suite
signoff: top-gds tile-abstract
	$(MAKE) handoff
	signoff run signoff/ddp_tile.toml $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ddp.toml $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks
	$(MAKE) eco1-signoff
