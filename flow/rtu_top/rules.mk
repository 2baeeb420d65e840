# TOP SOURCES
TOP_DIR ?= build/rtu_top
TOP_RTL ?= rtl/rtu_pkg.sv rtl/rtu_clock_gate.sv rtl/rtu_sync.sv rtl/rtu_reset_sync.sv \
  rtl/rtu_top_reset.sv rtl/rtu_csr.sv rtl/rtu_recip.sv rtl/rtu_ray_intake.sv rtl/rtu_node_port.sv \
  rtl/rtu_hit_merge.sv rtl/rtu_leaf_arb.sv rtl/rtu_retire.sv rtl/rtu_tile.sv rtl/rtu_top.sv
TOP_SDC := constraints/rtu_top.func.sdc
TOP_FLOW_LIB := flow/lib/common.tcl flow/rtu_top/setup.tcl
TOP_NETLIST := $(TOP_DIR)/synth/rtu_top.v

# TILE VIEWS
# The top sees each tile as a macro, by the views of the tile's own flow.
TOP_TILE_LEF ?= $(TILE_DIR)/abstract/rtu_tile.lef
TOP_TILE_LIB_SS ?= $(TILE_DIR)/abstract/rtu_tile_SS.lib
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS)

# The reset synchronizers need the set/reset flop, which only the tile keeps out.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(KIT_DONT_USE))

# Layout steps see the tile's views as part of the kit.
top_env = export BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) KIT_DONT_USE="$(TOP_DONT_USE)" \
  KIT_CELL_LEFS="$(KIT_CELL_LEFS) $(TOP_TILE_LEF)" KIT_LIBS_SS="$(KIT_LIBS_SS) $(TOP_TILE_LIB_SS)";

# A stage runs again only when the content of its inputs or settings changes.
# $(call top_stage,name,inputs,command)
top_settings = $(THREADS) $(KIT_VTS) $(TOP_DONT_USE)
top_stage = python3 scripts/stage_stamp.py check $(TOP_DIR)/$(1).stamp \
    --outputs $(TOP_DIR)/$(1).def --inputs $(2) --settings "$(top_settings)" \
  || { ( $(top_env) $(3) ) \
       && python3 scripts/stage_stamp.py write $(TOP_DIR)/$(1).stamp --inputs $(2) --settings "$(top_settings)"; }

.PHONY: top-synth top-floorplan top-pdn top-place top-channels top-power-check top-early top-ir top-ci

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
top-floorplan: top-synth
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

# CHECKS
top-channels: top-place
	python3 scripts/top_channels.py $(TOP_DIR)/place.def --lef $(TOP_TILE_LEF) --limit 12

top-power-check: top-pdn
	python3 scripts/top_bumps.py sources $(TOP_DIR)/bumps.csv $(TOP_DIR)/pdn.def --check signoff/rtu_top.toml

top-early: top-place
	signoff run signoff/rtu_top.toml --early $(TOP_DIR)/place.def --out build/signoff/rtu_top.early

# DROP AT EACH TILE
# An estimate at 1.25 times peak until the workload's power replaces it.
top-ir: top-place
	python3 scripts/top_ir.py prepare $(TOP_DIR)/bumps.csv $(TOP_DIR)/ir
	( $(top_env) $(call layout,flow/rtu_top/ir.tcl,$(TOP_DIR)/ir/ir.log) )
	@grep -h "^ir:\|Worstcase IR drop\|Percentage drop" $(TOP_DIR)/ir/ir.log
	python3 scripts/top_ir.py report $(TOP_DIR)/ir/VDD_voltage.csv $(TOP_DIR)/ir/VSS_voltage.csv --limit 2.5

top-ci: top-place top-channels top-power-check top-ir top-early

CI_TARGETS += top-ci
