# SCAN FLUSH AND RESET CHECKS
SCAN_BUILD ?= build/scan
SCAN_RUN_ON ?= taskset -c $(BENCH_CORES)
SCAN_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_TILE_NETLIST ?= build/rtu_tile/route/final.v
SCAN_TILE_CHAINS ?= build/rtu_tile/route/scan_chains.json
SCAN_TOP_NETLIST ?= build/rtu_top/final.v
SCAN_TOP_CHAINS ?= build/rtu_top/scan_chains.json

# Runs of every line, as the test access note allocates the buses: line k
# passes chain k mod 4 of both tiles of its bus, and bus 2 then the top's own chain.
SCAN_TILE_LINES = 0:own 1:own 2:own 3:own
SCAN_TOP_LINES = \
  0:u_tile0.0,u_tile1.0 1:u_tile0.1,u_tile1.1 2:u_tile0.2,u_tile1.2 3:u_tile0.3,u_tile1.3 \
  4:u_tile2.0,u_tile3.0 5:u_tile2.1,u_tile3.1 6:u_tile2.2,u_tile3.2 7:u_tile2.3,u_tile3.3 \
  8:u_tile4.0,u_tile5.0,own 9:u_tile4.1,u_tile5.1,own 10:u_tile4.2,u_tile5.2,own 11:u_tile4.3,u_tile5.3,own \
  12:u_tile6.0,u_tile7.0 13:u_tile6.1,u_tile7.1 14:u_tile6.2,u_tile7.2 15:u_tile6.3,u_tile7.3

# The reset synchronizers' flops have an asynchronous reset and no scan twin.
# Test mode bypasses them, so they stay off the lines. So do the spare flops,
# whose scan pins are tied, at both levels.
SCAN_TILE_UNSCANNED = *spare_*_flop
SCAN_TOP_UNSCANNED = *_reset_sync.* *spare_*_flop

# Defects of the bad netlists: a scan flop whose SE is tied low, and a control
# flop that holds its own output through reset.
SCAN_TILE_BAD_LINE = 2
SCAN_TOP_BAD_LINE = 10
SCAN_TILE_BAD_OUTPUT = node_req_valid
SCAN_TOP_BAD_OUTPUT = csr_ack

.PHONY: scan-flush-tile scan-flush-top reset-x-tile reset-x-top scan-checks

# $(call scan_start,folder,netlists)
scan_start = for netlist in $(2); do \
    test -f $$netlist || { echo "scan: $$netlist is missing"; exit 1; }; \
  done \
  && rm -rf $(1) && mkdir -p $(1) \
  && python3 tests/scan/cell_models.py --kit $(SCAN_CELL_MODELS) $(addprefix --netlist ,$(2)) \
    --flavours $(1)/flavours.v --files $(1)/models.f > $(1)/models.log \
  || { cat $(1)/models.log 2> /dev/null; false; }

# Trace and flush: $(call scan_flush,level,folder,run,netlists,stitched,lines,unscanned)
scan_flush = python3 tests/scan/trace_chains.py --top rtu_$(1) $(addprefix --netlist ,$(4)) \
    $(if $(wildcard $(5)),--stitched $(5)) --arrangement "$(6)" $(foreach pattern,$(7),--unscanned '$(pattern)') \
    --lines $(2)/$(3).lines --report $(2)/$(3).trace > /dev/null \
  && { cat $(2)/models.f; printf '%s\n' $(abspath $(4) tests/scan/scan_flush.sv tests/scan/flush_$(1)_tb.sv); } \
    > $(2)/$(3).f \
  && $(SCAN_RUN_ON) $(call gate_sim,$(2)/$(3).f,flush_$(1)_tb,$(2)/$(3).log,+lines=$(2)/$(3).lines) \
  && grep -q '^FLUSH PASS' $(2)/$(3).log

# Reset from unknown: $(call reset_x,level,folder,run,netlists)
reset_x = { cat $(2)/models.f; printf '%s\n' $(abspath $(4) tests/scan/reset_$(1)_tb.sv); } > $(2)/$(3).f \
  && $(SCAN_RUN_ON) $(call gate_sim,$(2)/$(3).f,reset_$(1)_tb,$(2)/$(3).log,) \
  && grep -q '^RESET PASS' $(2)/$(3).log

# The bad netlist must fail with the message that its defect calls for.
# $(call scan_expect_failure,folder,check)
scan_expect_failure = ! { $(2); } \
  && grep -qF -f $(1)/bad.expect $(1)/bad.log \
  || { tail -5 $(1)/bad.log 2> /dev/null; echo "scan: the bad netlist in $(1) did not fail as its defect calls for"; false; }

# TILE
FLUSH_TILE_DIR = $(SCAN_BUILD)/flush-tile
scan-flush-tile: tile-final
	@$(call scan_start,$(FLUSH_TILE_DIR),$(SCAN_TILE_NETLIST))
	@python3 tests/scan/spoil.py --top rtu_tile --netlist $(SCAN_TILE_NETLIST) --fault scan-enable \
	  --line $(SCAN_TILE_BAD_LINE) --out $(FLUSH_TILE_DIR)/bad.v --expect $(FLUSH_TILE_DIR)/bad.expect
	@$(call scan_expect_failure,$(FLUSH_TILE_DIR),$(call scan_flush,tile,$(FLUSH_TILE_DIR),bad,\
	  $(FLUSH_TILE_DIR)/bad.v,$(SCAN_TILE_CHAINS),$(SCAN_TILE_LINES),$(SCAN_TILE_UNSCANNED)))
	@grep -m 3 mismatch $(FLUSH_TILE_DIR)/bad.log
	@$(call scan_flush,tile,$(FLUSH_TILE_DIR),real,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS),$(SCAN_TILE_LINES),\
	  $(SCAN_TILE_UNSCANNED)) \
	  || { cat $(FLUSH_TILE_DIR)/real.trace; tail -20 $(FLUSH_TILE_DIR)/real.log; false; }
	@cat $(FLUSH_TILE_DIR)/real.trace
	@grep '^FLUSH PASS' $(FLUSH_TILE_DIR)/real.log

RESET_TILE_DIR = $(SCAN_BUILD)/reset-tile
reset-x-tile: tile-final
	@$(call scan_start,$(RESET_TILE_DIR),$(SCAN_TILE_NETLIST))
	@python3 tests/scan/spoil.py --top rtu_tile --netlist $(SCAN_TILE_NETLIST) --fault reset \
	  --output $(SCAN_TILE_BAD_OUTPUT) --out $(RESET_TILE_DIR)/bad.v --expect $(RESET_TILE_DIR)/bad.expect
	@$(call scan_expect_failure,$(RESET_TILE_DIR),$(call reset_x,tile,$(RESET_TILE_DIR),bad,$(RESET_TILE_DIR)/bad.v))
	@grep -m 1 unknown $(RESET_TILE_DIR)/bad.log
	@$(call reset_x,tile,$(RESET_TILE_DIR),real,$(SCAN_TILE_NETLIST)) \
	  || { tail -20 $(RESET_TILE_DIR)/real.log; false; }
	@grep 'known after\|^RESET PASS' $(RESET_TILE_DIR)/real.log

# TOP
# The tiles' module comes from the tile's netlist, and only the top's own
# netlist is spoilt.
FLUSH_TOP_DIR = $(SCAN_BUILD)/flush-top
scan-flush-top: top-final
	@$(call scan_start,$(FLUSH_TOP_DIR),$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
	@python3 tests/scan/spoil.py --top rtu_top --netlist $(SCAN_TOP_NETLIST) --library $(SCAN_TILE_NETLIST) \
	  --fault scan-enable --line $(SCAN_TOP_BAD_LINE) --out $(FLUSH_TOP_DIR)/bad.v --expect $(FLUSH_TOP_DIR)/bad.expect
	@$(call scan_expect_failure,$(FLUSH_TOP_DIR),$(call scan_flush,top,$(FLUSH_TOP_DIR),bad,\
	  $(FLUSH_TOP_DIR)/bad.v $(SCAN_TILE_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_TOP_LINES),$(SCAN_TOP_UNSCANNED)))
	@grep -m 3 mismatch $(FLUSH_TOP_DIR)/bad.log
	@$(call scan_flush,top,$(FLUSH_TOP_DIR),real,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_TOP_CHAINS),\
	  $(SCAN_TOP_LINES),$(SCAN_TOP_UNSCANNED)) \
	  || { cat $(FLUSH_TOP_DIR)/real.trace; tail -20 $(FLUSH_TOP_DIR)/real.log; false; }
	@cat $(FLUSH_TOP_DIR)/real.trace
	@grep '^FLUSH PASS' $(FLUSH_TOP_DIR)/real.log

RESET_TOP_DIR = $(SCAN_BUILD)/reset-top
reset-x-top: top-final
	@$(call scan_start,$(RESET_TOP_DIR),$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
	@python3 tests/scan/spoil.py --top rtu_top --netlist $(SCAN_TOP_NETLIST) --library $(SCAN_TILE_NETLIST) \
	  --fault reset --output $(SCAN_TOP_BAD_OUTPUT) --out $(RESET_TOP_DIR)/bad.v --expect $(RESET_TOP_DIR)/bad.expect
	@$(call scan_expect_failure,$(RESET_TOP_DIR),$(call reset_x,top,$(RESET_TOP_DIR),bad,\
	  $(RESET_TOP_DIR)/bad.v $(SCAN_TILE_NETLIST)))
	@grep -m 1 unknown $(RESET_TOP_DIR)/bad.log
	@$(call reset_x,top,$(RESET_TOP_DIR),real,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)) \
	  || { tail -30 $(RESET_TOP_DIR)/real.log; false; }
	@grep 'known after\|^RESET PASS' $(RESET_TOP_DIR)/real.log

scan-checks: scan-flush-tile reset-x-tile scan-flush-top reset-x-top

SIGNOFF_TARGETS += scan-flush-tile reset-x-tile scan-flush-top reset-x-top
