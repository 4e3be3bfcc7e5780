# Tools of the flow and how each is called

# Synthesis, with the same netlist at any thread count
SYNTH_TOOL := gatesyn
SYNTH_THREADS ?= 8
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPT := tools/synth.tcl

# Place and route
ROUTER_TOOL := laypnr
ROUTER = $(ROUTER_TOOL) -threads 8 -no_splash -exit

# Wire estimates by the kit's extraction rules, sourced by every stage
ESTIMATE_HOOK := tools/estimates.tcl
export ESTIMATE_HOOK

# Simulation
SIMULATOR_TOOL := poppy
SIMULATE = $(SIMULATOR_TOOL) sim

# Testbench with more top modules beside it, in four states:
# $(call SIMULATE_TOPS,FILE_LIST,TOPS) followed by the plusargs
SIMULATE_TOPS = $(SIMULATE) --threads 2 --build-threads 2 -f $(1) $(addprefix --top ,$(2))

# Net activity of a placed or routed level from the workload's port dump
ACTIVITY_HOOK := tools/workload_activity.tcl
export ACTIVITY_HOOK

# Equivalence: the reference from the RTL, the job and the proof
PROVER_TOOL := eqcheck
PROVE = $(PROVER_TOOL) --config
EQUIVALENCE_SCRIPT := tools/equiv.sh
EQUIVALENCE = $(EQUIVALENCE_SCRIPT)

# Equivalence of two RTL trees at one level, each synthesized alike
EQUIVALENCE_RTL_SCRIPT := tools/equiv_rtl.sh
EQUIVALENCE_RTL = $(EQUIVALENCE_RTL_SCRIPT)

# Four-state run of an own check's testbench from an unknown start: {files}
# is its file list and {top} the testbench. Cells run without their timing.
SIMULATE_FOUR_STATE = $(SIMULATOR_TOOL) sim --threads 4 --build-threads 4 -nospecify -f {files} --top {top}

# The router on four threads, for the own checks' reports
ROUTER_REPORT = $(ROUTER_TOOL) -threads 4 -no_splash -exit

# Registers whose next state a new netlist changes, for a metal-only patch
ECO_DIFF_SCRIPT := tools/eco_diff.sh
ECO_DIFF = $(ECO_DIFF_SCRIPT)
