# Tool command lines

# Synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# Place and route, one script a session
ROUTER_CMD = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Equivalence of a netlist with the RTL
EQUIV_CMD = tools/equiv.sh

# Simulation
SIM_CMD = poppy
include tools/sim.mk
