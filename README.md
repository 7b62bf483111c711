# RONDAVEL-MRG

RONDAVEL-MRG merges up to twelve sorted runs of key-value records into one sorted
stream and keeps only the versions that some snapshot or the latest reader can
still see. It takes one 512-bit record a cycle from the read DMA and sends the
survivors to the write DMA, at 850 MHz (1,176 ps) in ASAP7, as one flat block with
nine SRAM macros and staggered-clock scan. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and what the chip must provide around the
block in [doc/integration.rst](doc/integration.rst).

![Routed layout at 12 runs](doc/images/routed_12_runs.png)

The picture is the routed database of run 14 (the result of the timing
ECO's last stage, which the final database reads), drawn by `make
layout-image` in the build of that run, flow at commit 0d1f8e8; run 15, the
release build, made the same final layout byte for byte: key banks in
two rows of facing pairs, value banks at the east end, logic in the band
between; supply nets hidden.

## Status

**Release 1.0 is commit a2438c7.** Run 15 built it from a clean clone of
that commit with an empty build folder: `make signoff` (every stage from
synthesis to the final database, the GDS and the views, then `signoff run
--record` and the project's checks) and `make release` (`signoff run
--release`) both gave **SIGNOFF PASS** ([record 15](runs/15_release_clean_clone.rst),
[release page](doc/release.rst)). Its final layout is byte for byte that of
run 14 ([record 14](runs/14_clock_buffer_target.rst)), which had reached it
from run 12's routed database through the ECO stages of commits a3ffb6d
and 0d1f8e8: clock buffers for the clock pins over 60 ps at TT, with only
the changed nets routed again, and Vt swaps on the routed extraction.
Setup, hold, slew and capacitance pass in func, shift and capture at SS,
TT and FF, as do clock pin slew, DRC, LVS, IR and every other sign-off
group.

Two project targets stay open, each in [signoff/pending](signoff/pending)
with its figure, cause and attempts: clock insertion and skew at SS
(373.1 ps and 86.7 ps against 350 ps and 80 ps; capture groups 89.6 ps
apart), and hold cells outside the SRAM inputs (3.16% against 2%). Both
need a new clock tree. Runs 16 and 17 tried two tree-stage changes, judged
at global route, and both made the tree worse
([record 16](runs/16_leaf_extent_route_padding.rst),
[record 17](runs/17_route_stage_padding.rst)). The `make signoff` target
therefore fails on the clock report at SS, while the sign-off verdict is
PASS.

**After release 1.0.** The flow on main builds a designed upper clock tree
in place of the tree builder's: one H-tree per group from the core centre
to 16 tap points, its nets between tree cells on M5 to M7 (the leaf nets to
the flops take the signal layers M2 to M4), leaves of at most 16 flops
within 40 um, and balances on a global route after the tree, after the hold
repair and at the end of the routing stage's repair
([clock tree notes](doc/clock_tree.rst), records
[18](runs/18_designed_upper_tree.rst), [19](runs/19_route_balance.rst) and
[20](runs/20_balance_after_hold.rst)). It has not yet been built through
sign-off, so no figure in the table below comes from it, and `make signoff`
on main builds a tree whose sign-off result is not yet known. Release 1.0
stays the release and rebuilds from commit a2438c7. Run 20 (flow of commit
503cb8c, from run 19's databases, not a clean clone) took it through
detailed routing (0 violations) and the timing ECO: on the ECO's extraction
`clk` in func reads 295.4 to 326.4 ps with 30.9 ps of skew at SS, and the
capture groups 48.7 ps apart, against release 1.0's 286.5 to 373.1 ps, 86.7
ps and 89.6 ps; no clock buffer was needed. The clock buffer stage's
routing stalled at 45 violations and the run was stopped there, before the
Vt stage, the final layout and sign-off.

**RTL freeze.** The RTL is frozen from commit 17f74ea on. The outline that
53% starting utilization gives is a die of **263.088 x 178.200 um, 46,882.28
um2** (core 254.448 x 169.56 um, 4.32 um margin). No RTL change was made
since.

Flat timing across a hierarchy does not apply: the block is one flat
partition with no hardened sub-blocks, so sign-off's own timing is the flat
timing.

Figures below come from run 15 (`make signoff` and `make release` in a
clean clone of the release commit a2438c7) where the row names it, and from
an earlier run where it says so. Run 15's figures equal run 14's, whose
final layout it rebuilt byte for byte.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 groups passed; lock, frozen, antenna, levels, faults and record not applicable | `make signoff`, 15 | closed |
| Sustained workload | at least 850 records per 1,000 cycles | 868 (865 with 12-cycle credits, 33 tie-rich) | signoff bench, 15 | closed |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% lines, 98.0% branches; 96.7% and 95% | signoff coverage and mutants, 15 | closed |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass, with 2,033 gate copies | signoff, 15 | closed |
| Setup at SS, func | 0 ps | +7.8 ps (run 12: -17.1 ps on 18 endpoints) | signoff slack, 15 | closed |
| Hold at SS and FF, func | 0 ps | +5.0 ps at FF, +21.0 ps at SS | signoff slack, 15 | closed |
| Shift hold, SS and FF | 0 ps | +26.1 ps at SS, +8.0 ps at FF | signoff slack, 15 | closed |
| Capture hold, SS and FF | 0 ps | +19.3 ps at SS, +5.2 ps at FF | signoff slack, 15 | closed |
| Shift and capture setup | 0 ps | +4,708 ps and +4,474 ps at SS | signoff slack, 15 | closed |
| Slew, capacitance | Liberty limits | 0 pins over in every mode and corner; worst slew 319.7 ps against 320 ps at SS (run 12: 3 pins over) | signoff electrical, 15 | closed |
| Clock pin slew at TT | 60 ps | 59.3 ps at worst in func and capture, 45.6 ps in shift (run 12: 70.0 ps, 9 pins over) | signoff clocks, 15 | closed |
| Clock insertion and skew, func | 350 ps, 80 ps at every corner | SS 286.5 to 373.1 ps, 86.7 ps; TT 224.0 to 297.3 ps, 73.4 ps; FF 189.0 to 259.5 ps, 70.5 ps (run 13: SS 382.2 ps, 95.8 ps; run 12: SS 372.0 ps, 85.6 ps) | `scripts/clock_report.tcl`, extracted, 15 | open at SS |
| Capture skew between groups | 80 ps | 89.6 ps SS, 73.5 ps TT, 68.2 ps FF (run 13: 98.8, 80.0, 71.4 ps; run 12: 88.5, 73.5, 68.2 ps) | `scripts/clock_report.tcl`, 15 | open at SS |
| Routing | no marker, no open or short | 0 markers after the ECO's routing | flow and signoff routing, 15 | closed |
| DRC and LVS | deck clean, ports traced | DRC and LVS pass | signoff drc, lvs, 15 | closed |
| IR at the workload's power | 2.4% | VDD 0.671%, VSS 0.673% | signoff ir, 15 | closed |
| IR at 1.25 times the workload | 3% per rail | VDD 0.875%, VSS 0.741% | `scripts/ir_check.tcl`, 15 | closed |
| IR in shift, every scan flop toggling | 3% per rail | VDD 0.168%, VSS 0.156% | `scripts/ir_check.tcl`, 15 | closed |
| SLVT share | at most 32% of instances | 5.62% | `scripts/vt_share.py`, 15 | closed |
| Scan chains | 32, eight a group, within 5% | 32 chains of 629 to 630 flops; shift simulation of the final netlist (20,158 flop states, no mismatch) and the shift-capture-shift simulation pass | chain rules, 15 | closed |
| scan_en timing | 0 ps at every SE and gate pin, SS and FF | pass in shift and capture at SS and FF | `scripts/scan_en_check.tcl`, 15 | closed |
| Abstract against the block | 5 ps | within 5 ps at SS, TT and FF in every mode (45 of 45 figures) | `make abstract-check`, 15 | closed |
| Floorplan rules | 30 rules | 30 of 30 on `9_final.odb` | `scripts/check_floorplan.py`, 15 | closed |
| Hold cells | below 2% outside the SRAM inputs | 3,955 after the tree (4.66%), 2.73% outside the SRAM inputs; 4,387 (5.13%) and 3.16% in the final layout | `scripts/hold_cells.py`, 15 | open |
| Size | about 74,000 synthesized cells (corrected plan) | 73,615 synthesized; 85,556 standard cells in the final layout beside taps and fill, 4,387 of them hold cells | signoff size, `scripts/vt_share.py`, `scripts/hold_cells.py`, 15 | closed |

The sheet planned about 50,000 instances. The specification's size section
derives the corrected plan of about 74,000 synthesized cells at 12 runs:
ASAP7 flops have only an inverted output, the run queues shift with a select
on every bit, and the output queue holds about 3,100 flops.

## Views

`make views` writes the GDS, the netlist with and without physical cells,
SPEF at SS, TT and FF, the abstract LEF with the M8 and M9 straps as supply
pins, a Liberty abstract for each mode at SS, TT and FF, the SDC of each mode
and the chain file into `build/rondavel_mrg/views/`. The LEF and the nine
Liberty files are committed in [views/](views) from run 14; run 15, the
release build, wrote the same ten files byte for byte, and sign-off holds
them equal to what the flow builds. IR maps per rail are in
[doc/images](doc/images) and [doc/power.rst](doc/power.rst).

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool, read
`signoff help`), OpenROAD with its Python, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want
runs to survive a fresh clone.

| Command | What it does |
|---|---|
| `make test` | the landing checks in `.ci/run`: lock, design, bench, coverage and mutants by `signoff`, the key-bank row check, the model's checks, the four-state simulation, the flow through placement and scan stitching with the floorplan and chain rules, the shift simulation, and `signoff run --early` on the stitched database |
| `make synth floorplan pdn gpl place scan tree cts grt route eco-repair eco final gds views` | the flow stage by stage, each saving its database in `build/rondavel_mrg/` |
| `make signoff` | rebuilds what is out of date, then runs the whole `signoff run` and the project's own checks (clock report per mode and corner, SLVT share, floorplan and chain rules, shift simulation of the final netlist, four-state, key-bank row check, IR in both workloads with maps, scan_en timing and the shift-capture-shift simulation, hold cells by class, the abstract check); every check runs, and the target fails if any one failed |
| `make release` | `signoff run --release` after the views, in its own folder |
| `make eco` | the timing ECO on the routed database, in the chain to the final database (`ECO=0` leaves it out), in three stages. `make eco-repair` (`flow/eco_timing.tcl`) extracts the layout, sizes the clock leaf buffers whose pin slew at TT or insertion at SS passes its target (gate copies are listed and left, unless `LEAF_SPLITS=1` splits their leaves), repairs slew with the test enables freed, setup by sizing, and hold in func, shift and capture at SS and FF, to `8_2_eco_placed.odb`; `flow/eco_route.tcl` then routes every signal net again from its global route, extracts and times the result (`8_2_eco.odb`, summary `reports/8_2_eco_timing.txt`). `flow/eco_clock_buffers.tcl` gives each clock pin over 59.5 ps at TT (sign-off allows 60 ps) a buffer at its far cluster or beside its driver, repairs hold, routes only the changed nets and extracts them (`8_3_eco_clock.odb`, `reports/8_3_eco_clock.txt`). `flow/eco_vt.tcl` swaps logic cells on the paths under the setup margin to SLVT, the drivers of pins over the slew limit too, on that extraction; the swaps keep every outline and pin, so nothing is routed again (`8_3_eco_vt.odb`, `reports/8_3_eco_vt.txt`) |
| `make scan-sim` | flushes patterns through all 32 chains of the stitched netlist in Icarus |
| `make model` | the reference model's checks and a check that the committed bench cases equal a fresh generation |
| `make four-state` | the four-state reset simulation in Icarus |

`make test` took 26 minutes from a clean clone of commit a2438c7 as CI runs it (empty home, `CI=true`), beside run 15's flow on 15 cores: 11 passed, 0 failed. In run 15 at 8 threads (a clean clone of a2438c7), the flow took 1 h 39 min from synthesis to detailed routing, the timing ECO's repair and routing of every net 61 min, the clock buffer stage 33 min, the Vt stage 13 min, the final stage and GDS 6 min, the views 36 min, and `make -j3 signoff` 53 min beside `make release` (52 min); about 5 h in all.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking bench and the project's models of the two SRAM macros |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | the Yosys and OpenROAD stages and the OpenDB scripts |
| `scripts/` | the project's own checks, and diagnostics such as `clock_nets.tcl` (clock net and leaf delays on any database) |
| `signoff/` | the sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |
