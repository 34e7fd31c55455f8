# Netlist simulation command lines

# Four-state from an unknown start, with the cells' timing off.
# The scripts fill in {top} and {files}, a list of sources one a line.
NETLIST_SIM_THREADS ?= 3
NETLIST_SIM_CMD = $(SIM_CMD) sim -nospecify --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) --top {top} -f {files}
