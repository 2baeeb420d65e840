# FLAT TIMING
# Each level's whole sign-off run gives the netlist and parasitics timed here.
TILE_RUN ?= build/signoff/rtu_tile
TOP_RUN ?= build/signoff/rtu_top
FLAT_BUILD ?= build/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := SS TT FF
FLAT_TILES := $(foreach index,0 1 2 3 4 5 6 7,u_tile$(index))
FLAT_AGREEMENT ?= 3
FLAT_CORES ?= $(CHECK_CORES)
FLAT_THREADS ?= $(CHECK_THREADS)

# Clock targets in ps, as "Flat timing and clock balance" derives them. The
# insertion delay is judged at SS, and reported at every corner.
CLOCK_DESIGN ?= top
CLOCK_INSERTION ?= 450
CLOCK_INSERTION_CORNER ?= SS
CLOCK_SPREAD ?= 58.8
CLOCK_SKEW ?= 58.8

# Stage budget in ps, from the specification's timing budgets
STAGE_PERIOD := 1176
STAGE_UNCERTAINTY := 35
STAGE_SETUP := 36
STAGE_CLOCK_TO_OUTPUT := 97
STAGE_CLOCK_OCV := 45

# Every session records its run time and peak memory.
flat_run_on = taskset -c $(FLAT_CORES) /usr/bin/time -a -o $(FLAT_BUILD)/usage.txt -f "%e s %M kB %C"

# DESIGNS
# Each names its top, netlists, parasitics by corner, and block instances.
flat_top_tile := rtu_tile
flat_netlists_tile = $(TILE_RUN)/layout/final.v
flat_spef_tile = $(TILE_RUN)/parasitics/$(1).spef
flat_block_spefs_tile =
flat_blocks_tile =

flat_top_top := rtu_top
flat_netlists_top = $(TILE_RUN)/layout/final.v $(TOP_RUN)/layout/final.v
flat_spef_top = $(TOP_RUN)/parasitics/$(1).spef
flat_block_spefs_top = $(foreach tile,$(FLAT_TILES),$(tile) $(TILE_RUN)/parasitics/$(1).spef)
flat_blocks_top = $(FLAT_TILES)

# Faulty inputs that the checks must reject: parasitics left out, and a netlist
# with one clock buffer taken out.
flat_top_tile_unread := rtu_tile
flat_netlists_tile_unread = $(flat_netlists_tile)
flat_spef_tile_unread =
flat_block_spefs_tile_unread =
flat_blocks_tile_unread =

flat_top_top_unread := rtu_top
flat_netlists_top_unread = $(flat_netlists_top)
flat_spef_top_unread = $(flat_spef_top)
flat_block_spefs_top_unread = $(foreach tile,$(filter-out u_tile7,$(FLAT_TILES)),$(tile) $(TILE_RUN)/parasitics/$(1).spef)
flat_blocks_top_unread = $(FLAT_TILES)

flat_top_tile_unbuffered := rtu_tile
flat_netlists_tile_unbuffered = $(FLAT_BUILD)/tile_unbuffered/final.v
flat_spef_tile_unbuffered = $(flat_spef_tile)
flat_block_spefs_tile_unbuffered =
flat_blocks_tile_unbuffered =

flat_top_top_unbuffered := rtu_top
flat_netlists_top_unbuffered = $(TILE_RUN)/layout/final.v $(FLAT_BUILD)/top_unbuffered/final.v
flat_spef_top_unbuffered = $(flat_spef_top)
flat_block_spefs_top_unbuffered = $(flat_block_spefs_top)
flat_blocks_top_unbuffered = $(FLAT_TILES)

# The netlist of the design's own level, from which a buffer is taken out, and
# that level's sign-off report.
flat_own_netlist_tile = $(TILE_RUN)/layout/final.v
flat_own_netlist_top = $(TOP_RUN)/layout/final.v
flat_report_tile = $(TILE_RUN)/report.json
flat_report_top = $(TOP_RUN)/report.json

# SESSIONS
# One session per mode and corner, as in sign-off. Functional sessions also
# list the worst path into every endpoint for the stage budget.
# $(call flat_session,design,mode,corner[,environment])
flat_session = mkdir -p $(FLAT_BUILD)/$(1)/$(2)/$(3) && rm -f $(FLAT_BUILD)/$(1)/$(2)/$(3)/summary.tsv \
  && $(4) $(if $(filter func,$(2)),FLAT_STAGE_LOGIC=1) FLAT_OUT=$(FLAT_BUILD)/$(1)/$(2)/$(3) FLAT_ROOT=$(CURDIR) FLAT_TOP=$(flat_top_$(1)) \
  FLAT_NETLISTS="$(flat_netlists_$(1))" FLAT_LIBS="$(KIT_LIBS_$(3))" FLAT_SDC=constraints/$(flat_top_$(1)).$(2).sdc \
  FLAT_SPEF="$(call flat_spef_$(1),$(3))" FLAT_BLOCK_SPEFS="$(call flat_block_spefs_$(1),$(3))" \
  FLAT_BLOCKS="$(flat_blocks_$(1))" $(call layout,flow/timing/flat.tcl,$(FLAT_BUILD)/$(1)/$(2)/$(3)/flat.log)

# A session runs again only when the content of its inputs or settings changes.
flat_inputs = flow/timing/flat.tcl constraints/$(flat_top_$(1)).$(2).sdc $(flat_netlists_$(1)) \
  $(call flat_spef_$(1),$(3)) $(sort $(filter %.spef,$(call flat_block_spefs_$(1),$(3))))
flat_settings = $(KIT_LIBS_$(3)) $(flat_blocks_$(1)) $(call flat_block_spefs_$(1),$(3))

define flat_session_rule
flat-session-$(1)-$(2)-$(3): $(after_$(1)_signoff)
	@python3 scripts/stage_stamp.py check $(FLAT_BUILD)/$(1)/$(2)/$(3)/session.stamp \
	    --outputs $(FLAT_BUILD)/$(1)/$(2)/$(3)/summary.tsv --inputs $$(call flat_inputs,$(1),$(2),$(3)) \
	    --settings "$$(call flat_settings,$(1),$(2),$(3))" \
	  || { ( $$(call flat_session,$(1),$(2),$(3)) ) \
	       && python3 scripts/stage_stamp.py write $(FLAT_BUILD)/$(1)/$(2)/$(3)/session.stamp \
	            --inputs $$(call flat_inputs,$(1),$(2),$(3)) --settings "$$(call flat_settings,$(1),$(2),$(3))"; }
	@grep "^flat:" $(FLAT_BUILD)/$(1)/$(2)/$(3)/flat.log
endef
$(foreach design,tile top,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session_rule,$(design),$(mode),$(corner))))))

flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-session-$(1)-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-tile flat-timing-top clock-balance stage-logic $(call flat_sessions,tile) $(call flat_sessions,top)

flat-timing-tile flat-timing-top clock-balance flat-session-%: RUN_ON = $(flat_run_on)
flat-timing-tile flat-timing-top clock-balance flat-session-%: THREADS = $(FLAT_THREADS)

# TILE ALONE
# The tile timed flat must agree with its own sign-off, which shows that the
# sessions read the netlist, parasitics and constraints as sign-off does. The
# session must first refuse the tile without its parasitics.
flat-timing-tile: $(call flat_sessions,tile)
	@! ( $(call flat_session,tile_unread,func,SS) ) > /dev/null 2>&1 \
	  || { echo "flat timing read a tile without parasitics"; false; }
	@grep -q "parasitics are missing" $(FLAT_BUILD)/tile_unread/func/SS/flat.log \
	  || { tail -5 $(FLAT_BUILD)/tile_unread/func/SS/flat.log; echo "flat timing failed without parasitics for another cause"; false; }
	python3 scripts/flat_timing.py slack $(FLAT_BUILD)/tile --name rtu_tile --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --reference $(flat_report_tile) --agree $(FLAT_AGREEMENT) --require-met --out $(FLAT_BUILD)/tile/slack.txt

# TOP WITH EVERY TILE
# The session must first refuse the top with the parasitics of u_tile7 left out.
flat-timing-top: $(call flat_sessions,top)
	@! ( $(call flat_session,top_unread,func,SS) ) > /dev/null 2>&1 \
	  || { echo "flat timing read the top without the parasitics of u_tile7"; false; }
	@grep -q "parasitics are missing" $(FLAT_BUILD)/top_unread/func/SS/flat.log \
	  || { tail -5 $(FLAT_BUILD)/top_unread/func/SS/flat.log; echo "flat timing failed without u_tile7's parasitics for another cause"; false; }
	python3 scripts/flat_timing.py slack $(FLAT_BUILD)/top --name rtu_top --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --blocks $(FLAT_TILES) --reference $(flat_report_top) --require-met --out $(FLAT_BUILD)/top/slack.txt

flat-timing: flat-timing-tile flat-timing-top

# CLOCK BALANCE
# Arrivals at every register in the functional mode. The skew check must first
# fail on a copy of the netlist with one clock buffer taken out below the first
# branch of the tree, whose loads then hang on its input net. That net's
# parasitics no longer reach every load, so that session alone accepts
# unannotated drivers.
# $(call clock_figures,design folder,corners)
clock_figures = python3 scripts/flat_timing.py clocks $(FLAT_BUILD)/$(1) --name $(flat_top_$(CLOCK_DESIGN)) \
  --corners $(2) --blocks $(flat_blocks_$(CLOCK_DESIGN)) --insertion $(CLOCK_INSERTION) \
  --insertion-corner $(CLOCK_INSERTION_CORNER) --spread $(CLOCK_SPREAD) --skew $(CLOCK_SKEW)

clock-balance: $(foreach corner,$(FLAT_CORNERS),flat-session-$(CLOCK_DESIGN)-func-$(corner))
	@mkdir -p $(FLAT_BUILD)/$(CLOCK_DESIGN)_unbuffered
	python3 scripts/flat_timing.py unbuffer $(flat_own_netlist_$(CLOCK_DESIGN)) $(FLAT_BUILD)/$(CLOCK_DESIGN)_unbuffered/final.v \
	  --top $(flat_top_$(CLOCK_DESIGN))
	@( $(call flat_session,$(CLOCK_DESIGN)_unbuffered,func,SS,FLAT_UNANNOTATED_OK=1) )
	@! $(call clock_figures,$(CLOCK_DESIGN)_unbuffered,SS) > $(FLAT_BUILD)/$(CLOCK_DESIGN)_unbuffered/clocks.txt \
	  || { cat $(FLAT_BUILD)/$(CLOCK_DESIGN)_unbuffered/clocks.txt; echo "clock check passed a tree with a buffer taken out"; false; }
	@grep "^FAIL .*launch against capture .* over its target" $(FLAT_BUILD)/$(CLOCK_DESIGN)_unbuffered/clocks.txt \
	  || { cat $(FLAT_BUILD)/$(CLOCK_DESIGN)_unbuffered/clocks.txt; echo "clock check failed the faulty tree for another cause"; false; }
	$(call clock_figures,$(CLOCK_DESIGN),$(FLAT_CORNERS)) --reference $(flat_report_$(CLOCK_DESIGN)) --out $(FLAT_BUILD)/$(CLOCK_DESIGN)/clocks.txt

# STAGE LOGIC
# The logic of the worst path into each register at SS, against the stage
# budget, for each level. It is a figure, not held to a limit: timing is judged
# by the sessions above. The report must refuse a session file with a line cut
# short.
stage_figures = python3 scripts/flat_timing.py stages $(1) --name $(2) --blocks $(3) --period $(STAGE_PERIOD) \
  --uncertainty $(STAGE_UNCERTAINTY) --setup $(STAGE_SETUP) --clock-to-output $(STAGE_CLOCK_TO_OUTPUT) \
  --clock-ocv $(STAGE_CLOCK_OCV)

stage-logic: flat-session-tile-func-SS flat-session-top-func-SS
	@rm -rf $(FLAT_BUILD)/stages_cut && mkdir -p $(FLAT_BUILD)/stages_cut
	@cp $(FLAT_BUILD)/tile/func/SS/arrivals.tsv $(FLAT_BUILD)/stages_cut/
	@sed '2s/\t[^\t]*$$//' $(FLAT_BUILD)/tile/func/SS/stages.tsv > $(FLAT_BUILD)/stages_cut/stages.tsv
	@! $(call stage_figures,$(FLAT_BUILD)/stages_cut,rtu_tile,) > $(FLAT_BUILD)/stages_cut/stages.txt 2>&1 \
	  || { echo "stage logic read a session file with a line cut short"; false; }
	@grep -q "stages.tsv: cannot read" $(FLAT_BUILD)/stages_cut/stages.txt \
	  || { cat $(FLAT_BUILD)/stages_cut/stages.txt; echo "stage logic failed the cut file for another cause"; false; }
	$(call stage_figures,$(FLAT_BUILD)/tile/func/SS,rtu_tile,) --out $(FLAT_BUILD)/tile/stages.txt
	$(call stage_figures,$(FLAT_BUILD)/top/func/SS,rtu_top,$(FLAT_TILES)) --out $(FLAT_BUILD)/top/stages.txt

SIGNOFF_TARGETS += flat-timing-tile flat-timing-top clock-balance stage-logic
