# Tile partition stages

.PHONY: tile-synth tile-units tile-area tile-picture tile-floorplan tile-scan tile-pdn tile-place tile-cts tile-grt tile-route tile-final tile-gds tile-abstract tile-equiv tile-early tile-signoff tile-signoff-design

TILE_BUILD := $(BUILD)/ddp_tile$(GRADE_SUFFIX)
TILE_DESIGN ?= designs/ddp_tile.json
TILE_SDC := constraints/ddp_tile.sdc
TILE_FILES = $(shell $(PYTHON) scripts/design_files.py $(TILE_DESIGN) files)
TILE_INCLUDE = $(shell $(PYTHON) scripts/design_files.py $(TILE_DESIGN) inc)
ABSTRACT_SOURCE ?= final

# Stream budgets of the layout: its synthesis and layout stages keep those
# that built the tile's layout, and its views and sign-off read the SDC's own
# (constraints/ddp_tile.sdc, Port budgets)
TILE_LAYOUT_BUDGETS := DDP_FROZEN_STREAM=1

# Environment of every layout stage
TILE_ENV = DESIGN_NAME=ddp_tile \
	RESULTS_DIR=$(TILE_BUILD) \
	REPORTS_DIR=$(TILE_BUILD)/reports \
	NETLIST=$(TILE_BUILD)/synth/synth.v \
	SDC_FILE=$(TILE_SDC) \
	LIB_FILES="$(LIBS_SS)" $(TILE_LAYOUT_BUDGETS)

# Synthesis
TILE_SYNTH_ENV = $(TILE_LAYOUT_BUDGETS) SYNTH_TOP=ddp_tile SYNTH_FILES="$(TILE_FILES)" SYNTH_INCLUDE="$(TILE_INCLUDE)" \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_TILE_DONT_USE)" SYNTH_EFFORT=$(SYNTH_TILE_EFFORT)

$(TILE_BUILD)/stamps/synth.sha: FORCE | $(LIBS_SS)
	@test -f $(TILE_DESIGN) || { echo "missing $(TILE_DESIGN)"; exit 1; }
	@$(HASH) $@ $(TILE_DESIGN) $(TILE_FILES) $(TILE_SDC) tools/synth.tcl tools/tools.mk Makefile flow/ddp_tile.mk

$(TILE_BUILD)/synth/synth.v: $(TILE_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@echo "synthesis of ddp_tile, log in $(@D)/synth.log"
	$(TILE_SYNTH_ENV) SYNTH_OUT=$(@D) $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

tile-synth: $(TILE_BUILD)/synth/synth.v

# Cell counts by unit, from a second run that keeps the modules
$(TILE_BUILD)/units/units.txt: $(TILE_BUILD)/synth/synth.v
	@mkdir -p $(@D)
	@echo "synthesis of ddp_tile by unit, log in $(@D)/synth.log"
	$(TILE_SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_KEEP_HIERARCHY=1 $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call count_cells,ddp_tile,$(LIBS_SS),$<,$(@D)/cell_counts.txt) > /dev/null
	$(PYTHON) scripts/unit_counts.py ddp_tile $(@D)/cell_counts.txt $(@D)/synth.v > $@
	@cat $@

tile-units: $(TILE_BUILD)/units/units.txt

# Cell area by class, shape and unit, of the netlist that enters placement and
# of synthesis
tile-area: $(TILE_BUILD)/pdn.odb $(TILE_BUILD)/units/units.txt
	$(PYTHON) scripts/area_breakdown.py --top ddp_tile --def $(TILE_BUILD)/pdn.def --netlist $(TILE_BUILD)/synth/synth.v \
		--units $(TILE_BUILD)/units/synth.v --dont-use "$(SYNTH_TILE_DONT_USE)" $(SC_LEF)

# Stages behind the clock tree time the fast corner too
TILE_TREE_ENV = FAST_LIB_FILES="$(LIBS_FF)"

# Layout stages: $(call tile_stage,NAME,PREVIOUS,COMMON_SCRIPTS,ENVIRONMENT)
define tile_stage
$(TILE_BUILD)/stamps/$(1).sha: $(2) FORCE | $(LIBS_SS) $(LIBS_FF)
	@$(HASH) $$@ $(2) flow/ddp_tile/$(1).tcl $(addprefix flow/common/,$(3)) $(TILE_SDC) tools/tools.mk $(LAYOUT_HOOK) Makefile flow/ddp_tile.mk

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/stamps/$(1).sha
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "stage $(1) of ddp_tile, log in $(TILE_BUILD)/logs/$(1).log"
	$(TILE_ENV) $(4) $$(call run_layout,flow/ddp_tile/$(1).tcl,$(TILE_BUILD)/logs/$(1).log) > /dev/null \
		|| { tail -30 $(TILE_BUILD)/logs/$(1).log; exit 1; }
	@grep -h '^report:' $(TILE_BUILD)/logs/$(1).log || true

tile-$(1): $(TILE_BUILD)/$(1).odb
endef

$(eval $(call tile_stage,floorplan,$(TILE_BUILD)/synth/synth.v,setup.tcl checks.tcl))
$(eval $(call tile_stage,scan,$(TILE_BUILD)/floorplan.odb,setup.tcl scan.tcl))
$(eval $(call tile_stage,pdn,$(TILE_BUILD)/scan.odb,setup.tcl checks.tcl))
$(eval $(call tile_stage,place,$(TILE_BUILD)/pdn.odb,setup.tcl checks.tcl scan.tcl report.tcl))
$(eval $(call tile_stage,cts,$(TILE_BUILD)/place.odb,setup.tcl checks.tcl scan.tcl report.tcl,$(TILE_TREE_ENV)))
$(eval $(call tile_stage,grt,$(TILE_BUILD)/cts.odb,setup.tcl checks.tcl scan.tcl report.tcl,$(TILE_TREE_ENV)))
$(eval $(call tile_stage,route,$(TILE_BUILD)/grt.odb,setup.tcl checks.tcl report.tcl,$(TILE_TREE_ENV)))
$(eval $(call tile_stage,final,$(TILE_BUILD)/route.odb,setup.tcl checks.tcl scan.tcl report.tcl,$(TILE_TREE_ENV)))

# GDS: the final DEF with the kit's cell layouts, merged by KLayout
TILE_KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(TILE_BUILD)/stamps/gds.sha: $(TILE_BUILD)/final.odb FORCE
	@$(HASH) $@ $(TILE_BUILD)/final.def flow/common/gds.py Makefile flow/ddp_tile.mk

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/stamps/gds.sha
	@echo "GDS of ddp_tile, log in $(TILE_BUILD)/logs/gds.log"
	GDS_FILES="$(TILE_KIT_GDS)" GDS_VIAS="V1 V2 V3 V4" klayout -zz -rd def_file=$(TILE_BUILD)/final.def -rd gds_file=$@.tmp \
		-r flow/common/gds.py > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	@grep '^gds:' $(TILE_BUILD)/logs/gds.log

tile-gds: $(TILE_BUILD)/final.gds

# Picture of the placement, drawn by OpenROAD
$(TILE_BUILD)/reports/place.png: $(TILE_BUILD)/place.odb flow/ddp_tile/picture.tcl
	RESULTS_DIR=$(TILE_BUILD) REPORTS_DIR=$(TILE_BUILD)/reports QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/ddp_tile/picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/logs/picture.log; exit 1; }

# Picture of the routed metal, drawn by KLayout from the GDS
$(TILE_BUILD)/reports/final.png: $(TILE_BUILD)/final.gds flow/ddp_tile/gds_picture.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -r flow/ddp_tile/gds_picture.py > $(TILE_BUILD)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/logs/final_picture.log; exit 1; }

tile-picture: $(TILE_BUILD)/reports/place.png $(TILE_BUILD)/reports/final.png

# Abstract: LEF and one Liberty view a corner, each corner in a session of its own
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE_ABSTRACT)/ddp_tile_$(corner).lib)

$(TILE_BUILD)/stamps/abstract.sha: $(TILE_BUILD)/$(ABSTRACT_SOURCE).odb FORCE | $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	@$(HASH) $@ $< flow/ddp_tile/abstract.tcl flow/common/setup.tcl $(TILE_SDC) tools/tools.mk Makefile flow/ddp_tile.mk

$(TILE_ABSTRACT)/ddp_tile_%.lib: $(TILE_BUILD)/stamps/abstract.sha
	@mkdir -p $(@D) $(TILE_BUILD)/logs
	@echo "abstract of ddp_tile at $*, log in $(TILE_BUILD)/logs/abstract_$*.log"
	$(TILE_ENV) LIB_FILES="$(LIBS_$*)" CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) DDP_NO_DRIVERS=1 DDP_FROZEN_STREAM=0 \
	$(call run_layout,flow/ddp_tile/abstract.tcl,$(TILE_BUILD)/logs/abstract_$*.log) > /dev/null \
		|| { tail -30 $(TILE_BUILD)/logs/abstract_$*.log; exit 1; }

$(TILE_ABSTRACT)/ddp_tile.lef: $(TILE_ABSTRACT)/ddp_tile_SS.lib

tile-abstract: $(TILE_VIEWS) $(TILE_ABSTRACT)/ddp_tile.lef

# Equivalence of the last netlist with the RTL, scan held off
TILE_EQUIV := $(TILE_BUILD)/equiv
EQUIV_SOURCE ?= final

$(TILE_BUILD)/stamps/equiv.sha: $(TILE_BUILD)/$(EQUIV_SOURCE).odb FORCE | $(LIBS_SS)
	@$(HASH) $@ $(TILE_BUILD)/$(EQUIV_SOURCE).v $(TILE_BUILD)/synth/synth.v $(TILE_DESIGN) $(TILE_FILES) tools/tools.mk flow/ddp_tile.mk scripts/strip_ports.py

$(TILE_EQUIV)/equiv.log: $(TILE_BUILD)/stamps/equiv.sha
	@rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	@echo "equivalence of ddp_tile, log in $@"
	$(call write_reference,ddp_tile,$(LIBS_SS),$(TILE_FILES),$(TILE_EQUIV)/in/ref.v,scan_out)
	$(PYTHON) scripts/strip_ports.py ddp_tile scan_out < $(TILE_BUILD)/$(EQUIV_SOURCE).v > $(TILE_EQUIV)/in/net.v
	cp -r $(TILE_BUILD)/synth/stages $(TILE_EQUIV)/in/stages
	$(call equivalence_job,$(TILE_EQUIV)/job.yaml,ddp_tile,$(realpath $(LIBS_SS)),clk,scan_en)
	($(call run_equivalence,$$(realpath $(TILE_EQUIV)),job.yaml,equiv.log.tmp)) \
		|| { tail -20 $(TILE_EQUIV)/equiv.log.tmp; exit 1; }
	mv $(TILE_EQUIV)/equiv.log.tmp $@
	@tail -3 $@

tile-equiv: $(TILE_EQUIV)/equiv.log

# Sign-off checks that run before routing
tile-early: $(TILE_BUILD)/place.odb
	signoff run signoff/ddp_tile.toml $(SIGNOFF_DEFINES) --early $(TILE_BUILD)/place.def

# Whole sign-off of the routed tile
tile-signoff: $(TILE_BUILD)/final.gds
	signoff run signoff/ddp_tile.toml $(SIGNOFF_DEFINES) -j $(THREADS)

tile-signoff-design:
	signoff run signoff/ddp_tile.toml $(SIGNOFF_DEFINES) --only lock,design
