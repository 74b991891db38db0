# Team tool commands

# Give netlists and logs no version stamp, so that content hashes repeat.
export EDA_NO_STAMP := 1

# Synthesis: variables SYNTH_* name the level, sources, libraries and SDC
SYNTH_TOOL := gatesyn
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl
# Scan flops come in by the swap after the floorplan
SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

# The tile's synthesis
# High effort builds the tile at its clock with about 25 um2 less logic and
# 300 to 900 fewer cells than medium, with either list of cells (2,340.7
# against 2,365.5 um2 with the kit's list, 2,251.4 against 2,277.4 with the
# compact cells below); with the kit's list it shares the inverted data of a
# FIFO among its entries where medium gives each flop's hold gate an inverter
# of its own. The run takes about half a minute instead of five seconds.
SYNTH_TILE_EFFORT := high

# The kit bars every compact size (xp, x1p) against congestion. The tile's
# synthesis takes those whose signal pins are no denser than OA332x1's, 9 pins
# in 0.594 um or 15.2 a um of width, which the tile places by the thousand and
# routes clean. The denser compact cells below stay barred, and so do the hold
# buffers and fill. Layout keeps the kit's list for what it adds or resizes.
# The FIFOs' hold gates and read multiplexers then take two such cells where
# they took an AO32x1 or OA332x1 and an inverter a flop: 88 um2 less at medium
# effort and about 1,000 cells more, with fewer first router violations (896
# against 1,368, none at the end).
SYNTH_DENSE_COMPACT := A2O1A1Ixp* AOI211xp* AOI221xp* AOI22xp* AOI31xp33* AOI311xp* AOI32xp* AOI321xp* \
	AOI322xp* AOI33xp* AOI331xp* AOI332xp* AOI333xp* NAND4xp25* NAND5xp* NOR4xp25* NOR5xp* O2A1O1Ixp33* \
	OAI211xp* OAI221xp* OAI22xp* OAI31xp33* OAI311xp* OAI32xp* OAI321xp* OAI322xp* OAI33xp* OAI331xp* \
	OAI332xp* OAI333xp* HB*xp* FILLERxp*
SYNTH_TILE_DONT_USE = $(filter-out *x1p*_ASAP7* *xp*_ASAP7*,$(SYNTH_DONT_USE)) $(SYNTH_DENSE_COMPACT)

# Slack estimate and latest path from a synthesis log: $(call synthesis_summary,LOG)
synthesis_summary = grep -E 'FLOW-04[06]' $(1)

# Cell counts of a netlist: $(call count_cells,TOP,LIBS,NETLIST,OUT)
count_cells = $(SYNTH_TOOL) counts --top $(1) $(foreach lib,$(2),--lib $(lib)) -o $(4) $(3)

# Layout: $(call run_layout,SCRIPT,LOG); the hook holds the tool's own settings
LAYOUT_TOOL := laypnr
LAYOUT_HOOK := tools/layout_hook.tcl
run_layout = LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# Equivalence: reference from the RTL without the scan outputs.
# $(call write_reference,TOP,LIBS,FILES,OUT,REMOVED_PORTS)
write_reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) -o $(4) $(3)

# $(call run_equivalence,FOLDER,JOB,LOG); the checker refuses inputs in its own folder and links in their paths
run_equivalence = cd $(1) && eqcheck --config $(2) > $(3) 2>&1

# Job file: $(call equivalence_job,FILE,TOP,LIBS,CLOCK,SCAN_ENABLE[,RESET])
# With a reset named, both designs start from it, which registers that power
# up in any code need.
define equivalence_job
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v']" \
		"  - ['in/net.v']" \
		"verilog_design1_top: $(2)" \
		"verilog_design2_top: $(2)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(3)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['$(4)']" \
		"constants: {$(5): 0}" \
		$(if $(6),"reset: {$(6): 0}" "reset_cycles: 2") \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" > $(1)
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Simulation in four states: $(call run_simulation,FILE_LIST,TOP,SEED)
SIM_TOOL := poppy
run_simulation = $(SIM_TOOL) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3)
