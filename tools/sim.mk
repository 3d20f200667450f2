# Simulator commands for the project's own gate-level and four-state runs

SIM_EXE ?= poppy

# sim_run FILE_LIST,TOP,PLUSARGS,LOG: compile and run at once, in four states. Exit 1 on $error
# or a failed assertion.
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --threads 4 $(3) > $(4) 2>&1

# sim_gate_run FILE_LIST,TOP,PLUSARGS,LOG: a netlist with the kit's cell models, their specify
# paths and timing checks left out. Exit 1 on $error or $fatal.
sim_gate_run = $(SIM_EXE) sim -f $(1) --top $(2) --threads 4 -nospecify $(3) > $(4) 2>&1
