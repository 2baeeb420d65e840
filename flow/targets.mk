# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Each target first shows that its script rejects a faulty copy of the layout,
# then measures the design and writes its figure under TARGETS_BUILD.
TARGETS_BUILD ?= build/targets
TARGET_LEFS := $(KIT_TECH_LEF) $(foreach vt,RVT LVT SLVT,$(call vt_lef,$(vt)))
THRESHOLD_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))

.PHONY: ir-maps slvt-share tile-utilization routing-overflow

# IR MAPS
# The tile's power comes from the top's whole sign-off run where TOP_POWER_RUN
# names one, else from the tile's own run, else from the estimated density.
# Each copy then takes its own share from its toggles in the peak-activity trace,
# against the copy that the tile's run measured. The top's own cells are judged
# on the top grid alone.
# The top grid's drop at each instance's pins is added to the routed tile's own
# map. The faulty copy has the tile's VDD pins cut over its southern half, so
# every VDD rail and no VSS rail must fail.
IR_MAPS_DIR = $(TARGETS_BUILD)/ir_maps
TILE_POWER_RUN ?= build/signoff/rtu_tile
TOP_POWER_RUN ?= build/signoff/rtu_top
TOP_IR_STAGE ?= final
# The specification's limit, in percent of the supply per rail at 1.25 times peak
IR_LIMIT := 3
ir_combine = python3 scripts/ir_maps.py combine $(1) --top-dir $(IR_MAPS_DIR)/top --top-log $(IR_MAPS_DIR)/top/ir.log \
  --top-def $(TOP_DIR)/$(TOP_IR_STAGE).def --tile-dir $(2) --tile-log $(2)/ir.log --tile-lef $(TOP_TILE_LEF) \
  --power-dir $(IR_MAPS_DIR) --limit $(IR_LIMIT)
tile_ir = ( . $(IR_MAPS_DIR)/power.env; export BUILD_DIR=$(TILE_ROUTE_DIR) IR_DIR=$(1) TILE_POWER_MW IR_POWER_FILE=$$TILE_POWER_FILE \
  $(2); $(call layout,flow/rtu_tile/ir.tcl,$(1)/ir.log) )

# They wait for the top's whole run only where they read its power from there.
ir-maps: top-final tile-final peak-activity $(if $(filter build/signoff/rtu_top,$(TOP_POWER_RUN)),$(after_top_signoff))
	@mkdir -p $(IR_MAPS_DIR)/top $(IR_MAPS_DIR)/tile $(IR_MAPS_DIR)/faulty/tile
	python3 scripts/instance_activity.py $(PEAK_ACTIVITY) --out $(IR_MAPS_DIR)/activity.csv
	python3 scripts/ir_maps.py power $(IR_MAPS_DIR) --tile-run "$(TILE_POWER_RUN)" --top-run "$(TOP_POWER_RUN)" \
	  --top-settings flow/rtu_top/setup.tcl --tile-lef $(TOP_TILE_LEF) --activity $(IR_MAPS_DIR)/activity.csv
	python3 scripts/top_ir.py prepare $(TOP_DIR)/bumps.csv $(IR_MAPS_DIR)/top
	@( . $(IR_MAPS_DIR)/power.env; $(top_env) export IR_STAGE=$(TOP_IR_STAGE) IR_DIR=$(IR_MAPS_DIR)/top \
	  IR_POWER_FILE=$$TOP_POWER_FILE; $(call layout,flow/rtu_top/ir.tcl,$(IR_MAPS_DIR)/top/ir.log) )
	@python3 scripts/tile_faulty_def.py vdd-pins $(TILE_ROUTE_DIR)/final.def $(IR_MAPS_DIR)/faulty/tile.def
	@$(call tile_ir,$(IR_MAPS_DIR)/faulty/tile,IR_DEF=$(IR_MAPS_DIR)/faulty/tile.def)
	@! $(call ir_combine,$(IR_MAPS_DIR)/faulty,$(IR_MAPS_DIR)/faulty/tile) > $(IR_MAPS_DIR)/faulty/combine.log \
	  || { cat $(IR_MAPS_DIR)/faulty/combine.log; echo "IR maps passed a tile with its southern VDD pins cut"; false; }
	@grep -q "^IR maps: FAIL, 8 of 16 tile rails" $(IR_MAPS_DIR)/faulty/combine.log \
	  && test $$(grep -c '^u_tile.*FAIL$$' $(IR_MAPS_DIR)/faulty/combine.log) -eq 8 \
	  || { cat $(IR_MAPS_DIR)/faulty/combine.log; echo "IR maps missed the cut VDD pins or failed a VSS rail"; false; }
	@$(call tile_ir,$(IR_MAPS_DIR)/tile,)
	$(call ir_combine,$(IR_MAPS_DIR),$(IR_MAPS_DIR)/tile)

# SLVT SHARE
# Standard cells with a Liberty view count, taps, fillers, decaps and end caps
# do not. A hardened tile counts at its own level only. The faulty copy has
# every second cell of the tile swapped for its SLVT twin.
SLVT_DIR = $(TARGETS_BUILD)/slvt_share
# The specification's limit, in percent of the counted instances at each level
SLVT_LIMIT := 32
TOP_SLVT_DEF ?= $(firstword $(wildcard $(TOP_DIR)/final.def) $(TOP_DIR)/place.def)
slvt_share = $(on_check_cores) python3 scripts/slvt_share.py --lef $(TARGET_LEFS) $(TOP_TILE_LEF) \
  --liberty $(THRESHOLD_LIBS) --limit $(SLVT_LIMIT)

slvt-share: top-final tile-final
	@mkdir -p $(SLVT_DIR)
	@python3 scripts/tile_faulty_def.py slvt $(TILE_ROUTE_DIR)/final.def $(SLVT_DIR)/faulty.def
	@! $(slvt_share) --level rtu_tile=$(SLVT_DIR)/faulty.def > $(SLVT_DIR)/faulty.log \
	  || { cat $(SLVT_DIR)/faulty.log; echo "SLVT check passed a tile with half its cells SLVT"; false; }
	@grep -q "^rtu_tile .* 50.0  FAIL" $(SLVT_DIR)/faulty.log \
	  || { cat $(SLVT_DIR)/faulty.log; echo "SLVT check failed the faulty tile for another reason"; false; }
	@$(slvt_share) --level rtu_tile=$(TILE_ROUTE_DIR)/final.def --level rtu_top=$(TOP_SLVT_DEF) --out $(SLVT_DIR)/share.txt

# TILE UTILIZATION
# By the floorplan check's rule: cells, taps and end caps over the rows' area.
# The routed tile is held to the settings' target and tolerance (57 to 58%), the
# floorplan and placement to the floor below it. Fillers would count as cells,
# so the routed tile is read after its ECO and before fill, and the filled tile
# is the faulty input.
UTILIZATION_DIR = $(TARGETS_BUILD)/tile_utilization
tile_utilization = $(on_check_cores) python3 scripts/tile_utilization.py --settings flow/rtu_tile/setup.tcl \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS)

tile-utilization: tile-final
	@mkdir -p $(UTILIZATION_DIR)
	@! $(tile_utilization) --routed filled --stage filled=$(TILE_ROUTE_DIR)/final.def > $(UTILIZATION_DIR)/faulty.log \
	  || { cat $(UTILIZATION_DIR)/faulty.log; echo "utilization check passed the filled tile"; false; }
	@grep -q "^FAIL filled: utilization 100.0%" $(UTILIZATION_DIR)/faulty.log \
	  || { cat $(UTILIZATION_DIR)/faulty.log; echo "utilization check failed the filled tile for another reason"; false; }
	$(tile_utilization) --stage floorplan=$(TILE_DIR)/floorplan.def --stage place=$(TILE_DIR)/place.def \
	  --stage eco=$(TILE_ROUTE_DIR)/eco.def --routed eco --out $(UTILIZATION_DIR)/utilization.txt

SIGNOFF_TARGETS += ir-maps slvt-share tile-utilization

# HOLD BUFFERS BY PATH CLASS
# Counted on the routed layouts, not held to a limit. The faulty copy has the
# hold buffers under setup repair names, so none is found.
HOLD_BUFFERS_DIR = $(TARGETS_BUILD)/hold_buffers
hold_buffers = $(on_check_cores) python3 scripts/hold_buffers.py --lef $(TARGET_LEFS) $(TOP_TILE_LEF)
hold_buffers_faulty = python3 scripts/tile_faulty_def.py hold-names $(TILE_ROUTE_DIR)/final.def $(HOLD_BUFFERS_DIR)/faulty.def \
    > /dev/null \
  && { ! $(hold_buffers) --level faulty=$(HOLD_BUFFERS_DIR)/faulty.def > $(HOLD_BUFFERS_DIR)/faulty.log \
       || { cat $(HOLD_BUFFERS_DIR)/faulty.log; echo "hold buffer count passed a tile with its hold buffers renamed"; false; }; } \
  && { grep -q "^FAIL faulty: no hold buffers named" $(HOLD_BUFFERS_DIR)/faulty.log \
       || { cat $(HOLD_BUFFERS_DIR)/faulty.log; echo "hold buffer count failed the renamed tile for another reason"; false; }; }

.PHONY: hold-buffers tile-hold-buffers top-hold-buffers

tile-hold-buffers: tile-final
	@mkdir -p $(HOLD_BUFFERS_DIR)
	@$(hold_buffers_faulty)
	$(hold_buffers) --level rtu_tile=$(TILE_ROUTE_DIR)/final.def --out $(HOLD_BUFFERS_DIR)/tile.txt

top-hold-buffers: top-final
	@mkdir -p $(HOLD_BUFFERS_DIR)
	@$(hold_buffers_faulty)
	$(hold_buffers) --level rtu_top=$(TOP_DIR)/final.def --out $(HOLD_BUFFERS_DIR)/top.txt

hold-buffers: tile-hold-buffers top-hold-buffers

# PORT HOLD TRACE
# The worst hold path at FF from every input port of each level, traced to its
# register: the register's clock against the mean, the gate in its branch and
# the hold buffers on the path, on the router's parasitics. A table for the
# run records, not a check.
PORT_HOLD_DIR = build/targets/port_hold
port_hold = PORT_HOLD_LIBS="$(KIT_LIBS_FF) $(2)" PORT_HOLD_NETLIST=$(3) PORT_HOLD_TOP=$(1) PORT_HOLD_SPEF=$(4) \
  PORT_HOLD_SDC=constraints/$(1).func.sdc PORT_HOLD_OUT=$(PORT_HOLD_DIR)/$(1).csv \
  $(call layout,flow/timing/port_hold.tcl,$(PORT_HOLD_DIR)/$(1).log)

.PHONY: port-hold

port-hold: top-final tile-final
	@mkdir -p $(PORT_HOLD_DIR)
	@$(call port_hold,rtu_tile,,$(TILE_ROUTE_DIR)/final.v,$(TILE_ROUTE_DIR)/eco.spef)
	@$(call port_hold,rtu_top,$(TOP_TILE_LIB_FF),$(TOP_DIR)/final.v,$(TOP_DIR)/eco.spef)
	python3 scripts/port_hold.py rtu_tile=$(PORT_HOLD_DIR)/rtu_tile.csv rtu_top=$(PORT_HOLD_DIR)/rtu_top.csv \
	  | tee $(PORT_HOLD_DIR)/summary.txt

# ROUTING OVERFLOW
# Each level's route stage fails when a global route before detailed routing
# leaves an edge over its real capacity, or when the router leaves a violation.
# Edges over the router's adjusted capacity are only reported, with the layer
# adjustment, in the first global route and as detailed routing starts, and
# mapped. The faulty log has the router say that two edges have no free tracks.
OVERFLOW_DIR = $(TARGETS_BUILD)/overflow
route_overflow = python3 scripts/route_overflow.py --first $(1)/reports/route/congestion.rpt \
  --final $(1)/reports/route/congestion_repair.rpt --def $(1)/route.def
route_gate = python3 scripts/route_overflow.py --gate --log $(1)
# $(call overflow_level,name,route folder,log)
overflow_level = { $(call route_overflow,$(2)) --log $(3) --picture $(OVERFLOW_DIR)/$(1).png > $(OVERFLOW_DIR)/$(1).txt \
  && cat $(OVERFLOW_DIR)/$(1).txt; } || { cat $(OVERFLOW_DIR)/$(1).txt; false; }

routing-overflow: top-final tile-final
	@mkdir -p $(OVERFLOW_DIR)
	@sed 's/\(GRT-9010\].*\); all have free tracks\./\1; 2 have no free tracks./' $(TOP_DIR)/route.log > $(OVERFLOW_DIR)/faulty.log
	@! $(call overflow_level,faulty,$(TOP_DIR),$(OVERFLOW_DIR)/faulty.log) > /dev/null \
	  || { cat $(OVERFLOW_DIR)/faulty.txt; echo "overflow check passed a route with two edges over the real capacity"; false; }
	@grep -q "^overflow: FAIL, global route [0-9]* leaves edges over the real capacity (2 have no free tracks.)" $(OVERFLOW_DIR)/faulty.txt \
	  || { cat $(OVERFLOW_DIR)/faulty.txt; echo "overflow check failed the faulty log for another reason"; false; }
	@status=0; \
	for level in tile:$(TILE_ROUTE_DIR) top:$(TOP_DIR); do \
	  name=$${level%%:*}; dir=$${level#*:}; echo "$$name"; \
	  $(call overflow_level,$$name,$$dir,$$dir/route.log) || status=1; \
	done; exit $$status

SIGNOFF_TARGETS += routing-overflow

# POWER SPLIT
# The peak power of each level's whole sign-off run by group, unit and clock
# gate, read from the run's own power step. It is a figure, not held to a
# limit; the split must add up to the run's total.
POWER_SPLIT_DIR = $(TARGETS_BUILD)/power_split
power_split = python3 scripts/power_split.py --signoff build/signoff/$(1) --report build/signoff/$(1)/report.json

.PHONY: power-split
power-split: $(after_top_signoff)
	@mkdir -p $(POWER_SPLIT_DIR)
	$(call power_split,rtu_tile) --out $(POWER_SPLIT_DIR)/tile
	$(call power_split,rtu_top) --block-report build/signoff/rtu_tile/report.json --out $(POWER_SPLIT_DIR)/top

SIGNOFF_TARGETS += power-split

# SPARE CELLS
# Each level's routed DEF is held to the sets of flow/lib/spares.tcl: contents,
# inputs on tie cells, open outputs, spare flops on the core clock outside
# any clock gate, and no logic cell more than 30 um from a set. At the top the
# register block and the hit merge must have a set within that reach, whose
# flop has a load of the unit reset tree within it too. The faulty copy of the
# tile has spare set 1 removed and the clock pin of spare_0_flop cut.
SPARES_DIR = $(TARGETS_BUILD)/spares
SPARE_REACH := 30
check_spares = $(on_check_cores) python3 scripts/check_spares.py --contents flow/lib/spares.tcl --reach $(SPARE_REACH)

.PHONY: spares tile-spares top-spares

tile-spares: tile-final
	@mkdir -p $(SPARES_DIR)
	@python3 scripts/tile_faulty_def.py spares $(TILE_ROUTE_DIR)/final.def $(SPARES_DIR)/faulty.def > /dev/null
	@! $(check_spares) --level faulty --def $(SPARES_DIR)/faulty.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  > $(SPARES_DIR)/faulty.log \
	  || { cat $(SPARES_DIR)/faulty.log; echo "spare check passed a tile without set 1"; false; }
	@grep -q "^FAIL reach: .* beyond 30 um" $(SPARES_DIR)/faulty.log \
	  && grep -q "^FAIL clock: spare_0_flop/CLK does not reach port clk" $(SPARES_DIR)/faulty.log \
	  || { cat $(SPARES_DIR)/faulty.log; echo "spare check missed the removed set or the cut clock"; false; }
	$(check_spares) --level rtu_tile --def $(TILE_ROUTE_DIR)/final.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
	  --reset 'reset_n*' --out $(SPARES_DIR)/tile.txt

top-spares: top-final
	@mkdir -p $(SPARES_DIR)
	$(check_spares) --level rtu_top --def $(TOP_DIR)/final.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TOP_TILE_LEF) \
	  --unit u_csr --unit u_hit_merge --reset 'u_reset.unit_rst_n*' --reset 'u_reset.tile_rst_n*' \
	  --out $(SPARES_DIR)/top.txt

spares: tile-spares top-spares

SIGNOFF_TARGETS += tile-spares top-spares
