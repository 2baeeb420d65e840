# TILE SOURCES
TILE_DIR ?= build/rtu_tile
# The units below rtu_tile are found by module name in $(RTL_DIR); every file
# there counts as an input of synthesis.
TILE_RTL ?= rtl/rtu_pkg.sv rtl/rtu_tile.sv
TILE_RTL_ALL = $(sort $(TILE_RTL) $(wildcard $(RTL_DIR)/*.sv))
TILE_SDC := constraints/rtu_tile.func.sdc
TILE_FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/rtu_tile/setup.tcl
TILE_NETLIST := $(TILE_DIR)/synth/rtu_tile.v

# A stage runs again only when the content of its inputs or settings changes.
# $(call tile_stage,name,inputs,command)
tile_stage = python3 scripts/stage_stamp.py check $(TILE_DIR)/$(1).stamp \
    --outputs $(TILE_DIR)/$(1).def --inputs $(2) --settings "$(THREADS) $(KIT_VTS) $(KIT_DONT_USE)" \
  || { BUILD_DIR=$(TILE_DIR) NETLIST=$(TILE_NETLIST) $(3) \
       && python3 scripts/stage_stamp.py write $(TILE_DIR)/$(1).stamp --inputs $(2) \
            --settings "$(THREADS) $(KIT_VTS) $(KIT_DONT_USE)"; }

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-abstract tile-picture tile-equiv tile-early \
  tile-floorplan-check tile-ci tile-signoff

# SYNTHESIS
tile-synth:
	@mkdir -p $(TILE_DIR)/synth
	@python3 scripts/stage_stamp.py check $(TILE_DIR)/synth.stamp --outputs $(TILE_NETLIST) \
	    --inputs $(TILE_RTL_ALL) $(TILE_SDC) tools/synth.tcl flow/lib/kit.mk --settings "$(KIT_VTS) $(KIT_DONT_USE)" \
	  || { $(call synthesize,rtu_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_DIR)/synth,) \
	       && python3 scripts/stage_stamp.py write $(TILE_DIR)/synth.stamp \
	            --inputs $(TILE_RTL_ALL) $(TILE_SDC) tools/synth.tcl flow/lib/kit.mk --settings "$(KIT_VTS) $(KIT_DONT_USE)"; }
	@cat $(TILE_DIR)/synth/results.rpt

# FLOORPLAN, GRID AND PLACEMENT
tile-floorplan: tile-synth
	@$(call tile_stage,floorplan,$(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOW_LIB) flow/rtu_tile/floorplan.tcl,\
	  $(call layout,flow/rtu_tile/floorplan.tcl,$(TILE_DIR)/floorplan.log))

tile-pdn: tile-floorplan
	@$(call tile_stage,pdn,$(TILE_DIR)/floorplan.def $(TILE_FLOW_LIB) flow/rtu_tile/pdn.tcl,\
	  $(call layout,flow/rtu_tile/pdn.tcl,$(TILE_DIR)/pdn.log))

tile-place: tile-pdn
	@$(call tile_stage,place,$(TILE_DIR)/pdn.def $(TILE_SDC) $(TILE_FLOW_LIB) flow/rtu_tile/place.tcl,\
	  $(call layout,flow/rtu_tile/place.tcl,$(TILE_DIR)/place.log))
	@$(call constraints_matched,$(TILE_DIR)/place.log)
	@grep -h "worst setup slack\|^Design area" $(TILE_DIR)/place.log

# ABSTRACT
# Each corner's timing view is written in a session of its own, from the routed
# tile.
TILE_ABSTRACT_INPUTS = $(TILE_DIR)/route/final.def $(TILE_DIR)/route/eco.spef $(TILE_SDC) $(TILE_FLOW_LIB) \
  flow/rtu_tile/abstract.tcl
TILE_CORNERS := SS TT FF
TILE_VIEWS := $(TILE_DIR)/abstract/rtu_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/abstract/rtu_tile_$(corner).lib)
tile_view = BUILD_DIR=$(TILE_DIR) CORNER=$(1) $(call layout,flow/rtu_tile/abstract.tcl,$(TILE_DIR)/abstract/$(1).log)
tile-abstract: tile-final
	@mkdir -p $(TILE_DIR)/abstract
	@python3 scripts/stage_stamp.py check $(TILE_DIR)/abstract.stamp --outputs $(TILE_VIEWS) \
	    --inputs $(TILE_ABSTRACT_INPUTS) --settings "$(KIT_VTS) $(TILE_CORNERS)" \
	  || { $(call tile_view,SS) && $(call tile_view,TT) && $(call tile_view,FF) \
	       && python3 scripts/stage_stamp.py write $(TILE_DIR)/abstract.stamp --inputs $(TILE_ABSTRACT_INPUTS) \
	            --settings "$(KIT_VTS) $(TILE_CORNERS)"; }

# PICTURE
# The routed tile is drawn at 0.05 um a pixel and scaled down to 800 pixels in 32 colours.
tile-picture: tile-final
	BUILD_DIR=$(TILE_DIR)/route STAGE=final RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen $(on_flow_cores) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/lib/picture.tcl > $(TILE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/picture.log; false; }
	magick $(TILE_DIR)/route/final_full.png -resize 800x800 -colors 32 -strip $(TILE_DIR)/final.png
	@test $$(stat -c %s $(TILE_DIR)/final.png) -lt 300000 || { ls -l $(TILE_DIR)/final.png; echo "picture over 300 KB"; false; }

# CHECKS
tile-equiv: tile-place
	@$(on_check_cores) $(call prove,rtu_tile,$(TILE_RTL),$(TILE_NETLIST),$(TILE_DIR)/synth/stages,$(TILE_DIR)/place.v,$(TILE_DIR)/equiv,scan_en,scan_out)

tile-early: tile-place
	$(on_flow_cores) signoff run signoff/rtu_tile.toml --early $(TILE_DIR)/place.def --out build/signoff/rtu_tile.early \
	  -j $(THREADS)

# The checker must first reject the small faulty block in tests/cases.
FLOORPLAN_CASE := tests/cases/floorplan_bad
tile-floorplan-check: tile-place
	@! python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/block.def --settings $(FLOORPLAN_CASE)/setup.tcl \
	  --limits $(FLOORPLAN_CASE)/limits.toml --lef $(FLOORPLAN_CASE)/cells.lef > $(TILE_DIR)/floorplan_case.log \
	  || { cat $(TILE_DIR)/floorplan_case.log; echo "floorplan check passed a faulty block"; false; }
	@test $$(grep -c '^FAIL' $(TILE_DIR)/floorplan_case.log) -eq 4 \
	  || { cat $(TILE_DIR)/floorplan_case.log; echo "floorplan check missed faults of the faulty block"; false; }
	$(on_check_cores) python3 scripts/check_floorplan.py --def $(TILE_DIR)/place.def --settings flow/rtu_tile/setup.tcl \
	  --limits signoff/rtu_tile.limits.toml

tile-ci: tile-place tile-floorplan-check tile-equiv tile-early

# SIGN-OFF
# The whole run on the routed tile. The top's run reads its verdict from here.
# SIGNOFF_FLAGS can add --record, which renews the level's rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
tile-signoff: tile-final
	$(tile_signoff_run)

CI_TARGETS += tile-ci
SIGNOFF_TARGETS += tile-signoff
HANDOFF_TARGETS += tile-abstract
PICTURE_TARGETS += tile-picture
