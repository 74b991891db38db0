# Chambal-DDP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all help FORCE

BUILD := build
THREADS := 4

# Speed grade
# Empty for the released 1.0 GHz build. GRADE=1200 (or -1200) builds the
# 1.2 GHz grade of the same RTL, outlines and pins: every level, model, view
# and check gets a folder and a name with the suffix -1200, and the SDCs read
# the grade from DDP_GRADE and set the core period to 1e6 / 1200 = 833 ps.
GRADE :=
GRADE_MHZ := $(patsubst -%,%,$(strip $(GRADE)))
GRADE_SUFFIX := $(if $(GRADE_MHZ),-$(GRADE_MHZ))
PERIOD_PS := $(if $(GRADE_MHZ),$(shell expr 1000000 / $(GRADE_MHZ)),1000)
ifneq ($(GRADE_MHZ),)
export DDP_GRADE := $(GRADE_SUFFIX)
endif
# Sign-off runs of the grade pick its names and folders by the same suffix
SIGNOFF_DEFINES := $(if $(GRADE_MHZ),-D grade=$(GRADE_SUFFIX))
PYTHON := python3
HASH := scripts/hash_inputs

all: tile-place

help:
	@echo "tile-synth tile-units tile-area tile-floorplan tile-scan tile-pdn tile-place tile-picture"
	@echo "tile-abstract tile-equiv tile-early tile-signoff-design"
	@echo "top-level targets come from flow/ddp.mk when it is present"

FORCE:

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export PLATFORM_DIR TECH_LEF SC_LEF

# Kit cells that the RTL names, for simulations of the RTL
RTL_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Cells kept out of every netlist
# The smallest sizes crowd the pins, DFFHQx4 has no scan twin, and the
# negative-edge, latch and asynchronous flops have no place in this design.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# Liberty copies by corner
# The kit ships most views compressed, and the layout tools read them plain.
LIB_DIR := $(BUILD)/lib
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ
VT_FLAVOURS := RVT LVT
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/$(group)_$(vt)_$(1).lib))
LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	source=$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$*_nldm_2*.lib* | head -1); \
	zcat -f $$source > $@.tmp && mv $@.tmp $@

# Partitions and levels
include flow/ddp_tile.mk
-include flow/ddp.mk
include flow/ci.mk
include flow/checks.mk
-include flow/models.mk
-include flow/handoff.mk
include flow/eco1.mk
