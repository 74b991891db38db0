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

# Testbench in four states, one run: make bench-four-state TEST=ahb
TEST ?= workload
FOUR_STATE_BUILD := $(BUILD)/four_state

bench-four-state:
	@mkdir -p $(FOUR_STATE_BUILD)
	printf '%s\n' +incdir+rtl $(shell $(PYTHON) scripts/design_files.py design.json files) \
		$(RTL_CELL_MODELS) \
		$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") \
		> $(FOUR_STATE_BUILD)/files.f
	$(call run_simulation,$(FOUR_STATE_BUILD)/files.f,ddp_tb,1) +test=$(TEST) +period_ns=1 | tee $(FOUR_STATE_BUILD)/$(TEST).log
	@tail -1 $(FOUR_STATE_BUILD)/$(TEST).log | grep -q '^BENCH PASS' || { echo "bench-four-state: FAIL $(TEST)"; exit 1; }

# Every level to GDS and its hand-off views, then sign-off, tile first, and
# the own checks
# The top's run compares the committed hand-off views with the built ones, so
# the views come first, and it times the tiles at TT from a view that the top's
# own layout never needs. SIGNOFF_FLAGS can add --record or --release.
SIGNOFF_JOBS := 14
SIGNOFF_FLAGS :=

# The grade's sign-off runs the workload for power with clk at its period
ifneq ($(GRADE_MHZ),)
SIGNOFF_DEFINES += -D bench_period_ns=$(shell awk 'BEGIN { printf "%g", $(PERIOD_PS) / 1000 }')
endif

.PHONY: signoff bench-four-state
signoff: top-gds tile-abstract
	$(MAKE) handoff
	signoff run signoff/ddp_tile.toml $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ddp.toml $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks
