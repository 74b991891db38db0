# Checks beyond sign-off

.PHONY: checks check-skew clock-breakdown check-flat check-stream check-slvt check-xprop check-scan check-clock-slew

# Macro whose routed views the checks, models and hand-off read: the frozen
# top, or its ECO with MACRO=ddp_eco1 on the command line
MACRO := ddp
MACRO_BUILD := $(BUILD)/$(MACRO)$(GRADE_SUFFIX)
MACRO_TAG := $(patsubst ddp%,%,$(MACRO))

CHECKS_BUILD := $(BUILD)/checks$(MACRO_TAG)$(GRADE_SUFFIX)
CHECK_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Final views of both levels, which the command line can replace
FLAT_TOP_NETLIST ?= $(MACRO_BUILD)/final.v
FLAT_TOP_SPEF ?= $(MACRO_BUILD)/final.spef
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/final.v
FLAT_TILE_SPEF ?= $(TILE_BUILD)/final.spef
FLAT_SDC ?= constraints/ddp.sdc
TILE_CHECK_SDC ?= constraints/ddp_tile.sdc

# Limits of the specification, section Clock distribution
INSERTION_LIMIT := 590
SKEW_LIMIT := 100

# SLVT share of the macro's cells, in percent
SLVT_LIMIT := 32

# Environment of a flat session: $(call flat_env,MODE,SLOW_LIBS,FAST_LIBS)
flat_env = FLAT_TOP=ddp DDP_MODE=$(1) LIB_FILES="$(2)" FAST_LIB_FILES="$(3)" MACRO_LIB_FILES=$(CHECK_SRAM_LIB) \
	NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	SDC_FILE=$(FLAT_SDC)

# Show a session's progress and keep its whole output: $(call progress,NAME,OUTPUT)
progress = 2>&1 | tee $(2) | grep --line-buffered -E '^($(1)|flat):|Error|ERROR' \
	|| { echo "$(1): FAIL, see $(2)"; exit 1; }

checks: check-skew check-flat check-stream check-slvt check-xprop check-scan check-clock-slew check-models check-pins check-outline abutment

# Insertion and skew of clk over both levels, flat at the slow corner
check-skew: | $(LIBS_SS)
	@rm -rf $(CHECKS_BUILD)/skew && mkdir -p $(CHECKS_BUILD)/skew
	@echo "check-skew: $(FLAT_TOP_NETLIST) with eight $(FLAT_TILE_NETLIST)"
	$(call flat_env,func,$(LIBS_SS),) SKEW_REPORT=$(CHECKS_BUILD)/skew/sinks.txt \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	$(call run_layout,scripts/clock_skew.tcl,$(CHECKS_BUILD)/skew/skew.log) \
	$(call progress,check-skew,$(CHECKS_BUILD)/skew/skew.out)
	@grep -q '^check-skew: PASS' $(CHECKS_BUILD)/skew/skew.out || { echo "check-skew: FAIL, see $(CHECKS_BUILD)/skew/skew.out"; exit 1; }

# Clock arrivals by column, read from the list that check-skew writes
clock-breakdown: | $(LIBS_SS)
	@test -f $(CHECKS_BUILD)/skew/sinks.txt || { echo "clock-breakdown: run make check-skew first"; exit 1; }
	$(call flat_env,func,$(LIBS_SS),) SKEW_REPORT=$(CHECKS_BUILD)/skew/sinks.txt \
	$(call run_layout,scripts/clock_breakdown.tcl,$(CHECKS_BUILD)/skew/breakdown.log) \
	$(call progress,clock-breakdown,$(CHECKS_BUILD)/skew/breakdown.out)

# Links of the voxel stream between neighbouring tiles, against what the
# tile's stream budgets take for them (constraints/ddp_tile.sdc, Port
# budgets): at SS, 40 ps of skew between the tiles' clock pins and 45 ps for a
# buffer with the route across the channel; at FF, 30 ps of skew
STREAM_SETUP_SKEW := 40
STREAM_BUFFER_ROUTE := 45
STREAM_HOLD_SKEW := 30
stream_env = LIB_FILES="$(LIBS_$(1))" MACRO_LIB_FILES="$(TILE_ABSTRACT)/ddp_tile_$(1).lib $(CHECK_SRAM_LIB)" \
	NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(FLAT_TOP_SPEF) SDC_FILE=$(FLAT_SDC) CORNER=$(1)

check-stream: | $(LIBS_SS) $(LIBS_FF)
	@rm -rf $(CHECKS_BUILD)/stream && mkdir -p $(CHECKS_BUILD)/stream
	@echo "check-stream: $(FLAT_TOP_NETLIST) with the tile's views"
	$(call stream_env,SS) STREAM_SKEW_LIMIT=$(STREAM_SETUP_SKEW) STREAM_BUFFER_LIMIT=$(STREAM_BUFFER_ROUTE) \
	$(call run_layout,scripts/stream_links.tcl,$(CHECKS_BUILD)/stream/SS.log) \
	$(call progress,stream-links,$(CHECKS_BUILD)/stream/SS.out)
	$(call stream_env,FF) STREAM_SKEW_LIMIT=$(STREAM_HOLD_SKEW) \
	$(call run_layout,scripts/stream_links.tcl,$(CHECKS_BUILD)/stream/FF.log) \
	$(call progress,stream-links,$(CHECKS_BUILD)/stream/FF.out)
	@grep -q '^stream-links: PASS at SS' $(CHECKS_BUILD)/stream/SS.out && grep -q '^stream-links: PASS at FF' $(CHECKS_BUILD)/stream/FF.out \
		|| { echo "check-stream: FAIL, see $(CHECKS_BUILD)/stream"; exit 1; }
	@echo "check-stream: PASS"

# Flat setup and hold in both modes at the slow and fast corners
check-flat: | $(LIBS_SS) $(LIBS_FF)
	@rm -rf $(CHECKS_BUILD)/flat && mkdir -p $(CHECKS_BUILD)/flat
	@echo "check-flat: $(FLAT_TOP_NETLIST) with eight $(FLAT_TILE_NETLIST)"
	status=0; \
	for mode in func shift; do \
		$(call flat_env,$$mode,$(LIBS_SS),$(LIBS_FF)) REPORT_DIR=$(CHECKS_BUILD)/flat \
		$(call run_layout,scripts/flat_slack.tcl,$(CHECKS_BUILD)/flat/$$mode.log) \
		2>&1 | tee $(CHECKS_BUILD)/flat/$$mode.out | grep --line-buffered -E '^(check-flat|flat):|Error|ERROR' || status=1; \
		grep -q '^check-flat: PASS' $(CHECKS_BUILD)/flat/$$mode.out || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-flat: FAIL"; exit 1; fi; \
	echo "check-flat: PASS func and shift"

# SLVT share over the top and its eight tiles
check-slvt:
	$(PYTHON) scripts/vt_share.py --top $(FLAT_TOP_NETLIST) --tile $(FLAT_TILE_NETLIST) --limit $(SLVT_LIMIT)

# Control outputs after reset, four-state simulation of the RTL
XPROP_DESIGN ?= $(if $(MACRO_TAG),$(ECO1_DESIGN),design.json)
XPROP_FILES = $(shell $(PYTHON) scripts/design_files.py $(XPROP_DESIGN) files) \
	$(RTL_CELL_MODELS) \
	tb/models/fakeram_256x128.sv tests/reset_x_tb.sv
XPROP_SEED ?= 1

ifdef run_simulation
check-xprop:
	@rm -rf $(CHECKS_BUILD)/xprop && mkdir -p $(CHECKS_BUILD)/xprop
	printf '%s\n' $(addprefix +incdir+,$(shell $(PYTHON) scripts/design_files.py $(XPROP_DESIGN) inc)) $(XPROP_FILES) \
		> $(CHECKS_BUILD)/xprop/files.f
	$(call run_simulation,$(CHECKS_BUILD)/xprop/files.f,reset_x_tb,$(XPROP_SEED)) \
	$(call progress,xprop,$(CHECKS_BUILD)/xprop/sim.log)
	@grep -q '^xprop: PASS' $(CHECKS_BUILD)/xprop/sim.log || { echo "check-xprop: FAIL, see $(CHECKS_BUILD)/xprop/sim.log"; exit 1; }
	@echo "check-xprop: PASS"
else
check-xprop:
	@echo "check-xprop: FAIL no simulator command (run_simulation) in tools/tools.mk"
	@exit 1
endif

# Scan shift through every chain of the routed netlists
# The kit's flop models are built on table primitives, which Verilator runs
# out of nonblocking order, so the cell models are rebuilt from the kit.
SCAN_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
SCAN_TILE_NETLIST ?= $(FLAT_TILE_NETLIST)
CELL_VERILOG := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_SIM_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique

$(CHECKS_BUILD)/cells/cells.v: scripts/cell_models.py | $(LIB_DIR)/SEQ_RVT_TT.lib $(LIB_DIR)/SEQ_LVT_TT.lib
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --verilog $(CELL_VERILOG) \
		--liberty $(LIB_DIR)/SEQ_RVT_TT.lib $(LIB_DIR)/SEQ_LVT_TT.lib --output $@.tmp
	mv $@.tmp $@

# Trace, build and run one level: $(call scan_level,NAME,BENCH,TRACE_ARGUMENTS,NETLISTS,MORE_SOURCES)
define scan_level
	@rm -rf $(CHECKS_BUILD)/scan/$(1) && mkdir -p $(CHECKS_BUILD)/scan/$(1)
	$(PYTHON) scripts/scan_chains.py $(3) --header $(CHECKS_BUILD)/scan/$(1)/scan_chains.svh $(4)
	@echo "check-scan: building the $(1) bench, log in $(CHECKS_BUILD)/scan/$(1)/build.log"
	verilator $(SCAN_SIM_FLAGS) --top-module $(2) -I$(CHECKS_BUILD)/scan/$(1) -Itests --Mdir $(CHECKS_BUILD)/scan/$(1)/obj \
		tests/scan_shift_check.sv tests/$(2).sv $(CHECKS_BUILD)/cells/cells.v $(5) $(4) \
		> $(CHECKS_BUILD)/scan/$(1)/build.log 2>&1 || { tail -20 $(CHECKS_BUILD)/scan/$(1)/build.log; exit 1; }
	$(CHECKS_BUILD)/scan/$(1)/obj/V$(2) +verilator+rand+reset+2 +verilator+seed+1 \
		$(call progress,scan,$(CHECKS_BUILD)/scan/$(1)/sim.log)
	@grep -q '^scan: PASS' $(CHECKS_BUILD)/scan/$(1)/sim.log || { echo "check-scan: FAIL $(1)"; exit 1; }
endef

.PHONY: check-scan-tile check-scan-macro

check-scan-tile: $(CHECKS_BUILD)/cells/cells.v
	$(call scan_level,tile,scan_tile_tb,--top ddp_tile --chains 2,$(SCAN_TILE_NETLIST),)

check-scan-macro: $(CHECKS_BUILD)/cells/cells.v
	$(call scan_level,macro,scan_macro_tb,--top ddp --chains 20 --block ddp_tile 2,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),tb/models/fakeram_256x128.sv)

check-scan: check-scan-tile check-scan-macro
	@echo "check-scan: PASS tile and macro"

# Clock-tree slew where the SDC limits it, each mode and corner at both levels
check-clock-slew: | $(LIBS_SS) $(LIBS_FF)
	@rm -rf $(CHECKS_BUILD)/slew && mkdir -p $(CHECKS_BUILD)/slew
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			libs="$(LIBS_SS)"; [ $$corner = FF ] && libs="$(LIBS_FF)"; \
			$(call flat_env,$$mode,$$libs,) CORNER=$$corner SLEW_REPORT=$(CHECKS_BUILD)/slew/ddp.$$mode.$$corner.txt \
			$(call run_layout,scripts/clock_slew.tcl,$(CHECKS_BUILD)/slew/ddp.$$mode.$$corner.log) \
			2>&1 | tee $(CHECKS_BUILD)/slew/ddp.$$mode.$$corner.out | grep --line-buffered -E '^check-clock-slew:|Error|ERROR' || status=1; \
			grep -qE '^check-clock-slew: (PASS|.*nothing to measure)' $(CHECKS_BUILD)/slew/ddp.$$mode.$$corner.out || status=1; \
			FLAT_TOP=ddp_tile DDP_MODE=$$mode LIB_FILES="$$libs" NETLIST=$(FLAT_TILE_NETLIST) SPEF=$(FLAT_TILE_SPEF) \
			SDC_FILE=$(TILE_CHECK_SDC) CORNER=$$corner SLEW_REPORT=$(CHECKS_BUILD)/slew/ddp_tile.$$mode.$$corner.txt \
			$(call run_layout,scripts/clock_slew.tcl,$(CHECKS_BUILD)/slew/ddp_tile.$$mode.$$corner.log) \
			2>&1 | tee $(CHECKS_BUILD)/slew/ddp_tile.$$mode.$$corner.out | grep --line-buffered -E '^check-clock-slew:|Error|ERROR' || status=1; \
			grep -qE '^check-clock-slew: (PASS|.*nothing to measure)' $(CHECKS_BUILD)/slew/ddp_tile.$$mode.$$corner.out || status=1; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-clock-slew: FAIL"; exit 1; fi; \
	if ! grep -q '^check-clock-slew: PASS' $(CHECKS_BUILD)/slew/*.out; then \
		echo "check-clock-slew: PASS with nothing to judge, because no SDC limits the slew on clock paths"; \
	else \
		echo "check-clock-slew: PASS"; \
	fi

# Setup endpoints by unit and path at the slow corner, with what SLVT cells
# would buy on each class's worst path: make path-classes CLASS_LEVEL=tile
# CLASS_STAGE=place (tile or top at place, cts or grt, or flat for the routed macro)
CLASS_LEVEL ?= tile
CLASS_STAGE ?= place
CLASS_MARGIN ?= 60
SLVT_LIBS_SS := $(foreach group,$(CELL_GROUPS),$(LIB_DIR)/$(group)_SLVT_SS.lib)
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
class_wires = $(if $(filter place,$(1)),ideal,$(if $(filter cts,$(1)),placement,global_routing))
CLASS_REPORT := $(CHECKS_BUILD)/classes/$(CLASS_LEVEL)_$(CLASS_STAGE).txt

ifeq ($(CLASS_STAGE),flat)
class_env = $(call flat_env,func,$(LIBS_SS),)
else ifeq ($(CLASS_LEVEL),top)
class_env = CLASS_DB=$(TOP_BUILD)/$(CLASS_STAGE).odb LIB_FILES="$(LIBS_SS)" SDC_FILE=$(TOP_SDC) \
	MACRO_LIB_FILES="$(CHECK_SRAM_LIB) $(TOP_TILE_LIB)" CLASS_WIRES=$(call class_wires,$(CLASS_STAGE))
else
class_env = CLASS_DB=$(TILE_BUILD)/$(CLASS_STAGE).odb LIB_FILES="$(LIBS_SS)" SDC_FILE=$(TILE_SDC) \
	CLASS_WIRES=$(call class_wires,$(CLASS_STAGE))
endif

.PHONY: path-classes
path-classes: | $(LIBS_SS) $(SLVT_LIBS_SS)
	@mkdir -p $(CHECKS_BUILD)/classes
	$(class_env) SLVT_LEF=$(SLVT_LEF) SLVT_LIB_FILES="$(SLVT_LIBS_SS)" CLASS_MARGIN=$(CLASS_MARGIN) CLASS_REPORT=$(CLASS_REPORT) \
	$(call run_layout,scripts/path_classes.tcl,$(CHECKS_BUILD)/classes/$(CLASS_LEVEL)_$(CLASS_STAGE).log) \
	$(call progress,path-classes,$(CHECKS_BUILD)/classes/$(CLASS_LEVEL)_$(CLASS_STAGE).out)
	@cat $(CLASS_REPORT)
