# GATE-LEVEL SIMULATION
# The scan flush and the reset check run routed netlists in the simulator, in
# four states, with the kit's cell models and their timing left out.
POPPY ?= poppy
GATE_SIM_THREADS ?= 3
GATE_SIM_SEED ?= 1

# $(call gate_sim,file_list,bench,log,plusargs)
gate_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(GATE_SIM_SEED) -nospecify --threads $(GATE_SIM_THREADS) $(4) \
  > $(3) 2>&1
