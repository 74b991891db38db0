# Team tool commands

# Give netlists and logs no version stamp, so that content hashes repeat.
export EDA_NO_STAMP := 1

# Synthesis: variables SYNTH_* name the level, sources, libraries and SDC
SYNTH_TOOL := gatesyn
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl
# Scan flops come in by the swap after the floorplan
SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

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
