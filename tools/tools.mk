# TOOL COMMANDS
# Every command below is pinned to THREADS threads and logs into the stage's folder.
# Synthesis and layout run under RUN_ON, a command prefix such as taskset that
# keeps them on cores of their own.
THREADS ?= 8
RTL_DIR ?= rtl
RUN_ON ?=

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis: $(call synthesize,top,files,sdc,out_dir,blackboxes)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT_DIR=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_LIBRARY_DIR=$(RTL_DIR) SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" \
  SYNTH_THREADS=$(THREADS) $(RUN_ON) $(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -30 $(4)/synth.log; false; }

# Place and route: $(call layout,script,log)
layout = $(RUN_ON) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null \
  || { tail -40 $(2); false; }

# Equivalence of a layout netlist with the RTL:
# $(call prove,top,rtl_files,synth_netlist,stages_dir,layout_netlist,work_dir,held_inputs,removed_outputs)
prove = tools/prove.sh "$(1)" "$(2)" "$(3)" "$(4)" "$(5)" "$(6)" "$(7)" "$(8)"

# Equivalence of a drawn mutant with the design, the mutant synthesized from its
# mutated RTL copy and every later reset stretched by the unit's wrapper:
# $(call prove_mutant,name,unit,files,mutant_rtl,sdc,work_dir,reset,reset_cycles,held_inputs)
prove_mutant = tools/prove_mutant.sh "$(1)" "$(2)" "$(3)" "$(4)" "$(5)" "$(6)" "$(7)" "$(8)" "$(9)"

# The timer's warnings for a constraint that names no object: $(call constraints_matched,log)
constraints_matched = ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# Clock tree and repair options of the layout tool, read by the tile's clock
# tree and routing scripts: a bound on skew, and hold repair only where the
# margin is missed.
export CTS_SKEW_OPTION := -max_skew
export HOLD_REPAIR_ARGS := -hold_missed_only

# Settings of the layout tool's own for the top, sourced by its floorplan once
# the netlist is read and kept in its database from there on.
export TOP_LAYOUT_HOOK := tools/top_layout.tcl
