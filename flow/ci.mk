# Checks that run on every landing

.PHONY: check-floorplan-tile check-floorplan-top top-early-synth

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Hold the placed tile to its floorplan and scan targets
check-floorplan-tile: $(TILE_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py ddp_tile $(TILE_BUILD)/place.def $(KIT_LEFS)

# Hold the top's floorplan to its pin and macro targets
check-floorplan-top: $(TOP_BUILD)/floorplan.odb
	$(PYTHON) scripts/check_floorplan.py ddp $(TOP_BUILD)/floorplan.def $(KIT_LEFS) $(TOP_TILE_LEF)

# Early sign-off of the top on its synthesized netlist
top-early-synth: $(TOP_BUILD)/synth/synth.v $(TILE_VIEWS) $(TILE_ABSTRACT)/ddp_tile.lef
	signoff run signoff/ddp.toml --early $(TOP_BUILD)/synth/synth.v
