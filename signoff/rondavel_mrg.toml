include = ["signoff/rondavel_mrg.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/rondavel_mrg/1_synth.v"
odb = "build/rondavel_mrg/9_final.odb"
def = "build/rondavel_mrg/9_final.def"
gds = "build/rondavel_mrg/9_final.gds"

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

# Scan ports in functional mode
# scan_en at 0 deselects every scan input, so no path from scan_in is checked in func. The pins
# still get a clock and half a core period, as any pin held by the chip outside test would.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.588]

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

# Unused record bits
# The record format ignores these input bits and sends these output bits as zero.
[[allow]]
what = "unread_input"
names = [
    "rd_data[262]", "rd_data[263]", "rd_data[392]", "rd_data[393]", "rd_data[394]", "rd_data[395]", "rd_data[396]", "rd_data[397]",
    "rd_data[398]", "rd_data[399]", "rd_data[400]", "rd_data[401]", "rd_data[402]", "rd_data[403]", "rd_data[404]", "rd_data[405]",
    "rd_data[406]", "rd_data[407]", "rd_data[408]", "rd_data[409]", "rd_data[410]", "rd_data[411]", "rd_data[412]", "rd_data[413]",
    "rd_data[414]", "rd_data[415]", "rd_data[416]", "rd_data[417]", "rd_data[418]", "rd_data[419]", "rd_data[420]", "rd_data[421]",
    "rd_data[422]", "rd_data[423]", "rd_data[424]", "rd_data[425]", "rd_data[426]", "rd_data[427]", "rd_data[428]", "rd_data[429]",
    "rd_data[430]", "rd_data[431]", "rd_data[432]", "rd_data[433]", "rd_data[434]", "rd_data[435]", "rd_data[436]", "rd_data[437]",
    "rd_data[438]", "rd_data[439]", "rd_data[440]", "rd_data[441]", "rd_data[442]", "rd_data[443]", "rd_data[444]", "rd_data[445]",
    "rd_data[446]", "rd_data[447]", "rd_data[448]", "rd_data[449]", "rd_data[450]", "rd_data[451]", "rd_data[452]", "rd_data[453]",
    "rd_data[454]", "rd_data[455]", "rd_data[456]", "rd_data[457]", "rd_data[458]", "rd_data[459]", "rd_data[460]", "rd_data[461]",
    "rd_data[462]", "rd_data[463]", "rd_data[464]", "rd_data[465]", "rd_data[466]", "rd_data[467]", "rd_data[468]", "rd_data[469]",
    "rd_data[470]", "rd_data[471]", "rd_data[472]", "rd_data[473]", "rd_data[474]", "rd_data[475]", "rd_data[476]", "rd_data[477]",
    "rd_data[478]", "rd_data[479]", "rd_data[480]", "rd_data[481]", "rd_data[482]", "rd_data[483]", "rd_data[484]", "rd_data[485]",
    "rd_data[486]", "rd_data[487]", "rd_data[488]", "rd_data[489]", "rd_data[490]", "rd_data[491]", "rd_data[492]", "rd_data[493]",
    "rd_data[494]", "rd_data[495]", "rd_data[496]", "rd_data[497]", "rd_data[498]", "rd_data[499]", "rd_data[500]", "rd_data[501]",
    "rd_data[502]", "rd_data[503]", "rd_data[504]", "rd_data[505]", "rd_data[506]", "rd_data[507]", "rd_data[508]", "rd_data[509]",
    "rd_data[510]", "rd_data[511]",
]
reason = "bits 263:262 and 511:392 of a beat carry no field and are ignored on input"

[[allow]]
what = "constant_output"
names = [
    "wr_data[262]", "wr_data[263]", "wr_data[392]", "wr_data[393]", "wr_data[394]", "wr_data[395]", "wr_data[396]", "wr_data[397]",
    "wr_data[398]", "wr_data[399]", "wr_data[400]", "wr_data[401]", "wr_data[402]", "wr_data[403]", "wr_data[404]", "wr_data[405]",
    "wr_data[406]", "wr_data[407]", "wr_data[408]", "wr_data[409]", "wr_data[410]", "wr_data[411]", "wr_data[412]", "wr_data[413]",
    "wr_data[414]", "wr_data[415]", "wr_data[416]", "wr_data[417]", "wr_data[418]", "wr_data[419]", "wr_data[420]", "wr_data[421]",
    "wr_data[422]", "wr_data[423]", "wr_data[424]", "wr_data[425]", "wr_data[426]", "wr_data[427]", "wr_data[428]", "wr_data[429]",
    "wr_data[430]", "wr_data[431]", "wr_data[432]", "wr_data[433]", "wr_data[434]", "wr_data[435]", "wr_data[436]", "wr_data[437]",
    "wr_data[438]", "wr_data[439]", "wr_data[440]", "wr_data[441]", "wr_data[442]", "wr_data[443]", "wr_data[444]", "wr_data[445]",
    "wr_data[446]", "wr_data[447]", "wr_data[448]", "wr_data[449]", "wr_data[450]", "wr_data[451]", "wr_data[452]", "wr_data[453]",
    "wr_data[454]", "wr_data[455]", "wr_data[456]", "wr_data[457]", "wr_data[458]", "wr_data[459]", "wr_data[460]", "wr_data[461]",
    "wr_data[462]", "wr_data[463]", "wr_data[464]", "wr_data[465]", "wr_data[466]", "wr_data[467]", "wr_data[468]", "wr_data[469]",
    "wr_data[470]", "wr_data[471]", "wr_data[472]", "wr_data[473]", "wr_data[474]", "wr_data[475]", "wr_data[476]", "wr_data[477]",
    "wr_data[478]", "wr_data[479]", "wr_data[480]", "wr_data[481]", "wr_data[482]", "wr_data[483]", "wr_data[484]", "wr_data[485]",
    "wr_data[486]", "wr_data[487]", "wr_data[488]", "wr_data[489]", "wr_data[490]", "wr_data[491]", "wr_data[492]", "wr_data[493]",
    "wr_data[494]", "wr_data[495]", "wr_data[496]", "wr_data[497]", "wr_data[498]", "wr_data[499]", "wr_data[500]", "wr_data[501]",
    "wr_data[502]", "wr_data[503]", "wr_data[504]", "wr_data[505]", "wr_data[506]", "wr_data[507]", "wr_data[508]", "wr_data[509]",
    "wr_data[510]", "wr_data[511]",
]
reason = "bits 263:262 and 511:392 of an output beat carry no field and are always zero"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and after placement each flop, gate and macro moves to its quadrant's clock mux and the chains are stitched by location, so the synthesized netlist has neither; they are compared in functional mode, where every group mux selects clk"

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
from = ["u_ring.sample_q"]
modes = ["func"]
reason = "the snapshot request toggles at every ring edge, and the core finds each change after two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_*"]
to = ["u_ring.control_q*"]
modes = ["func"]
reason = "the status snapshot loads only on a change of the synchronized toggle, 2.4 to 4.7 ns after a ring edge, and holds until after the next ring edge, where an update reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_stage2"]
modes = ["func"]
reason = "core-in-reset is a level that the ring samples through two flops, for the status until the first snapshot after both resets"

# Power and IR
[power]
mode = "func"

# SRAM access power at the workload's measured rates, from 2.5 mW (64x256) and 1.5 mW (128x64) at one
# access a cycle. The bench's workload run gives 0.2932 accesses a cycle on the mean key bank and 0.5791
# on each value bank (scripts/workload_activity.py); the derivation is in the power document.
[power.macro_mw]
fakeram7_64x256 = 0.733
fakeram7_128x64 = 0.869

# Hand-off views, committed and held equal to what the flow builds
[[rebuilt]]
committed = "views/rondavel_mrg.lef"
built = "build/rondavel_mrg/views/rondavel_mrg.lef"

[[rebuilt]]
committed = "views/rondavel_mrg_*.lib"
built = "build/rondavel_mrg/views/rondavel_mrg_*.lib"
