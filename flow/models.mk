# Liberty models of the macro

.PHONY: models check-models abutment

MODELS_BUILD := $(BUILD)/models$(MACRO_TAG)$(GRADE_SUFFIX)
MODEL_CORNERS := SS TT FF
MODEL_LIBS := $(foreach corner,$(MODEL_CORNERS),$(MODELS_BUILD)/ddp_$(corner).lib)

# Models that check-models and abutment read
# Named on the command line, as by a fault, they are read as they stand, so
# that make does not reach back to the layout behind them.
MODEL_DIR ?= $(MODELS_BUILD)
ifeq ($(origin MODEL_DIR),command line)
model_input =
else
model_input = $(MODEL_DIR)/ddp_$(1).lib
endif

# Flat macro in the functional mode at one corner, without drivers: $(call model_env,CORNER)
model_env = $(call flat_env,func,$(LIBS_$(1)),) DDP_NO_DRIVERS=1

# Library name of each corner's model, with the grade's frequency: ddp_SS,
# ddp_1200_SS, ddp_eco1_SS
model_library = $(MACRO)$(if $(GRADE_MHZ),_$(GRADE_MHZ))_$(1)

# Write each corner's model in a session of its own
# With several corners loaded, the fast view takes the slow clock-to-output.
$(MODELS_BUILD)/stamps/models.sha: $(MACRO_BUILD)/final.odb $(TILE_BUILD)/final.odb FORCE
	@$(HASH) $@ $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_SDC) $(CHECK_SRAM_LIB) \
		scripts/write_model.tcl scripts/flat_design.tcl tools/tools.mk flow/models.mk

define model_rule
$(MODELS_BUILD)/ddp_$(1).lib: $(MODELS_BUILD)/stamps/models.sha | $(LIBS_$(1))
	@mkdir -p $(MODELS_BUILD)/logs
	@echo "model of ddp at $(1), log in $(MODELS_BUILD)/logs/model_$(1).log"
	$(call model_env,$(1)) MODEL_CORNER=$(1) MODEL_LIBRARY=$(call model_library,$(1)) MODEL_FILE=$$@ \
	$$(call run_layout,scripts/write_model.tcl,$(MODELS_BUILD)/logs/model_$(1).log) > /dev/null \
		|| { tail -30 $(MODELS_BUILD)/logs/model_$(1).log; exit 1; }
	@grep -E '^(model|flat):' $(MODELS_BUILD)/logs/model_$(1).log
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_rule,$(corner))))

models: $(MODEL_LIBS)

# Port timing and clk insertion of each model against the flat block
# Each corner leaves its outcome in a status file, so that the verdict below
# also names the corners that crashed.
MODEL_CHECK := $(CHECKS_BUILD)/models
MODEL_LIMIT := 5

# Slews at the ports (ps) and loads on the outputs (fF), one load a slew
# Each clock slew is timed with every data slew and the load beside it, which
# gives every pair that an arc depends on, because no arc depends on both the
# data slew and the load. The range is derived in the Chambal-DDP integration
# notes, section Timing models.
MODEL_SLEWS := 0 30 90
MODEL_LOADS := 1 4 16
model_points = CHECK_SLEWS="$(MODEL_SLEWS)" CHECK_LOADS="$(MODEL_LOADS)"

define model_check_rule
.PHONY: check-models-$(1)
check-models-$(1): $(call model_input,$(1)) | $(LIBS_$(1))
	@mkdir -p $(MODEL_CHECK)
	@rm -f $(MODEL_CHECK)/*_$(1).* $(MODEL_CHECK)/status_$(1)
	@echo "check-models: $(1), $(MODEL_DIR)/ddp_$(1).lib against $(FLAT_TOP_NETLIST) with eight $(FLAT_TILE_NETLIST)"
	@status=0; \
	$(call model_env,$(1)) CHECK_SIDE=flat CHECK_CORNER=$(1) CHECK_TABLE=$(MODEL_CHECK)/flat_$(1).txt $(model_points) \
	$$(call run_layout,scripts/check_models.tcl,$(MODEL_CHECK)/flat_$(1).log) \
		2>&1 | tee $(MODEL_CHECK)/flat_$(1).out | grep --line-buffered -E '^check-models:|Error|ERROR' || status=1; \
	CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_TABLE=$(MODEL_CHECK)/model_$(1).txt MODEL_FILE=$(MODEL_DIR)/ddp_$(1).lib $(model_points) \
	MACRO_LIB_FILES=$(CHECK_SRAM_LIB) SDC_FILE=$(FLAT_SDC) \
	$$(call run_layout,scripts/check_models.tcl,$(MODEL_CHECK)/model_$(1).log) \
		2>&1 | tee $(MODEL_CHECK)/model_$(1).out | grep --line-buffered -E '^check-models:|Error|ERROR' || status=1; \
	if [ $$$$status -eq 0 ]; then \
		CHECK_SIDE=compare CHECK_CORNER=$(1) CHECK_LIMIT=$(MODEL_LIMIT) CHECK_REPORT=$(MODEL_CHECK)/ddp_$(1).txt \
		FLAT_TABLE=$(MODEL_CHECK)/flat_$(1).txt MODEL_TABLE=$(MODEL_CHECK)/model_$(1).txt \
		tclsh scripts/check_models.tcl 2>&1 | tee $(MODEL_CHECK)/compare_$(1).out || status=1; \
	fi; \
	echo $$$$status > $(MODEL_CHECK)/status_$(1)
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_check_rule,$(corner))))

check-models: $(foreach corner,$(MODEL_CORNERS),check-models-$(corner))
	@failed=""; \
	for corner in $(MODEL_CORNERS); do \
		[ "$$(cat $(MODEL_CHECK)/status_$$corner 2>/dev/null)" = 0 ] || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "check-models: FAIL at$$failed, see $(MODEL_CHECK)"; exit 1; \
	fi; \
	echo "check-models: PASS $(MODEL_DIR) at $(MODEL_CORNERS), every arc at clock and data slews of $(MODEL_SLEWS) ps and loads of $(MODEL_LOADS) fF, and every clk clock tree path, within $(MODEL_LIMIT) ps of the flat block"

# Two macros abutted west to east, from their models alone, at the grade's period
# Setup is timed at the slow corner and hold at the fast one.
ABUTMENT_BUILD := $(CHECKS_BUILD)/abutment

abutment: $(call model_input,SS) $(call model_input,FF)
	@rm -rf $(ABUTMENT_BUILD) && mkdir -p $(ABUTMENT_BUILD)
	@status=0; \
	for pair in SS:setup FF:hold; do \
		corner=$${pair%%:*}; check=$${pair##*:}; \
		ABUTMENT_CORNER=$$corner ABUTMENT_CHECK=$$check ABUTMENT_PERIOD=$(PERIOD_PS) MODEL_FILE=$(MODEL_DIR)/ddp_$$corner.lib \
		ABUTMENT_REPORT=$(ABUTMENT_BUILD)/links_$$corner.txt \
		$(call run_layout,scripts/abutment.tcl,$(ABUTMENT_BUILD)/$$corner.log) \
			2>&1 | tee $(ABUTMENT_BUILD)/$$corner.out | grep --line-buffered -E '^abutment:|Error|ERROR' || status=1; \
		grep -q "^abutment: $$check at $$corner met" $(ABUTMENT_BUILD)/$$corner.out || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "abutment: FAIL, see $(ABUTMENT_BUILD)"; exit 1; fi; \
	echo "abutment: PASS, setup at SS and hold at FF met on every link"
