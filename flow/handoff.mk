# HAND-OFF VIEWS
# Copies of the routed levels' views for chip integration, in one folder with a
# list of their checksums. The peak-activity file joins them from its own rule.
HANDOFF_DIR ?= build/handoff
HANDOFF_TILE = $(TILE_GDS) $(TILE_ROUTE_DIR)/final.v $(TILE_ROUTE_DIR)/route.spef $(TILE_VIEWS)
HANDOFF_TOP = $(TOP_GDS) $(TOP_DIR)/final.v $(TOP_DIR)/route.spef $(TOP_DIR)/bumps.csv $(TOP_DIR)/pdn.def \
  $(TOP_DIR)/scan_chains.json
HANDOFF_CONSTRAINTS = $(wildcard constraints/*.sdc) signoff/rtu_top.power.toml

.PHONY: handoff-views

handoff-views: tile-abstract top-final
	@rm -rf $(HANDOFF_DIR)/rtu_tile $(HANDOFF_DIR)/rtu_top $(HANDOFF_DIR)/constraints
	@mkdir -p $(HANDOFF_DIR)/rtu_tile $(HANDOFF_DIR)/rtu_top $(HANDOFF_DIR)/constraints
	cp $(HANDOFF_TILE) $(HANDOFF_DIR)/rtu_tile/
	cp $(HANDOFF_TOP) $(HANDOFF_DIR)/rtu_top/
	cp $(HANDOFF_CONSTRAINTS) $(HANDOFF_DIR)/constraints/
	cp $(TILE_ROUTE_DIR)/scan_chains.json $(HANDOFF_DIR)/rtu_tile/
	cd $(HANDOFF_DIR) && find rtu_tile rtu_top constraints -type f | sort | xargs sha256sum > views.sha256
	@wc -l < $(HANDOFF_DIR)/views.sha256 | xargs printf 'handoff: %s views in $(HANDOFF_DIR)\n'

HANDOFF_TARGETS += handoff-views
