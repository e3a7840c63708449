# Router tool command lines

# A Tcl script of OpenROAD commands, printing as it runs
ROUTER_TCL = laypnr -threads $(THREADS) -no_splash -exit

# A check's testbench from a file list, on RTL or on netlists with the kit's
# cell models. A VCD that the bench writes holds unpacked arrays too.
ROUTER_SIM = poppy sim -f $(SIM_LIST) --top $(SIM_TOP) --threads $(THREADS) -nospecify +vcd_arrays $(SIM_START)

# With SIM_RANDOM_START set, the run starts from random values drawn from that
# seed: with SIM_RANDOM_MODULE, every variable and cell of that RTL module and
# below, in two states, and else every flop and latch of the cell models, in
# four. The two forms do not mix, and the two-state one took almost two
# minutes on the router's netlists, against six seconds for the other.
SIM_START = $(if $(SIM_RANDOM_START),$(if $(SIM_RANDOM_MODULE),--two-state=random:$(SIM_RANDOM_START) \
  --two-state-module $(SIM_RANDOM_MODULE),-initreg random:$(SIM_RANDOM_START)))
