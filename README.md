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

The picture is the routed database of run 21 (the same layout as run 22's), the release 1.1 build
(`8_3_eco_vt.odb`, the Vt stage's result, which the final database reads),
drawn by `make layout-image` in that build: key banks in two rows of facing
pairs, value banks at the east end, logic in the band between; supply nets
hidden.

## Status

**Release 1.2 is open.** The RTL and constraints at this commit carry three
mends of release 1.1 ([record 23](runs/23_release_1_2_mends.rst), [release
page](doc/release.rst), section Mends after release 1.1): a tie costs 5
cycles across key rows and 6 within one row, as the specification's tie
schedule gives (6 and 7 before); the status field crosses into the ring as
one snapshot, so an update never writes a mixture of two states; and the
delivered shift constraints make every path from an earlier stagger group to
a later one a hold check against the 1 ns offset (the relation is in
`constraints/shift_groups.sdc`, which sign-off's own shift mode does not
read, because the block has no such path and sign-off fails an exception
that matches none). On this RTL the bench,
coverage and mutants pass under `signoff run --only
lock,design,bench,coverage,mutants` (workload 883, 870 with 12-cycle credits,
39 tie-rich; 100% lines, 98.1% branches, mutants 96.7% and 100%), and the
new ring status simulation and shift group check pass, each after failing
on release 1.1. The layout of this RTL has not been built to the end and
signed off. Its first layout run went as far as the timing ECO, with 0
routing violations after detailed routing and, after the ECO's repairs,
+14.4 ps of setup at SS, +5.0 ps of hold and no pin over the slew limit
(record 23); the clock buffer stage, the Vt stage, the views and sign-off
did not run. The committed views are release 1.1's, so `make signoff` at this
commit fails sign-off's rebuilt check until release 1.2's views replace
them. Sign-off's crossing check passes on this RTL's stitched placement
(13 of 13 items, the snapshot as qualified data). The documents describe
the mended design.

**Release 1.1 is commit d90b8f6.** Run 22 built it from a fresh clone of
that commit with an empty build folder: one `make -j4 signoff THREADS=12`
(every stage from synthesis to the final database, the GDS and the views,
then `signoff run --record` and the project's checks, 5 h 35 min) gave
**SIGNOFF PASS**, and every one of the project's own checks passed, the
clock report in every mode at SS, TT and FF among them ([record
22](runs/22_release_1_1_fresh_clone.rst), [release page](doc/release.rst)).
Run 22 repeats run 21 ([record 21](runs/21_release_1_1.rst)), which first
built this flow in a clone advanced three times while it ran: the final
DEF, netlist and views of both runs are byte for byte the same.

Release 1.1 keeps release 1.0's RTL, placement and scan groups and replaces
its clock tree with a designed one: an H-tree per group from the core
centre to 16 tap points, the nets between tree cells on M5 to M7 (the leaf
nets to the flops take the signal layers M2 to M4), leaves of at most 16
flops within 40 um, and balances on a global route after the tree, after
the hold repair and at the end of the routing stage's repair ([clock tree
notes](doc/clock_tree.rst), records [18](runs/18_designed_upper_tree.rst)
to [21](runs/21_release_1_1.rst)). `clk` in func now reaches its flops and
macros in 294.9 to 326.5 ps with 31.6 ps of skew at SS, against 286.5 to 373.1 ps and 86.7 ps in release
1.0, and the capture groups arrive 47.3 ps apart (89.6 ps). Setup, hold,
slew and capacitance pass in func, shift and capture at SS, TT and FF, as
do clock pin slew, DRC, LVS, IR and every other sign-off group.

One project target stays open, in [signoff/pending](signoff/pending) with
its figure, cause and attempts: hold cells outside the SRAM inputs
(2.96% in the final layout, 2.66% after the tree against 2%). Two weaknesses
are listed in the integration notes: the worst hold slack at FF is +3.0 ps
(capture), under the 4 to 6 ps that flat timing at the top may take, and
one clock tree buffer input reads 61.0 ps of slew at TT (sign-off's clock
pin check reads the register and macro pins, 37.8 ps at worst).

Release 1.0 (commit a2438c7, run 15, [record
15](runs/15_release_clean_clone.rst)) stays rebuildable from its commit;
it missed the clock targets at SS.

**RTL freeze.** The RTL is frozen from commit 17f74ea on. The outline that
53% starting utilization gives is a die of **263.088 x 178.200 um, 46,882.28
um2** (core 254.448 x 169.56 um, 4.32 um margin). The only RTL changes since
are the tie and status mends of release 1.2 (commits 57f5a36 and 6f0aee6),
within the same outline.

Flat timing across a hierarchy does not apply: the block is one flat
partition with no hardened sub-blocks, so sign-off's own timing is the flat
timing.

Figures below are release 1.1's. They come from run 21 and equal run 22's,
the release build on the same final layout (see the status above), where
the row names it, and from an earlier run where it says so. The bench and
mutant figures of this commit's RTL are in the status above.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 groups passed; lock, frozen, antenna, levels, faults and record not applicable | `make signoff`, 21 | closed |
| Sustained workload | at least 850 records per 1,000 cycles | 868 (865 with 12-cycle credits, 33 tie-rich) | signoff bench, 21 | closed |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% lines, 98.0% branches; 96.7% and 95% | signoff coverage and mutants, 21 | closed |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass | signoff, 21 | closed |
| Setup at SS, func | 0 ps | +11.0 ps (release 1.0: +7.8 ps) | signoff slack, 21 | closed |
| Hold at SS and FF, func | 0 ps | +4.3 ps at FF, +10.9 ps at SS (release 1.0: +5.0 ps at FF) | signoff slack, 21 | closed |
| Shift hold, SS and FF | 0 ps | +23.7 ps at SS, +5.6 ps at FF | signoff slack, 21 | closed |
| Capture hold, SS and FF | 0 ps | +10.5 ps at SS, +3.0 ps at FF (release 1.0: +5.2 ps at FF) | signoff slack, 21 | closed |
| Shift and capture setup | 0 ps | +4,685 ps and +4,470 ps at SS | signoff slack, 21 | closed |
| Slew, capacitance | Liberty limits | 0 pins over in every mode and corner; worst slew 313.4 ps against 320 ps at SS (run 20's ECO had left 19 pins over, which the clock buffer stage's slew buffers took) | signoff electrical, 21 | closed |
| Clock pin slew at TT | 60 ps | 37.8 ps at worst in func and capture, 31.6 ps in shift (register and macro clock pins; one tree buffer input reads 61.0 ps, see the integration notes' weaknesses) | signoff clocks, 21 | closed |
| Clock insertion and skew, func | 350 ps, 80 ps at every corner | SS 294.9 to 326.5 ps, 31.6 ps; TT 229.8 to 257.0 ps, 27.2 ps; FF 195.4 to 221.6 ps, 26.2 ps (release 1.0, run 15: SS 286.5 to 373.1 ps, 86.7 ps) | `scripts/clock_report.tcl`, extracted, 21 | closed |
| Capture skew between groups | 80 ps | 47.3 ps SS, 40.6 ps TT, 38.8 ps FF (release 1.0: 89.6, 73.5, 68.2 ps) | `scripts/clock_report.tcl`, 21 | closed |
| Routing | no marker, no open or short | 0 markers after the clock buffer stage's routing | flow and signoff routing, 21 | closed |
| DRC and LVS | deck clean, ports traced | DRC and LVS pass | signoff drc, lvs, 21 | closed |
| IR at the workload's power | 2.4% | VDD 0.507%, VSS 0.472% | signoff ir, 21 | closed |
| IR at 1.25 times the workload | 3% per rail | VDD 0.904%, VSS 0.693% (release 1.0: 0.875%, 0.741%) | `scripts/ir_check.tcl`, 21 | closed |
| IR in shift, every scan flop toggling | 3% per rail | VDD 0.171%, VSS 0.154% | `scripts/ir_check.tcl`, 21 | closed |
| SLVT share | at most 32% of instances | 5.84% | `scripts/vt_share.py`, 21 | closed |
| Scan chains | 32, eight a group, within 5% | 32 chains of 629 to 630 flops; shift simulation of the final netlist (20,158 flop states, no mismatch) and the shift-capture-shift simulation pass | chain rules, 21 | closed |
| scan_en timing | 0 ps at every SE and gate pin, SS and FF | pass in shift and capture at SS and FF | `scripts/scan_en_check.tcl`, 21 | closed |
| Abstract against the block | 5 ps | within 5 ps at SS, TT and FF in every mode (45 of 45 figures) | `make abstract-check`, 21 | closed |
| Floorplan rules | 30 rules | 30 of 30 on `9_final.odb` | `scripts/check_floorplan.py`, 21 | closed |
| Hold cells | below 2% outside the SRAM inputs | 4,008 after the tree (4.70%), 2.66% outside the SRAM inputs; 4,311 (5.03%) and 2.96% in the final layout (release 1.0: 3.16%) | `scripts/hold_cells.py`, 21 | open |
| Size | about 74,000 synthesized cells (corrected plan) | 73,615 synthesized; 85,730 standard cells in the final layout beside taps and fill, 4,311 of them hold cells | signoff size, `scripts/vt_share.py`, `scripts/hold_cells.py`, 21 | closed |

The sheet planned about 50,000 instances. The specification's size section
derives the corrected plan of about 74,000 synthesized cells at 12 runs:
ASAP7 flops have only an inverted output, the run queues shift with a select
on every bit, and the output queue holds about 3,100 flops.

## Views

`make views` writes the GDS, the netlist with and without physical cells,
SPEF at SS, TT and FF, the abstract LEF with the M8 and M9 straps as supply
pins, a Liberty abstract for each mode at SS, TT and FF, the SDC of each mode
and the chain file into `build/rondavel_mrg/views/`. The LEF and the nine
Liberty files are committed in [views/](views) from run 21 (run 22 rebuilt them byte for byte), the release 1.1
build, and sign-off holds them equal to what the flow builds; the chain
file of that build, which the new tree's gate copies and stitching changed,
is committed beside them as a copy. IR maps per rail are in
[doc/images](doc/images) and [doc/power.rst](doc/power.rst).

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool, read
`signoff help`), OpenROAD with its Python, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want
runs to survive a fresh clone.

| Command | What it does |
|---|---|
| `make test` | the landing checks in `.ci/run`: lock, design, bench, coverage and mutants by `signoff`, the key-bank row check, the model's checks, the four-state simulation, the ring status simulation, the shift group check, the flow through placement and scan stitching with the floorplan and chain rules, the shift simulation, and `signoff run --early` on the stitched database |
| `make synth floorplan pdn gpl place scan tree cts grt route eco-repair eco final gds views` | the flow stage by stage, each saving its database in `build/rondavel_mrg/` |
| `make signoff` | rebuilds what is out of date, then runs the whole `signoff run` and the project's own checks (clock report per mode and corner, SLVT share, floorplan and chain rules, shift simulation of the final netlist, four-state, key-bank row check, ring status simulation, shift group check, IR in both workloads with maps, scan_en timing and the shift-capture-shift simulation, hold cells by class, the abstract check); every check runs, and the target fails if any one failed |
| `make release` | `signoff run --release` after the views, in its own folder |
| `make eco` | the timing ECO on the routed database, in the chain to the final database (`ECO=0` leaves it out), in three stages. `make eco-repair` (`flow/eco_timing.tcl`) extracts the layout, sizes the clock leaf buffers whose pin slew at TT or insertion at SS passes its target (gate copies are listed and left, unless `LEAF_SPLITS=1` splits their leaves), repairs slew with the test enables freed, setup by sizing, and hold in func, shift and capture at SS and FF, to `8_2_eco_placed.odb`; `flow/eco_route.tcl` then routes every signal net again from its global route, extracts and times the result (`8_2_eco.odb`, summary `reports/8_2_eco_timing.txt`). `flow/eco_clock_buffers.tcl` gives each clock pin over 59.5 ps at TT (sign-off allows 60 ps) a buffer at its far cluster or beside its driver, gives each net with input pins over the slew limit on the ECO's extraction a buffer at the median of those pins, repairs hold, routes every signal net again from its global route and extracts the result (`8_3_eco_clock.odb`, `reports/8_3_eco_clock.txt`). `flow/eco_vt.tcl` swaps logic cells on the paths under the setup margin to SLVT, the drivers of pins over the slew limit too, on that extraction; the swaps keep every outline and pin, so nothing is routed again (`8_3_eco_vt.odb`, `reports/8_3_eco_vt.txt`) |
| `make scan-sim` | flushes patterns through all 32 chains of the stitched netlist in Icarus |
| `make model` | the reference model's checks and a check that the committed bench cases equal a fresh generation |
| `make four-state` | the four-state reset simulation in Icarus |
| `make ring-status-sim` | the ring block alone in Icarus, over 500 ring phases with one status path delayed against the others; every status an update writes must be a state the core had |
| `make shift-group-check` | the delivered shift constraints on one scan link for each pair of stagger groups: hold must fail by the offset from an earlier group to a later one and pass the other way |
| `make hold-causes` | a diagnostic, not a check: the hold endpoints under the repair margin by kind of path (SRAM input, input port, same or different scan group) on the databases that the func and capture hold repairs read |

`make test` took 46 minutes on commit 725b4a3 from a clean clone as CI runs it (empty home, `CI=true`), beside a layout run on 15 cores: 13 passed, 0 failed. In run 22 at 12 threads (a fresh clone, `make -j4 signoff THREADS=12`), the flow took 4 h 31 min from synthesis to the GDS (the timing ECO 57 min, the clock buffer stage 54 min), the views 15 min and the sign-off run with the project's checks 49 min; 5 h 35 min in all.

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
