# Four-state reset check in the simulator
# $(call four_state_sim,FILE_LIST,TOP,PLUSARGS)
SIM_EXE ?= poppy
FOUR_STATE_SEED ?= 1
four_state_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(FOUR_STATE_SEED) -nospecify $(3)
