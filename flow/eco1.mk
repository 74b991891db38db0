# ECO 1: revision 2 of the register slave, made on the routed top of a grade
#
# The frozen design (RTL, flow scripts, constraints) stays as it is. The
# change stands in eco/ as two patches, which make applies to a copy of the
# RTL, bench and tests in the build folder. The copy is synthesized with the
# top's own synthesis script and settings, and the ECO stage carries the
# difference between the two synthesized netlists into a copy of the top's
# final routed database. The tiles are not touched.

.PHONY: eco1-source eco1-synth eco1-diff eco1 eco1-gds eco1-signoff-design eco1-handoff eco1-handoff-commit \
	eco1-checks eco1-signoff eco1-except eco1-model-diff eco1-picture frozen-sha check-frozen

ECO1_NAME := ddp_eco1
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO1_SOURCE := $(BUILD)/eco1/source
ECO1_BUILD := $(BUILD)/$(ECO1_NAME)$(GRADE_SUFFIX)
ECO1_DESIGN := $(ECO1_SOURCE)/design.json

# Patched copy, the same for both grades
ECO1_COPIED = $(shell find rtl tb tests -type f | LC_ALL=C sort) design.json

$(BUILD)/eco1/stamps/source.sha: FORCE
	@$(HASH) $@ $(ECO1_COPIED) $(ECO1_PATCHES) scripts/eco_source.py

$(ECO1_DESIGN): $(BUILD)/eco1/stamps/source.sha
	$(PYTHON) scripts/eco_source.py --out $(ECO1_SOURCE) $(ECO1_PATCHES)

eco1-source: $(ECO1_DESIGN)

# Synthesis of the copy with the top's script, settings and SDC; only the
# sources differ from the frozen top's synthesis
ECO1_FILES = $(filter-out $(ECO1_SOURCE)/rtl/ddp_tile%.sv,$(shell $(PYTHON) scripts/design_files.py $(ECO1_DESIGN) files))
ECO1_INCLUDE = $(shell $(PYTHON) scripts/design_files.py $(ECO1_DESIGN) inc)

$(ECO1_BUILD)/stamps/synth.sha: $(ECO1_DESIGN) FORCE | $(LIBS_SS) $(TOP_TILE_LIB)
	@$(HASH) $@ $(ECO1_DESIGN) $(ECO1_FILES) $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl tools/tools.mk Makefile flow/ddp.mk flow/eco1.mk

$(ECO1_BUILD)/synth/synth.v: $(ECO1_BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	@echo "synthesis of the patched ddp, log in $(@D)/synth.log"
	$(TOP_SYNTH_ENV) SYNTH_FILES="$(ECO1_FILES)" SYNTH_INCLUDE="$(ECO1_INCLUDE)" SYNTH_OUT=$(@D) $(run_synthesis) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_summary,$(@D)/synth.log)

eco1-synth: $(ECO1_BUILD)/synth/synth.v

include tools/eco.mk

# Endpoints that the patch changes, from a comparison of the two syntheses
ECO1_MACRO_LIBS = $(SRAM_LIB) $(TOP_TILE_LIB)

$(ECO1_BUILD)/stamps/changed.sha: $(ECO1_BUILD)/synth/synth.v $(TOP_BUILD)/synth/synth.v FORCE
	@$(HASH) $@ $(TOP_BUILD)/synth/synth.v $(ECO1_BUILD)/synth/synth.v $(TOP_TILE_LIB) tools/eco.mk flow/eco1.mk

$(ECO1_BUILD)/diff/changed.txt: $(ECO1_BUILD)/stamps/changed.sha
	@echo "comparison of the frozen and the patched synthesis, log in $(@D)/compare"
	$(call changed_endpoints,$(@D)/compare,$(TOP_BUILD)/synth/synth.v,$(ECO1_BUILD)/synth/synth.v,ddp,$(LIBS_SS) $(ECO1_MACRO_LIBS),clk fclk,$@)
	@cat $@

# Patch: the patched logic in front of the changed endpoints, on the frozen
# layout's nets
$(ECO1_BUILD)/stamps/diff.sha: $(ECO1_BUILD)/diff/changed.txt $(TOP_BUILD)/final.odb FORCE
	@$(HASH) $@ $(ECO1_BUILD)/diff/changed.txt $(TOP_BUILD)/synth/synth.v $(ECO1_BUILD)/synth/synth.v $(TOP_BUILD)/final.v \
		scripts/eco_diff.py

$(ECO1_BUILD)/diff/edits.tcl: $(ECO1_BUILD)/stamps/diff.sha
	$(PYTHON) scripts/eco_diff.py --frozen $(TOP_BUILD)/synth/synth.v --patched $(ECO1_BUILD)/synth/synth.v \
		--layout $(TOP_BUILD)/final.v --changed $(ECO1_BUILD)/diff/changed.txt $(foreach lib,$(LIBS_SS),--lib $(lib)) \
		$(foreach lib,$(ECO1_MACRO_LIBS),--macro-lib $(lib)) --edits $@.tmp --report $(@D)/diff.txt
	mv $@.tmp $@

eco1-diff: $(ECO1_BUILD)/diff/edits.tcl

# ECO stage on the frozen top's final routed layout
# ECO1_HOLD_MARGIN (ps) is the hold slack below which the stage buffers a
# changed register's data input; the settings file carries it into the stamp.
ECO1_HOLD_MARGIN := 0

$(ECO1_BUILD)/stamps/eco.sha: $(ECO1_BUILD)/diff/edits.tcl $(TOP_BUILD)/final.odb FORCE
	@mkdir -p $(@D)
	@echo "hold_margin $(ECO1_HOLD_MARGIN)" | cmp -s - $(@D)/settings.txt || echo "hold_margin $(ECO1_HOLD_MARGIN)" > $(@D)/settings.txt
	@$(HASH) $@ $(ECO1_BUILD)/diff/edits.tcl $(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef flow/eco1/eco.tcl $(TOP_TCL) \
		$(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_BACK_FILES) tools/tools.mk $(LAYOUT_HOOK) flow/eco1.mk $(@D)/settings.txt

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/stamps/eco.sha
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	@echo "ECO stage of ddp, log in $(ECO1_BUILD)/logs/eco.log"
	$(TOP_ENV) $(TOP_BACK_ENV) RESULTS_DIR=$(ECO1_BUILD) REPORTS_DIR=$(ECO1_BUILD)/reports ECO_START=$(TOP_BUILD)/final.odb \
		ECO_START_SPEF=$(TOP_BUILD)/final.spef ECO_EDITS=$(ECO1_BUILD)/diff/edits.tcl ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
		$(call run_layout,flow/eco1/eco.tcl,$(ECO1_BUILD)/logs/eco.log) > /dev/null \
		|| { tail -30 $(ECO1_BUILD)/logs/eco.log; exit 1; }
	@grep -E '^(eco|report|check):' $(ECO1_BUILD)/logs/eco.log

eco1: $(ECO1_BUILD)/final.odb

# GDS of the ECO'd top, merged as the frozen top's
$(ECO1_BUILD)/stamps/gds.sha: $(ECO1_BUILD)/final.odb $(TOP_TILE_GDS) FORCE
	@$(HASH) $@ $(ECO1_BUILD)/final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/common/gds.py flow/eco1.mk

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/stamps/gds.sha
	@echo "GDS of the ECO'd ddp, log in $(ECO1_BUILD)/logs/gds.log"
	GDS_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)" GDS_FILES="$(TOP_KIT_GDS) $(TOP_TILE_GDS)" \
	GDS_VIAS="V1 V2 V3 V4 V5 V6" GDS_EMPTY_CELLS=fakeram_256x128 \
		klayout -zz -rd def_file=$(ECO1_BUILD)/final.def -rd gds_file=$@.tmp -r flow/common/gds.py \
		> $(ECO1_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	@grep '^gds:' $(ECO1_BUILD)/logs/gds.log

eco1-gds: $(ECO1_BUILD)/final.gds

eco1-signoff-design: $(ECO1_DESIGN)
	signoff run signoff/ddp_eco1.toml $(SIGNOFF_DEFINES) --only lock,design

# Hand-off views, checks and sign-off of the ECO'd macro
# The shared recipes read the routed views of the macro that MACRO names.
ECO1_MAKE = $(MAKE) MACRO=$(ECO1_NAME)

eco1-handoff: $(ECO1_BUILD)/final.gds
	$(ECO1_MAKE) handoff

eco1-handoff-commit: $(ECO1_BUILD)/final.gds
	$(ECO1_MAKE) handoff-commit

eco1-checks: $(ECO1_BUILD)/final.gds $(ECO1_DESIGN)
	$(PYTHON) scripts/check_floorplan.py ddp $(ECO1_BUILD)/final.def $(KIT_LEFS) $(TOP_TILE_LEF)
	$(ECO1_MAKE) checks

eco1-signoff: $(ECO1_BUILD)/final.gds $(ECO1_DESIGN)
	$(ECO1_MAKE) handoff
	signoff run signoff/ddp_eco1.toml $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) eco1-checks

# Frozen views of release 1.3, which the frozen design rebuilds byte for byte
# make frozen-sha writes the list from a build of both grades; the committed
# list came from the release builds.
FROZEN_SHA := runs/r13_frozen.sha256
FROZEN_VIEWS := $(foreach level,ddp ddp-1200 ddp_tile ddp_tile-1200,\
	$(foreach view,synth/synth.v final.def final.gds final.v final.spef,$(level)/$(view)))

frozen-sha:
	cd $(BUILD) && sha256sum $(FROZEN_VIEWS) > $(abspath $(FROZEN_SHA)).tmp
	mv $(FROZEN_SHA).tmp $(FROZEN_SHA)

check-frozen:
	@echo "check-frozen: $(words $(FROZEN_VIEWS)) views of both grades against $(FROZEN_SHA)"
	cd $(BUILD) && sha256sum --strict -c $(abspath $(FROZEN_SHA)) \
		|| { echo "check-frozen: FAIL, a frozen view differs from release 1.3"; exit 1; }
	@echo "check-frozen: PASS"

# Arcs of the revision 2 models against revision 1's, at each corner
# Both committed model sets are timed at the model check's slews and loads,
# and every arc or clock tree figure that moved by more than
# ECO1_MODEL_MOVE ps is listed.
ECO1_MODEL_DIFF := $(BUILD)/model_diff_eco1$(GRADE_SUFFIX)
ECO1_MODEL_MOVE := 1

eco1-model-diff: | $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	@rm -rf $(ECO1_MODEL_DIFF) && mkdir -p $(ECO1_MODEL_DIFF)
	@for corner in $(MODEL_CORNERS); do \
		for revision in 1 2; do \
			model=handoff/ddp$(GRADE_SUFFIX)_$$corner.lib; \
			[ $$revision = 2 ] && model=handoff/$(ECO1_NAME)$(GRADE_SUFFIX)_$$corner.lib; \
			CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_TABLE=$(ECO1_MODEL_DIFF)/revision$${revision}_$$corner.txt \
			MODEL_FILE=$$model $(model_points) MACRO_LIB_FILES=$(CHECK_SRAM_LIB) SDC_FILE=$(FLAT_SDC) \
			$(call run_layout,scripts/check_models.tcl,$(ECO1_MODEL_DIFF)/revision$${revision}_$$corner.log) \
				> $(ECO1_MODEL_DIFF)/revision$${revision}_$$corner.out 2>&1 \
				|| { tail -20 $(ECO1_MODEL_DIFF)/revision$${revision}_$$corner.out; exit 1; }; \
		done; \
		CHECK_SIDE=compare CHECK_CORNER=$$corner CHECK_LIMIT=$(ECO1_MODEL_MOVE) CHECK_REPORT=$(ECO1_MODEL_DIFF)/moved_$$corner.txt \
		FLAT_TABLE=$(ECO1_MODEL_DIFF)/revision1_$$corner.txt MODEL_TABLE=$(ECO1_MODEL_DIFF)/revision2_$$corner.txt \
		tclsh scripts/check_models.tcl > $(ECO1_MODEL_DIFF)/compare_$$corner.out 2>&1 || true; \
		grep -q "compared" $(ECO1_MODEL_DIFF)/compare_$$corner.out \
			|| { echo "eco1-model-diff: the comparison at $$corner did not run"; tail -20 $(ECO1_MODEL_DIFF)/compare_$$corner.out; exit 1; }; \
		echo "eco1-model-diff: $$corner, figures that moved by more than $(ECO1_MODEL_MOVE) ps:"; \
		grep -v "^check-models: .*compared" $(ECO1_MODEL_DIFF)/compare_$$corner.out | sed 's/^/  /'; \
	done

# Cells that the ECO stage removed, as the frozen check's exceptions of the grade
ECO1_EXCEPT := signoff/$(ECO1_NAME)_removed$(GRADE_SUFFIX).toml

eco1-except: $(ECO1_BUILD)/final.odb
	{ echo "# Cells that ECO 1 removes from the top of the grade, generated by make eco1-except$(HANDOFF_MAKE)"; \
		echo "# from the ECO stage's change list"; \
		echo "[frozen]"; echo "except = ["; \
		awk '/^removed / { print $$2 }' $(ECO1_BUILD)/reports/eco1.changes.txt | LC_ALL=C sort \
			| awk '{ printf "%s  \"%s\"", (NR > 1 ? ",\n" : ""), $$1 } END { print "" }'; \
		echo "]"; } > $(ECO1_EXCEPT).tmp
	mv $(ECO1_EXCEPT).tmp $(ECO1_EXCEPT)
include flow/eco1_bench.mk

# Picture of the change over the frozen cells and macros: new cells green,
# removed cells red (make eco1-picture, committed as runs/ddp_eco1_change.png)
$(ECO1_BUILD)/change.png: $(ECO1_BUILD)/final.odb flow/eco1/picture.py
	PICTURE_LEFS="$(SC_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)" PICTURE_START=$(TOP_BUILD)/final.def \
	PICTURE_DEF=$(ECO1_BUILD)/final.def PICTURE=$@ klayout -zz -r flow/eco1/picture.py > $(ECO1_BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(ECO1_BUILD)/logs/picture.log; exit 1; }
	@grep '^picture:' $(ECO1_BUILD)/logs/picture.log

eco1-picture: $(ECO1_BUILD)/change.png
