# Top level stages

.PHONY: top-synth top-units top-floorplan top-scan top-pdn top-place top-cts top-grt top-route top-eco top-final top-gds \
	top-picture top-early top-signoff-design top-signoff-partial

TOP_BUILD := $(BUILD)/ddp$(GRADE_SUFFIX)
TOP_DESIGN ?= design.json
TOP_SDC := constraints/ddp.sdc
TOP_TCL := flow/ddp/setup.tcl
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The tile is a hardened block here, so its own sources stay out of synthesis.
TOP_FILES = $(filter-out rtl/ddp_tile%.sv,$(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN) files))
TOP_INCLUDE = $(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN) inc)

# Tile views from its abstract
# Before the abstract exists, stand-in views in build/ may be named on the
# command line (TOP_TILE_LEF=... TOP_TILE_LIB=...).
TOP_TILE_LEF ?= $(TILE_ABSTRACT)/ddp_tile.lef
TOP_TILE_LIB ?= $(TILE_ABSTRACT)/ddp_tile_SS.lib
TOP_TILE_FAST_LIB ?= $(TILE_ABSTRACT)/ddp_tile_FF.lib
TOP_TILE_GDS ?= $(TILE_BUILD)/final.gds

# Free the kit's one flop with an asynchronous clear, which the reset
# synchronizers need, and the falling-edge flops that launch the SRAM inputs.
# Without the latter, one inverter drives the clock of every SRAM input.
TOP_DONT_USE := $(filter-out DFFASRHQN* DFFLQ*,$(SYNTH_DONT_USE)) DFFLQx4*

# Environment of every layout stage
TOP_ENV = DESIGN_NAME=ddp \
	RESULTS_DIR=$(TOP_BUILD) \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	NETLIST=$(TOP_BUILD)/synth/synth.v \
	SDC_FILE=$(TOP_SDC) \
	LIB_FILES="$(LIBS_SS)" \
	TILE_LEF=$(TOP_TILE_LEF) \
	TILE_LIB=$(TOP_TILE_LIB) \
	DONT_USE="$(TOP_DONT_USE)"

# Synthesis, with the tile and the SRAM by their Liberty
# Synthesis clock scale, for the margin that the constraints explain
TOP_SYNTH_SCALE := 0.88

TOP_SYNTH_ENV = SYNTH_TOP=ddp SYNTH_FILES="$(TOP_FILES)" SYNTH_INCLUDE="$(TOP_INCLUDE)" SYNTH_LIBS="$(LIBS_SS)" \
	SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TOP_TILE_LIB)" SYNTH_SDC=$(TOP_SDC) DDP_SYNTH_SCALE=$(TOP_SYNTH_SCALE) \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(TOP_DONT_USE)"

$(TOP_BUILD)/stamps/synth.sha: FORCE | $(LIBS_SS) $(TOP_TILE_LIB)
	@test -f $(TOP_DESIGN) || { echo "missing $(TOP_DESIGN)"; exit 1; }
	@$(HASH) $@ $(TOP_DESIGN) $(TOP_FILES) $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl tools/tools.mk Makefile flow/ddp.mk

$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@echo "synthesis of ddp, log in $(@D)/synth.log"
	$(TOP_SYNTH_ENV) SYNTH_OUT=$(@D) $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

top-synth: $(TOP_BUILD)/synth/synth.v

# Cell counts by unit, from a second run that keeps the modules
$(TOP_BUILD)/units/units.txt: $(TOP_BUILD)/synth/synth.v
	@mkdir -p $(@D)
	@echo "synthesis of ddp by unit, log in $(@D)/synth.log"
	$(TOP_SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_KEEP_HIERARCHY=1 $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call count_cells,ddp,$(LIBS_SS) $(SRAM_LIB) $(TOP_TILE_LIB),$<,$(@D)/cell_counts.txt) > /dev/null
	$(PYTHON) scripts/unit_counts.py $(@D)/cell_counts.txt $(@D)/synth_cells.txt > $@
	@cat $@

top-units: $(TOP_BUILD)/units/units.txt

# Stages behind the clock tree time the fast corner as well
TOP_BACK_ENV = FAST_LIB_FILES="$(LIBS_FF)" TILE_FAST_LIB=$(TOP_TILE_FAST_LIB)
TOP_BACK_FILES = flow/ddp/tree.tcl flow/common/report.tcl flow/common/checks.tcl $(TOP_TILE_FAST_LIB)

# Layout stages: $(call top_stage,NAME,PREVIOUS[,ENVIRONMENT,MORE_INPUTS])
define top_stage
$(TOP_BUILD)/stamps/$(1).sha: $(2) $(4) FORCE | $(LIBS_SS) $(LIBS_FF) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
	@$(HASH) $$@ $(2) flow/ddp/$(1).tcl $(TOP_TCL) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(4) tools/tools.mk $(LAYOUT_HOOK) Makefile flow/ddp.mk

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sha
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "stage $(1) of ddp, log in $(TOP_BUILD)/logs/$(1).log"
	$(TOP_ENV) $(3) $$(call run_layout,flow/ddp/$(1).tcl,$(TOP_BUILD)/logs/$(1).log) > /dev/null \
		|| { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|place|cts|grt|route|eco|final|tree|report|check|ddp):' $(TOP_BUILD)/logs/$(1).log

top-$(1): $(TOP_BUILD)/$(1).odb
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth/synth.v))
$(eval $(call top_stage,scan,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/scan.odb))

# The tile's netlist sizes the feeder segments of the scan chains.
TOP_TILE_NETLIST ?= $(TILE_BUILD)/$(ABSTRACT_SOURCE).v
$(TOP_TILE_NETLIST): $(TILE_BUILD)/$(ABSTRACT_SOURCE).odb ;

$(eval $(call top_stage,place,$(TOP_BUILD)/pdn.odb,TILE_NETLIST=$(TOP_TILE_NETLIST),$(TOP_TILE_NETLIST)))
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.odb,$(TOP_BACK_ENV),$(TOP_BACK_FILES)))
$(eval $(call top_stage,grt,$(TOP_BUILD)/cts.odb,$(TOP_BACK_ENV),$(TOP_BACK_FILES)))
$(eval $(call top_stage,route,$(TOP_BUILD)/grt.odb,$(TOP_BACK_ENV),$(TOP_BACK_FILES)))
$(eval $(call top_stage,eco,$(TOP_BUILD)/route.odb,$(TOP_BACK_ENV),$(TOP_BACK_FILES)))
$(eval $(call top_stage,final,$(TOP_BUILD)/eco.odb,$(TOP_BACK_ENV),$(TOP_BACK_FILES)))

# GDS from the kit's cells and the tile's own GDS
# The platform ships no layout of the SRAM, which stays an empty cell.
TOP_KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(TOP_BUILD)/stamps/gds.sha: $(TOP_BUILD)/final.odb $(TOP_TILE_GDS) FORCE
	@$(HASH) $@ $(TOP_BUILD)/final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/common/gds.py Makefile flow/ddp.mk

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sha
	@echo "GDS of ddp, log in $(TOP_BUILD)/logs/gds.log"
	GDS_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)" GDS_FILES="$(TOP_KIT_GDS) $(TOP_TILE_GDS)" \
	GDS_VIAS="V1 V2 V3 V4 V5 V6" GDS_EMPTY_CELLS=fakeram_256x128 \
		klayout -zz -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@.tmp -r flow/common/gds.py \
		> $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	@grep '^gds:' $(TOP_BUILD)/logs/gds.log

top-gds: $(TOP_BUILD)/final.gds

# Picture of the placed top
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/ddp/picture.tcl
	TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/ddp/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	@echo "picture in $@"

# Picture of the routed top
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/ddp/picture.tcl
	TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/ddp/picture.tcl > $(TOP_BUILD)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/final_picture.log; exit 1; }
	@echo "picture in $@"

top-picture: $(TOP_BUILD)/place.png $(TOP_BUILD)/final.png

# Sign-off checks that run before routing
top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/ddp.toml $(SIGNOFF_DEFINES) --early $(TOP_BUILD)/place.def

top-signoff-design:
	signoff run signoff/ddp.toml $(SIGNOFF_DEFINES) --only lock,design

# Timing, electrical and clock checks on the routed top, short of a full run
top-signoff-partial: $(TOP_BUILD)/final.gds
	signoff run signoff/ddp.toml $(SIGNOFF_DEFINES) --only slack,electrical,clocks --out $(BUILD)/signoff_top_partial$(GRADE_SUFFIX)
