# FOUR-STATE SIMULATION WITH A TRACE
# $(call trace_simulate,top,file_list,log,plusargs)
# The simulator compiles and runs in one call. Arrays are traced too, since the
# stacks, ray table and queues are arrays of registers.
POPPY ?= poppy
TRACE_THREADS ?= 1

trace_simulate = $(POPPY) sim -f $(2) --top $(1) --timescale 1ns/1ps --threads $(TRACE_THREADS) \
  --build-threads $(TRACE_THREADS) --seed 1 +vcd_arrays $(4) > $(3) 2>&1
