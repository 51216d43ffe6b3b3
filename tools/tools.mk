# Tools of each step

# Synthesis: a Tcl script of the synthesis tool, driven by SYNTH_* variables
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement and routing: the router runs one layout stage script
# from flow/ and exits, with the thread count on its command line too
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Simulation of a testbench file list
SIMULATE = poppy sim

# Equivalence of a netlist to the RTL, from a job file
PROVE_EQUAL = eqcheck --config

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Testbench runs
include tools/sim.mk
include tools/equiv.mk
