# Router tool command lines

# A Tcl script of OpenROAD commands, printing as it runs
ROUTER_TCL = laypnr -threads $(THREADS) -no_splash -exit

# A check's testbench from a file list, on RTL or on netlists with the kit's cell models
ROUTER_SIM = poppy sim -f $(SIM_LIST) --top $(SIM_TOP) --threads $(THREADS) -nospecify
