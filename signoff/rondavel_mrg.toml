include = "signoff/rondavel_mrg.limits.toml"
design = "design.json"

[files]
synth = "build/rondavel_mrg/1_synth.v"
# The placed database stands in until the flow writes the routed one and its GDS.
odb = "build/rondavel_mrg/5_place.odb"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Test-mode port timing
# The tester drives and strobes the functional pins with the scan budget in shift and capture.
[[timing.port]]
name = "rd_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "wr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SRAM macros
# The typical view is a run-time copy without internal power (scripts/macro_power_view.py). The
# platform view charges both clock edges at full rate, and power.macro_mw already holds the access energy.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "build/macro_views/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "build/macro_views/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after placement, so the synthesized netlist has no chains"

# Resets and test mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, asserted asynchronously and released through the two-stage synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
modes = ["func"]
reason = "ring reset from outside, asserted and released through two plain flops on the ring clock"

[[crossing]]
scheme = "static"
from = ["rst_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "the test controller holds both resets released in shift and capture, where test_mode bypasses their synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before the tester starts any clock and does not change within a mode"

# Ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
modes = ["func"]
reason = "the capture request is one ring cycle long and its rising edge is found after two core flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_q*"]
to = ["u_ring.pending_q*", "u_ring.armed_q"]
modes = ["func"]
reason = "the ring word is held from the update edge until the next shift, and the pending copy and armed flag load only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.armed_q", "u_ring.running_q", "u_reset_sync.u_stage2"]
modes = ["func"]
reason = "armed, busy and core-in-reset are levels that the ring samples through two flops at each update"

# Power and IR
[power]
mode = "func"

# SRAM access energy at the workload's rate, from 2.5 mW (64x256) and 1.5 mW (128x64) at one access a
# cycle. The rates are the plan's estimate until the bench counts accesses: 0.92 records a cycle spread
# over 8 key banks with one write and one read each, plus tie reads, is about 0.25 a cycle, and over
# 4 value banks about 0.46 a cycle.
[power.macro_mw]
fakeram7_64x256 = 0.63
fakeram7_128x64 = 0.69

# Bumps on 50 um lattices, VSS offset from VDD by 25 um, each over an M9 strap of its own net.
[power.sources]
VDD = [
    ["M9", 46.880, 49.360],
    ["M9", 46.880, 99.360],
    ["M9", 46.880, 149.360],
    ["M9", 96.880, 49.360],
    ["M9", 96.880, 99.360],
    ["M9", 96.880, 149.360],
    ["M9", 146.880, 49.360],
    ["M9", 146.880, 99.360],
    ["M9", 146.880, 149.360],
    ["M9", 196.880, 49.360],
    ["M9", 196.880, 99.360],
    ["M9", 196.880, 149.360],
    ["M9", 246.880, 49.360],
    ["M9", 246.880, 99.360],
    ["M9", 246.880, 149.360],
]
VSS = [
    ["M9", 21.880, 24.360],
    ["M9", 21.880, 74.360],
    ["M9", 21.880, 124.360],
    ["M9", 21.880, 174.360],
    ["M9", 71.880, 24.360],
    ["M9", 71.880, 74.360],
    ["M9", 71.880, 124.360],
    ["M9", 71.880, 174.360],
    ["M9", 121.880, 24.360],
    ["M9", 121.880, 74.360],
    ["M9", 121.880, 124.360],
    ["M9", 121.880, 174.360],
    ["M9", 171.880, 24.360],
    ["M9", 171.880, 74.360],
    ["M9", 171.880, 124.360],
    ["M9", 171.880, 174.360],
    ["M9", 221.880, 24.360],
    ["M9", 221.880, 74.360],
    ["M9", 221.880, 124.360],
    ["M9", 221.880, 174.360],
    ["M9", 271.880, 24.360],
    ["M9", 271.880, 74.360],
    ["M9", 271.880, 124.360],
    ["M9", 271.880, 174.360],
]
