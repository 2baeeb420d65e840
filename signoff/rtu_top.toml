include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.power.toml"]
design = "design.json"

[vars]
tile = "build/rtu_tile"
top = "build/rtu_top"

[files]
synth = "$top/synth/rtu_top.v"
def = "$top/final.def"
gds = "$top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rtu_top.capture.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Clock and reset pins get the specification's driver in every mode.
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

# In the test modes the tester drives every port. Each mode keeps the
# functional budgets, whose tightest (the node ports) binds here.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In the functional mode the chains carry nothing, and a test bus crosses the
# die from the west edge to its far tile, so the scan ports take only 100 ps
# of outside share of the core cycle there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# TILES
[[macro]]
name = "rtu_tile"
lef = "$tile/abstract/rtu_tile.lef"
gds = "$tile/route/final.gds"
lib = { slow = "$tile/abstract/rtu_tile_SS.lib", typical = "$tile/abstract/rtu_tile_TT.lib", fast = "$tile/abstract/rtu_tile_FF.lib" }
report = "build/signoff/rtu_tile/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level"]
reason = "register request level into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_level"]
reason = "core acknowledge level into the register clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.unit_rst_n[8]"]
reason = "the register block's core reset leaf into the register clock for STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_write", "u_csr.held_addr", "u_csr.held_wdata"]
reason = "held access, stable while the request level is high and used only after the request synchronizer sees it"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata"]
reason = "read data, stable while the acknowledge level is high and taken only after the acknowledge synchronizer sees it"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each clearing the reset synchronizer of its own clock, whose output falls with the pin into registers that sample it alone (the reset tree's root, csr_ack's register and the register block's reset register), into the register block's port state and request level through an OR with the reset register, which holds the fall off until the edge after it except in the cycle after a release, when that state is in reset already and each of its steps changes one register, and into the port enables at the core's pins"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester drives both resets"

# LOCKUP LATCH
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the top's last scan chain passes between clk and reg_clk"

# COVERAGE
[[coverage.exclude]]
module = "rtu_ray_intake"
text = ["default: begin"]
reason = "the intake's state register holds one of its five named states from reset on, for every input, so the case default is never taken; proved by k-induction in tests/formal/intake_state.sby, run by make formal"

# POWER
# The workload run prints its peak window, the longest stretch in which every
# node port returns a node in every cycle while found hits cull, and power is
# read over it.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
