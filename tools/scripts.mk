# Command lines of the project's own checks

# Scan shift bench on a gate-level netlist, in four states with the cells' timing left out
# $(call scan_simulation,ARGUMENT_FILE,SEED,LOG)
scan_simulation = $(SIM_EXE) sim -f $(1) --top scan_shift_tb --seed $(2) --threads 2 --timescale 1ns/1ps -nospecify > $(3) 2>&1
