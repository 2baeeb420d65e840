# HAND-OFF VIEWS
# Copies of the routed levels' views for chip integration, one folder a level,
# named by the level, with a list of their checksums. The peak-activity file
# joins them from its own rule. Nothing here is committed: every view is
# written again from the build folder by make handoff.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift capture

# $(call handoff_level,level,gds,netlist,spef,lef,lib_prefix)
handoff_level = rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/sdc \
  && cp $(2) $(HANDOFF_DIR)/$(1)/$(1).gds \
  && cp $(3) $(HANDOFF_DIR)/$(1)/$(1).v \
  && cp $(4) $(HANDOFF_DIR)/$(1)/$(1).spef \
  && cp $(5) $(HANDOFF_DIR)/$(1)/$(1).lef \
  && for corner in SS TT FF; do cp $(6)_$$corner.lib $(HANDOFF_DIR)/$(1)/; done \
  && for mode in $(HANDOFF_MODES); do cp constraints/$(1).$$mode.sdc $(HANDOFF_DIR)/$(1)/sdc/; done

.PHONY: handoff-views handoff-grid handoff-scan handoff-ir handoff-check

# LAYOUT, NETLISTS, PARASITICS, ABSTRACTS AND CONSTRAINTS
# The top's GDS holds the eight tiles merged in. Each level's parasitics come
# from its ECO, the last stage that changes wires.
handoff-views: tile-abstract top-abstract
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_level,rtu_tile,$(TILE_GDS),$(TILE_ROUTE_DIR)/final.v,$(TILE_ROUTE_DIR)/eco.spef,\
	  $(TILE_DIR)/abstract/rtu_tile.lef,$(TILE_DIR)/abstract/rtu_tile)
	$(call handoff_level,rtu_top,$(TOP_GDS),$(TOP_DIR)/final.v,$(TOP_DIR)/eco.spef,\
	  $(TOP_DIR)/abstract/rtu_top.lef,$(TOP_DIR)/abstract/rtu_top)
	cp $(TOP_DIR)/abstract/latency_*.rpt $(HANDOFF_DIR)/rtu_top/

# GRID AND BUMPS
# The grid note is read from the grid's own DEF of each level. The bump table
# and picture add the notch's bumps, which feed the cache, to the unit's map.
HANDOFF_GRID = $(HANDOFF_DIR)/grid
handoff-grid: top-final
	@rm -rf $(HANDOFF_GRID) && mkdir -p $(HANDOFF_GRID)
	cp $(TOP_DIR)/pdn.def $(HANDOFF_GRID)/rtu_top_grid.def
	cp $(TILE_DIR)/pdn.def $(HANDOFF_GRID)/rtu_tile_grid.def
	python3 scripts/grid_note.py $(TOP_DIR)/pdn.def --title "rtu_top power grid" --out $(HANDOFF_GRID)/rtu_top_grid.txt
	python3 scripts/grid_note.py $(TILE_DIR)/pdn.def --title "rtu_tile power grid" --out $(HANDOFF_GRID)/rtu_tile_grid.txt
	python3 scripts/bump_map.py $(TOP_DIR)/bumps.csv $(TOP_DIR)/pdn.def --table $(HANDOFF_GRID)/bumps.csv \
	  --picture $(HANDOFF_GRID)/bumps.png
	cp signoff/rtu_top.power.toml $(HANDOFF_GRID)/feed_points.toml

# SCAN
# Bus widths come from the width allocation on the synthesized flop counts, and
# the lines as built from a trace of the routed netlists.
HANDOFF_SCAN = $(HANDOFF_DIR)/scan
handoff-scan: top-final tile-final
	@rm -rf $(HANDOFF_SCAN) && mkdir -p $(HANDOFF_SCAN)/work
	$(on_check_cores) python3 scripts/testbus.py --netlist $(TILE_NETLIST) --netlist $(TOP_NETLIST) \
	  --json $(HANDOFF_SCAN)/testbus.json --rst $(HANDOFF_SCAN)/work/testbus.rst > $(HANDOFF_SCAN)/work/testbus.log
	$(on_check_cores) python3 tests/scan/trace_chains.py --top rtu_top --netlist $(TOP_DIR)/final.v \
	  --netlist $(TILE_ROUTE_DIR)/final.v --stitched $(TOP_DIR)/scan_chains.json $(foreach pattern,$(SCAN_TOP_UNSCANNED),--unscanned '$(pattern)') \
	  --lines $(HANDOFF_SCAN)/work/top.lines --report $(HANDOFF_SCAN)/work/top.trace > /dev/null
	python3 scripts/scan_description.py --testbus $(HANDOFF_SCAN)/testbus.json --trace $(HANDOFF_SCAN)/work/top.trace \
	  --tile-chains $(TILE_ROUTE_DIR)/scan_chains.json --top-chains $(TOP_DIR)/scan_chains.json --top-netlist $(TOP_DIR)/final.v \
	  --tile-netlist $(TILE_ROUTE_DIR)/final.v \
	  --func-sdc constraints/rtu_top.func.sdc --shift-sdc constraints/rtu_top.shift.sdc \
	  --capture-sdc constraints/rtu_top.capture.sdc --out $(HANDOFF_SCAN)/scan.txt --lines $(HANDOFF_SCAN)/lines.csv
	cp $(TILE_ROUTE_DIR)/scan_chains.json $(HANDOFF_SCAN)/rtu_tile_chains.json
	cp $(TOP_DIR)/scan_chains.json $(HANDOFF_SCAN)/rtu_top_chains.json
	rm -rf $(HANDOFF_SCAN)/work

# IR MAPS
# The maps, their summary and the top grid's own node voltages, as the IR map
# target wrote them.
HANDOFF_IR = $(HANDOFF_DIR)/ir_maps
handoff-ir: ir-maps
	@rm -rf $(HANDOFF_IR) && mkdir -p $(HANDOFF_IR)
	cp $(IR_MAPS_DIR)/maps/*.png $(IR_MAPS_DIR)/summary.txt $(IR_MAPS_DIR)/summary.csv $(IR_MAPS_DIR)/power.txt $(HANDOFF_IR)/
	for net in VDD VSS; do gzip -c $(IR_MAPS_DIR)/top/$${net}_voltage.csv > $(HANDOFF_IR)/rtu_top_$${net}_voltage.csv.gz; done

HANDOFF_TARGETS += handoff-views handoff-grid handoff-scan handoff-ir

# CHECK AND CHECKSUMS
# The view check must first reject a copy of the top's views whose LEF has
# lost the pin of result_ready. The checksums are written last, over every view
# in the folder.
HANDOFF_FAULTY = build/handoff.faulty
.SECONDEXPANSION:
handoff-check: $$(HANDOFF_TARGETS)
	@rm -rf $(HANDOFF_FAULTY) && mkdir -p $(HANDOFF_FAULTY)/rtu_top
	@cp $(HANDOFF_DIR)/rtu_top/rtu_top.v $(HANDOFF_DIR)/rtu_top/rtu_top_*.lib $(HANDOFF_FAULTY)/rtu_top/
	@awk '/^  PIN result_ready$$/ { cut = 1 } !cut { print } cut && /^  END result_ready$$/ { cut = 0 }' \
	  $(HANDOFF_DIR)/rtu_top/rtu_top.lef > $(HANDOFF_FAULTY)/rtu_top/rtu_top.lef
	@! python3 scripts/check_views.py $(HANDOFF_FAULTY) --level rtu_top > $(HANDOFF_FAULTY)/check.log \
	  || { cat $(HANDOFF_FAULTY)/check.log; echo "view check passed a LEF without the pin of result_ready"; false; }
	@grep -q "^FAIL rtu_top: result_ready of the netlist is not in the LEF" $(HANDOFF_FAULTY)/check.log \
	  || { cat $(HANDOFF_FAULTY)/check.log; echo "view check failed the faulty LEF for another reason"; false; }
	@python3 scripts/check_views.py $(HANDOFF_DIR) --level rtu_tile --level rtu_top > $(HANDOFF_DIR)/views_check.txt \
	  || { cat $(HANDOFF_DIR)/views_check.txt; false; }
	@cat $(HANDOFF_DIR)/views_check.txt
	@rm -f $(HANDOFF_DIR)/views.sha256
	cd $(HANDOFF_DIR) && find . -type f ! -name views.sha256 | sort | xargs sha256sum > views.sha256
	@wc -l < $(HANDOFF_DIR)/views.sha256 | xargs printf 'handoff: %s views in $(HANDOFF_DIR)\n'

handoff: handoff-check
