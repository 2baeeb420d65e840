include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/synth/rtu_tile.v"
def = "build/rtu_tile/route/final.def"
gds = "build/rtu_tile/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rtu_tile.capture.sdc"]

# Every port meets a top register over up to 350 um of wire; the inside share is
# half of the logic time that is left after the two registers and the wire.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.690]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's resets come from the top's reset tree, whose synchronizers the top bypasses in test mode, so the tile itself never reads test_mode"

# POWER
# The workload run prints its peak window, the longest stretch in which every
# node port returns a node in every cycle while found hits cull, and power is
# read over it.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
