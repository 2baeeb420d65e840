# ROUTED TILE
# The clock tree, routing and final stages start from a copy of the placed tile
# and write only into their own folder.
TILE_ROUTE_DIR ?= $(TILE_DIR)/route
TILE_ROUTE_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/rtu_tile/setup.tcl
TILE_ROUTE_SETTINGS = $(THREADS) $(KIT_VTS) $(KIT_DONT_USE) $(CTS_SKEW_OPTION) $(HOLD_REPAIR_ARGS)

# $(call route_stage,name,inputs,command)
route_stage = python3 scripts/stage_stamp.py check $(TILE_ROUTE_DIR)/$(1).stamp \
    --outputs $(TILE_ROUTE_DIR)/$(1).def --inputs $(2) --settings "$(TILE_ROUTE_SETTINGS)" \
  || { BUILD_DIR=$(TILE_ROUTE_DIR) CTS_SKEW_OPTION="$(CTS_SKEW_OPTION)" HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(3) \
       && python3 scripts/stage_stamp.py write $(TILE_ROUTE_DIR)/$(1).stamp --inputs $(2) \
            --settings "$(TILE_ROUTE_SETTINGS)"; }

.PHONY: tile-cts tile-route tile-eco tile-final

# CLOCK TREE
tile-cts: tile-place
	@mkdir -p $(TILE_ROUTE_DIR)
	@cmp -s $(TILE_DIR)/place.def $(TILE_ROUTE_DIR)/place.def || cp $(TILE_DIR)/place.def $(TILE_ROUTE_DIR)/place.def
	@cmp -s $(TILE_DIR)/place.odb $(TILE_ROUTE_DIR)/place.odb || cp $(TILE_DIR)/place.odb $(TILE_ROUTE_DIR)/place.odb
	@$(call route_stage,cts,$(TILE_ROUTE_DIR)/place.def $(TILE_SDC) $(TILE_ROUTE_LIB) flow/rtu_tile/cts.tcl,\
	  $(call layout,flow/rtu_tile/cts.tcl,$(TILE_ROUTE_DIR)/cts.log))
	@$(call constraints_matched,$(TILE_ROUTE_DIR)/cts.log)
	@grep -h "^cts: [0-9]" $(TILE_ROUTE_DIR)/cts.log

# ROUTING
# The stage fails when an edge is over its real capacity before detailed
# routing, or when the router leaves a violation (make routing-overflow).
tile-route: tile-cts
	@$(call route_stage,route,$(TILE_ROUTE_DIR)/cts.def $(TILE_SDC) $(TILE_ROUTE_LIB) flow/rtu_tile/route.tcl,\
	  $(call layout,flow/rtu_tile/route.tcl,$(TILE_ROUTE_DIR)/route.log))
	@$(call constraints_matched,$(TILE_ROUTE_DIR)/route.log)
	@grep -h "^route: [0-9a-z]" $(TILE_ROUTE_DIR)/route.log
	@$(call route_gate,$(TILE_ROUTE_DIR)/route.log)

# ECO
# The last fixes on the routed tile: a buffer on every port that meets logic
# directly, and repair of any setup or hold miss on the extracted wires.
tile-eco: tile-route
	@$(call route_stage,eco,$(TILE_ROUTE_DIR)/route.def $(TILE_SDC) $(TILE_ROUTE_LIB) flow/lib/eco.tcl flow/rtu_tile/eco.tcl,\
	  $(call layout,flow/rtu_tile/eco.tcl,$(TILE_ROUTE_DIR)/eco.log))
	@$(call constraints_matched,$(TILE_ROUTE_DIR)/eco.log)
	@grep -h "^eco: " $(TILE_ROUTE_DIR)/eco.log

# FILL AND GDS
TILE_GDS := $(TILE_ROUTE_DIR)/final.gds
TILE_GDS_CELLS := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
tile-final: tile-eco
	@$(call route_stage,final,$(TILE_ROUTE_DIR)/eco.def $(TILE_ROUTE_LIB) flow/rtu_tile/final.tcl,\
	  $(call layout,flow/rtu_tile/final.tcl,$(TILE_ROUTE_DIR)/final.log))
	@python3 scripts/stage_stamp.py check $(TILE_ROUTE_DIR)/gds.stamp --outputs $(TILE_GDS) \
	    --inputs $(TILE_ROUTE_DIR)/final.def flow/rtu_tile/gds.py --settings "$(KIT_VTS)" \
	  || { python3 flow/rtu_tile/gds.py --def $(TILE_ROUTE_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	         --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) --cells $(TILE_GDS_CELLS) --top rtu_tile --out $(TILE_GDS) \
	         > $(TILE_ROUTE_DIR)/gds.log 2>&1 \
	       && python3 scripts/stage_stamp.py write $(TILE_ROUTE_DIR)/gds.stamp \
	            --inputs $(TILE_ROUTE_DIR)/final.def flow/rtu_tile/gds.py --settings "$(KIT_VTS)" \
	       || { tail -20 $(TILE_ROUTE_DIR)/gds.log; false; }; }
	@tail -1 $(TILE_ROUTE_DIR)/gds.log
