# TOP SOURCES
TOP_DIR ?= build/rtu_top
TOP_RTL ?= rtl/rtu_pkg.sv rtl/rtu_clock_gate.sv rtl/rtu_sync.sv rtl/rtu_reset_sync.sv \
  rtl/rtu_top_reset.sv rtl/rtu_csr.sv rtl/rtu_recip.sv rtl/rtu_ray_intake.sv rtl/rtu_node_port.sv \
  rtl/rtu_hit_merge.sv rtl/rtu_leaf_arb.sv rtl/rtu_retire.sv rtl/rtu_tile.sv rtl/rtu_top.sv
TOP_SDC := constraints/rtu_top.func.sdc
TOP_FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/rtu_top/setup.tcl flow/rtu_top/scan.tcl $(TOP_LAYOUT_HOOK)
TOP_NETLIST := $(TOP_DIR)/synth/rtu_top.v

# TILE VIEWS
# The top sees each tile as a macro, by the views of the tile's own flow.
TOP_TILE_LEF ?= $(TILE_DIR)/abstract/rtu_tile.lef
TOP_TILE_LIB_SS ?= $(TILE_DIR)/abstract/rtu_tile_SS.lib
TOP_TILE_LIB_TT ?= $(TILE_DIR)/abstract/rtu_tile_TT.lib
TOP_TILE_LIB_FF ?= $(TILE_DIR)/abstract/rtu_tile_FF.lib
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF)

# The reset synchronizers need the set/reset flop, which only the tile keeps out.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(KIT_DONT_USE))

# Layout steps see the tile's views as part of the kit.
top_env = export BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) KIT_DONT_USE="$(TOP_DONT_USE)" \
  KIT_CELL_LEFS="$(KIT_CELL_LEFS) $(TOP_TILE_LEF)" KIT_LIBS_SS="$(KIT_LIBS_SS) $(TOP_TILE_LIB_SS)" \
  KIT_LIBS_TT="$(KIT_LIBS_TT) $(TOP_TILE_LIB_TT)" KIT_LIBS_FF="$(KIT_LIBS_FF) $(TOP_TILE_LIB_FF)" \
  CTS_SKEW_OPTION="$(CTS_SKEW_OPTION)" HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)";

# A stage runs again only when the content of its inputs or settings changes.
# $(call top_stage,name,inputs,command)
top_settings = $(THREADS) $(KIT_VTS) $(TOP_DONT_USE) $(CTS_SKEW_OPTION) $(HOLD_REPAIR_ARGS)
top_stage = python3 scripts/stage_stamp.py check $(TOP_DIR)/$(1).stamp \
    --outputs $(TOP_DIR)/$(1).def --inputs $(2) --settings "$(top_settings)" \
  || { ( $(top_env) $(3) ) \
       && python3 scripts/stage_stamp.py write $(TOP_DIR)/$(1).stamp --inputs $(2) --settings "$(top_settings)"; }

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-signoff top-faulty top-channels top-floorplan-check top-power-sources top-power-check \
  top-early top-ir top-picture top-abstract top-notch-pins top-notch-check top-ci clean-top

# SYNTHESIS
# The tiles are black boxes here.
top-synth: KIT_DONT_USE := $(TOP_DONT_USE)
top-synth:
	@mkdir -p $(TOP_DIR)/synth
	@python3 scripts/stage_stamp.py check $(TOP_DIR)/synth.stamp --outputs $(TOP_NETLIST) \
	    --inputs $(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/lib/kit.mk --settings "$(KIT_VTS) $(TOP_DONT_USE)" \
	  || { $(call synthesize,rtu_top,$(TOP_RTL),$(TOP_SDC),$(TOP_DIR)/synth,rtu_tile) \
	       && python3 scripts/stage_stamp.py write $(TOP_DIR)/synth.stamp \
	            --inputs $(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/lib/kit.mk --settings "$(KIT_VTS) $(TOP_DONT_USE)"; }
	@cat $(TOP_DIR)/synth/results.rpt

# FLOORPLAN, GRID AND PLACEMENT
top-floorplan: top-synth tile-abstract
	@$(call top_stage,floorplan,$(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/rtu_top/floorplan.tcl,\
	  $(call layout,flow/rtu_top/floorplan.tcl,$(TOP_DIR)/floorplan.log))
	@grep -h "^floorplan:" $(TOP_DIR)/floorplan.log

# The bump map is drawn from the floorplan, the grid from the bump map, and the
# sign-off feed points from the grid.
top-pdn: top-floorplan
	@$(call top_stage,pdn,$(TOP_DIR)/floorplan.def $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) scripts/top_bumps.py flow/rtu_top/pdn.tcl,\
	  python3 scripts/top_bumps.py map $(TOP_DIR)/floorplan.def $(TOP_DIR)/bumps.csv \
	  && $(call layout,flow/rtu_top/pdn.tcl,$(TOP_DIR)/pdn.log) \
	  && python3 scripts/top_bumps.py sources $(TOP_DIR)/bumps.csv $(TOP_DIR)/pdn.def --write $(TOP_DIR)/power_sources.toml)

top-place: top-pdn
	@$(call top_stage,place,$(TOP_DIR)/pdn.def $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/rtu_top/place.tcl,\
	  $(call layout,flow/rtu_top/place.tcl,$(TOP_DIR)/place.log))
	@grep -h "worst setup slack\|^Design area" $(TOP_DIR)/place.log

# CLOCK TREE, ROUTING AND FILL
top-cts: top-place
	@$(call top_stage,cts,$(TOP_DIR)/place.def $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/rtu_top/cts.tcl,\
	  $(call layout,flow/rtu_top/cts.tcl,$(TOP_DIR)/cts.log))
	@$(call constraints_matched,$(TOP_DIR)/cts.log)
	@grep -h "^cts: [0-9]" $(TOP_DIR)/cts.log

# The route stage fails as the tile's does.
top-route: top-cts
	@$(call top_stage,route,$(TOP_DIR)/cts.def $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/rtu_top/route.tcl,\
	  $(call layout,flow/rtu_top/route.tcl,$(TOP_DIR)/route.log))
	@$(call constraints_matched,$(TOP_DIR)/route.log)
	@grep -h "^route: [0-9a-z]" $(TOP_DIR)/route.log
	@$(call route_gate,$(TOP_DIR)/route.log)

# A scripted ECO on the routed top buffers every port that meets logic directly.
top-eco: top-route
	@$(call top_stage,eco,$(TOP_DIR)/route.def $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/lib/eco.tcl flow/rtu_top/eco.tcl,\
	  $(call layout,flow/rtu_top/eco.tcl,$(TOP_DIR)/eco.log))
	@$(call constraints_matched,$(TOP_DIR)/eco.log)
	@grep -h "^eco: " $(TOP_DIR)/eco.log

# The tiles' layouts are merged in from the tile's own GDS.
TOP_GDS := $(TOP_DIR)/final.gds
top-final: top-eco tile-final
	@$(call top_stage,final,$(TOP_DIR)/eco.def $(TOP_FLOW_LIB) flow/rtu_top/final.tcl,\
	  $(call layout,flow/rtu_top/final.tcl,$(TOP_DIR)/final.log))
	@python3 scripts/stage_stamp.py check $(TOP_DIR)/gds.stamp --outputs $(TOP_GDS) \
	    --inputs $(TOP_DIR)/final.def $(TILE_GDS) flow/rtu_tile/gds.py --settings "$(KIT_VTS)" \
	  || { python3 flow/rtu_tile/gds.py --def $(TOP_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	         --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_TILE_LEF) --cells $(TILE_GDS_CELLS) $(TILE_GDS) \
	         --top rtu_top --out $(TOP_GDS) > $(TOP_DIR)/gds.log 2>&1 \
	       && python3 scripts/stage_stamp.py write $(TOP_DIR)/gds.stamp \
	            --inputs $(TOP_DIR)/final.def $(TILE_GDS) flow/rtu_tile/gds.py --settings "$(KIT_VTS)" \
	       || { tail -20 $(TOP_DIR)/gds.log; false; }; }
	@tail -1 $(TOP_DIR)/gds.log

# ABSTRACT
# The unit's LEF and its timing models at SS, TT and FF, for chip integration.
# Each corner is written in a session of its own, from the routed and filled top.
TOP_ABSTRACT_INPUTS = $(TOP_DIR)/final.def $(TOP_DIR)/eco.spef $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) \
  flow/rtu_top/abstract.tcl
TOP_CORNERS := SS TT FF
TOP_VIEWS := $(TOP_DIR)/abstract/rtu_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/abstract/rtu_top_$(corner).lib)
top_view = ( $(top_env) export CORNER=$(1); $(call layout,flow/rtu_top/abstract.tcl,$(TOP_DIR)/abstract/$(1).log) )
top-abstract: top-final
	@mkdir -p $(TOP_DIR)/abstract
	@python3 scripts/stage_stamp.py check $(TOP_DIR)/abstract.stamp --outputs $(TOP_VIEWS) \
	    --inputs $(TOP_ABSTRACT_INPUTS) --settings "$(KIT_VTS) $(TOP_CORNERS)" \
	  || { $(call top_view,SS) && $(call top_view,TT) && $(call top_view,FF) \
	       && python3 scripts/stage_stamp.py write $(TOP_DIR)/abstract.stamp --inputs $(TOP_ABSTRACT_INPUTS) \
	            --settings "$(KIT_VTS) $(TOP_CORNERS)"; }

# CHECKS
# Both checks must first reject a copy of the placed top with known faults: a
# channel 15.8 um wide, u_tile0 not mirrored, a node pin off the notch edge and
# a buffer in the notch.
TOP_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_TILE_LEF)
TOP_FLOORPLAN_CHECKS := keepouts,pins,macros,layers
top_check_floorplan = $(on_check_cores) python3 scripts/check_floorplan.py --def $(1) --settings flow/rtu_top/setup.tcl \
  --limits signoff/rtu_top.limits.toml --checks $(TOP_FLOORPLAN_CHECKS) --lef $(TOP_LEFS)

top-faulty: top-place
	@python3 scripts/top_faulty_def.py $(TOP_DIR)/place.def $(TOP_DIR)/faulty.def

top-channels: top-faulty
	@! python3 scripts/top_channels.py $(TOP_DIR)/faulty.def --lef $(TOP_TILE_LEF) --limit 12 > $(TOP_DIR)/channels_faulty.log \
	  || { cat $(TOP_DIR)/channels_faulty.log; echo "channel check passed a channel 15.8 um wide"; false; }
	python3 scripts/top_channels.py $(TOP_DIR)/place.def --lef $(TOP_TILE_LEF) --limit 12

top-floorplan-check: top-faulty
	@! $(call top_check_floorplan,$(TOP_DIR)/faulty.def) > $(TOP_DIR)/floorplan_faulty.log \
	  || { cat $(TOP_DIR)/floorplan_faulty.log; echo "floorplan check passed a faulty top"; false; }
	@test $$(grep -c '^FAIL' $(TOP_DIR)/floorplan_faulty.log) -eq 3 \
	  || { cat $(TOP_DIR)/floorplan_faulty.log; echo "floorplan check missed faults of the faulty top"; false; }
	$(call top_check_floorplan,$(TOP_DIR)/place.def)

# FEED POINTS
# signoff/rtu_top.power.toml is written from the grid by top-power-sources and
# committed. The check compares it with the grid of every run, after it has
# rejected a copy with one point moved to M8.
top-power-sources: top-pdn
	python3 scripts/top_bumps.py sources $(TOP_DIR)/bumps.csv $(TOP_DIR)/pdn.def --write signoff/rtu_top.power.toml

top-power-check: top-pdn
	@sed '0,/"M9"/s//"M8"/' signoff/rtu_top.power.toml > $(TOP_DIR)/power_faulty.toml
	@! python3 scripts/top_bumps.py sources $(TOP_DIR)/bumps.csv $(TOP_DIR)/pdn.def --check $(TOP_DIR)/power_faulty.toml \
	  > $(TOP_DIR)/power_faulty.log || { cat $(TOP_DIR)/power_faulty.log; echo "feed point check passed a moved point"; false; }
	python3 scripts/top_bumps.py sources $(TOP_DIR)/bumps.csv $(TOP_DIR)/pdn.def --check signoff/rtu_top.power.toml

# NOTCH EDGE PINS
# doc/notch_pins.csv, the pin list that the cache owner works from, is written
# from the placed top by top-notch-pins and committed. The check compares it
# with every placed top, after it has rejected a copy with one pin of node1
# moved by a track.
top-notch-pins: top-place
	python3 scripts/notch_pins.py $(TOP_DIR)/place.def --write doc/notch_pins.csv

top-notch-check: top-place
	@awk -F, -v OFS=, '!moved && /^node1,/ { $$7 = sprintf("%.3f", $$7 + 0.192); moved = 1 } { print }' \
	  doc/notch_pins.csv > $(TOP_DIR)/notch_pins_faulty.csv
	@! python3 scripts/notch_pins.py $(TOP_DIR)/place.def --check $(TOP_DIR)/notch_pins_faulty.csv > $(TOP_DIR)/notch_faulty.log \
	  || { cat $(TOP_DIR)/notch_faulty.log; echo "notch pin check passed a moved pin"; false; }
	@grep -q "^notch pins: FAIL, .* differs from .* in 1 lines" $(TOP_DIR)/notch_faulty.log \
	  || { cat $(TOP_DIR)/notch_faulty.log; echo "notch pin check failed the moved pin for another reason"; false; }
	python3 scripts/notch_pins.py $(TOP_DIR)/place.def --check doc/notch_pins.csv

top-early: top-place
	$(on_flow_cores) signoff run signoff/rtu_top.toml --early $(TOP_DIR)/place.def --out build/signoff/rtu_top.early \
	  -j $(THREADS)

# DROP AT EACH TILE
# An estimate at 1.25 times peak until the workload's power replaces it.
top-ir: top-place
	python3 scripts/top_ir.py prepare $(TOP_DIR)/bumps.csv $(TOP_DIR)/ir
	@( $(top_env) $(call layout,flow/rtu_top/ir.tcl,$(TOP_DIR)/ir/ir.log) )
	@grep -h "^ir:\|Worstcase IR drop\|Percentage drop" $(TOP_DIR)/ir/ir.log
	python3 scripts/top_ir.py report $(TOP_DIR)/ir/VDD_voltage.csv $(TOP_DIR)/ir/VSS_voltage.csv --limit 2.5

# PICTURE
# The routed top is drawn at 0.1 um a pixel and scaled down to 800 pixels in 32 colours.
top-picture: top-final
	( $(top_env) export STAGE=final RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen; $(on_flow_cores) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/lib/picture.tcl > $(TOP_DIR)/picture.log 2>&1 ) \
	  || { tail -20 $(TOP_DIR)/picture.log; false; }
	magick $(TOP_DIR)/final_full.png -resize 800x800 -colors 32 -strip $(TOP_DIR)/final.png
	@test $$(stat -c %s $(TOP_DIR)/final.png) -lt 300000 || { ls -l $(TOP_DIR)/final.png; echo "picture over 300 KB"; false; }

# SIGN-OFF
# The whole run on the routed top, after the tile's, whose verdict it reads.
# A tile run already in its folder is taken as it stands, so it must be the
# run of the tile's current layout.
# Checks that read a level's run follow it: within a run that asks for the
# sign-off itself (make signoff, or the level's target), they wait for that
# run; asked alone, they take the run in the level's folder, or make one there
# if it is missing. make signoff hands all its goals to one make of its own,
# with SIGNOFF_WHOLE set, so no stage runs twice at once.
TILE_SIGNOFF_REPORT := build/signoff/rtu_tile/report.json
TOP_SIGNOFF_REPORT := build/signoff/rtu_top/report.json
tile_signoff_run = $(on_signoff_cores) signoff run signoff/rtu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  --out build/signoff/rtu_tile
top_signoff_run = $(on_signoff_cores) signoff run signoff/rtu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  --out build/signoff/rtu_top
ifneq ($(filter signoff tile-signoff,$(MAKECMDGOALS) $(SIGNOFF_WHOLE)),)
tile_signoff_step := tile-signoff
after_tile_signoff := tile-signoff
else
tile_signoff_step := $(TILE_SIGNOFF_REPORT)
after_tile_signoff := | $(TILE_SIGNOFF_REPORT)
endif
ifneq ($(filter signoff top-signoff,$(MAKECMDGOALS) $(SIGNOFF_WHOLE)),)
after_top_signoff := top-signoff
else
after_top_signoff := | $(TOP_SIGNOFF_REPORT)
endif

$(TILE_SIGNOFF_REPORT): | tile-final
	$(tile_signoff_run)

$(TOP_SIGNOFF_REPORT): | top-final $(tile_signoff_step)
	$(top_signoff_run)

top-signoff: top-final $(after_tile_signoff)
	$(top_signoff_run)

top-ci: top-place top-channels top-floorplan-check top-power-check top-notch-check top-ir top-early

clean-top:
	rm -rf $(TOP_DIR)

CI_TARGETS += top-ci
SIGNOFF_TARGETS += top-signoff
PICTURE_TARGETS += top-picture

# STACK PROBE
# A diagnosis of the overflow's cause, outside the flow: one global route of
# the clock tree stage with and without the rails' via stacks.
.PHONY: top-stack-probe
top-stack-probe: top-cts
	@for mode in none stacks; do \
	  ( $(top_env) export PROBE_MODE=$$mode PROBE_DIR=$(TOP_DIR)/probe; \
	    $(call layout,flow/rtu_top/stack_probe.tcl,$(TOP_DIR)/probe_$$mode.log) ) || exit 1; \
	  grep -h "^stack probe:" $(TOP_DIR)/probe_$$mode.log; \
	done
