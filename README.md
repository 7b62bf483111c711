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

The picture is the routed database of run 25, the release 1.2 build
(`8_3_eco_ports.odb`, the port buffer stage's result, which the final
database reads),
drawn by `make layout-image` in that build: key banks in two rows of facing
pairs, value banks at the east end, logic in the band between; supply nets
hidden.

## Status

**Release 1.2 is not signed off.** `make signoff` on 198599f gave
SIGNOFF PASS and every project check passed (run 25), but the hold-cell
share (3.31% in the final layout against 2%) stays open in
[signoff/pending](signoff/pending), and no clean checkout has built this
layout in one `make signoff`. Its design, flow and views are those of commit
198599f; later commits change documents and records only. The RTL and
constraints carry three mends of release 1.1 ([record
23](runs/23_release_1_2_mends.rst), [release page](doc/release.rst),
section Changes from release 1.1): a tie costs 5 cycles across key rows
and 6 within one row, as the specification's tie schedule gives; the status field crosses into the ring as one snapshot, so an
update never writes a mixture of two states; and the delivered shift
constraints make every path from an earlier stagger group to a later one a
hold check against the 1 ns offset (the relation is in
`constraints/shift_groups.sdc`, which `make views` appends to the
delivered `shift.sdc`; sign-off's own shift mode does not read it, because
the block has no such path and sign-off fails an exception that matches
none).

Run 24 built the layout of this RTL with `make -j4 signoff THREADS=12`,
begun in a clean clone and, after one stop in the timing ECO, continued in
the same build folder, from synthesis to the views ([record
24](runs/24_release_1_2_build.rst)). Run 25 then ran the flow's port
buffer stage (`flow/eco_port_buffers.tcl`) in that folder, which moves
every port buffer more than 15 um from its pin next to it on the routed
database and routes its nets again, and ran its extraction and check
steps a second time by hand after a script fix ([record
25](runs/25_port_buffer.rst)). The abstract check gave 45 of 45 figures
within 5 ps. The views in [views/](views) are this layout's. The
integration notes (section Known weaknesses) list the hold margin left
for flat timing at the top: +2.7 ps at FF (capture), under the 4 to 6 ps
that flat timing may take.

**Release 1.1 is commit d90b8f6**, the release before; it is not signed
off either. Run 22 built it from a fresh clone of that commit with an
empty build folder: one `make -j4 signoff THREADS=12` (5 h 35 min) gave
SIGNOFF PASS, and every one of the project's own checks passed, with its
hold-cell share (2.96%) open ([record
22](runs/22_release_1_1_fresh_clone.rst)). Its views are those of that
commit. Release 1.0 (commit a2438c7, run 15, [record
15](runs/15_release_clean_clone.rst)) stays rebuildable from its commit;
it missed the clock targets at SS.

Release 1.1 and the release 1.2 build have the designed clock tree of release 1.1: an H-tree per
group from the core centre to 16 tap points, the nets between tree cells
on M5 to M7, leaves of at most 16 flops within 40 um, and balances on a
global route after the tree, after the hold repair and at the end of the
routing stage's repair ([clock tree notes](doc/clock_tree.rst), records
[18](runs/18_designed_upper_tree.rst) to [21](runs/21_release_1_1.rst)).

**RTL freeze.** The RTL is frozen from commit 17f74ea on. The outline that
53% starting utilization gives is a die of **263.088 x 178.200 um, 46,882.28
um2** (core 254.448 x 169.56 um, 4.32 um margin). The only RTL changes since
are the tie and status mends of release 1.2 (commits 57f5a36 and 6f0aee6),
within the same outline.

Flat timing across a hierarchy does not apply: the block is one flat
partition with no hardened sub-blocks, so sign-off's own timing is the flat
timing.

Figures below are run 25's, the release 1.2 build at commit 198599f
(the flow, constraints and views of this commit; later commits change
documents and records), where the row names it, and from an earlier run
where it says so. Release 1.1's figures (run 22) are in the [release
page](doc/release.rst).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 groups passed; lock, frozen, antenna, levels, faults and record not applicable | `make signoff`, 25 | closed |
| Sustained workload | at least 850 records per 1,000 cycles | 883 (870 with 12-cycle credits, 39 tie-rich) | signoff bench, 25 | closed |
| Tie cost | 5 cycles across key rows, 6 within one | 5 and 6 (bench run `tie_latency`) | signoff bench, 25 | closed |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100% lines, 98.1% branches; 96.7% and 100% | signoff coverage and mutants, 25 | closed |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass (crossings 13 of 13, the status snapshot as qualified data) | signoff, 25 | closed |
| Status crossing | no status that the core never had | 0 torn writes in 76,005 updates | `make ring-status-sim`, 25 | closed |
| Shift paths between groups | a hold check against the 1 ns offset | 12 pairs as expected on the delivered `shift.sdc` (group 0 to 1: hold -939.8 ps) | `make shift-group-check`, 25 | closed |
| Setup at SS, func | 0 ps | +9.9 ps (release 1.1: +11.0 ps) | signoff slack, 25 | closed |
| Hold at SS and FF, func | 0 ps | +4.3 ps at FF, +14.2 ps at SS (`rd_valid`) | signoff slack, 25 | closed |
| Shift hold, SS and FF | 0 ps | +23.5 ps at SS, +5.8 ps at FF | signoff slack, 25 | closed |
| Capture hold, SS and FF | 0 ps | +8.8 ps at SS, +2.7 ps at FF (release 1.1: +3.0 ps at FF) | signoff slack, 25 | closed |
| Shift and capture setup | 0 ps | +4,710 ps and +4,365 ps at SS | signoff slack, 25 | closed |
| Slew, capacitance | Liberty limits | 0 pins over in every mode and corner; worst slew 319.6 ps against 320 ps at SS | signoff electrical, 25 | closed |
| Clock pin slew at TT | 60 ps | 48.6 ps at worst in func and capture, 31.5 ps in shift (register and macro clock pins; tree cell inputs 55.2 ps at worst in run 24, `scripts/clock_slew.tcl`, not run again since no clock cell or wire moved) | signoff clocks, 25 | closed |
| Clock insertion and skew, func | 350 ps, 80 ps at every corner | SS 308.9 to 346.6 ps, 37.6 ps; TT 240.5 to 273.6 ps, 33.1 ps; FF 204.7 to 236.1 ps, 31.4 ps (release 1.1: SS 294.9 to 326.5 ps, 31.6 ps) | `scripts/clock_report.tcl`, extracted, 25 | closed |
| Capture skew between groups | 80 ps | 41.5 ps SS, 39.4 ps TT, 38.9 ps FF (release 1.1: 47.3, 40.6, 38.8 ps) | `scripts/clock_report.tcl`, 25 | closed |
| Routing | no marker, no open or short | 0 markers, opens and shorts | flow and signoff routing, 25 | closed |
| DRC and LVS | deck clean, ports traced | DRC and LVS pass | signoff drc, lvs, 25 | closed |
| IR at the workload's power | 2.4% | VDD 0.643%, VSS 0.494% | signoff ir, 25 | closed |
| IR at 1.25 times the workload | 3% per rail | VDD 0.959%, VSS 0.851% (release 1.1: 0.904%, 0.693%) | `scripts/ir_check.tcl`, 25 | closed |
| IR in shift, every scan flop toggling | 3% per rail | VDD 0.172%, VSS 0.168% | `scripts/ir_check.tcl`, 25 | closed |
| SLVT share | at most 32% of instances | 7.05% | `scripts/vt_share.py`, 25 | closed |
| Scan chains | 32, eight a group, within 5% | 32 chains of 630 to 631 flops; shift simulation of the final netlist (20,162 flop states, no mismatch) and the shift-capture-shift simulation pass | chain rules, 25 | closed |
| scan_en timing | 0 ps at every SE and gate pin, SS and FF | pass in shift and capture at SS and FF | `scripts/scan_en_check.tcl`, 25 | closed |
| Abstract against the block | 5 ps | 45 of 45 figures within 5 ps; worst -2.77 ps at SS (`ring_si`, input hold in func), -1.72 ps at TT, -1.05 ps at FF | `make abstract-check`, 25 | closed |
| Floorplan rules | 30 rules | 30 of 30 on `9_final.odb` | `scripts/check_floorplan.py`, 25 | closed |
| Hold cells | below 2% outside the SRAM inputs | 4,310 after the tree (4.98%), 2.98% outside the SRAM inputs; 4,733 (5.40%) and 3.31% in the final layout (release 1.1: 2.96%) | `scripts/hold_cells.py`, 25 | open |
| Size | about 74,000 synthesized cells (corrected plan) | 74,231 synthesized; 87,704 standard cells in the final layout beside taps and fill, 4,733 of them hold cells | signoff size, `scripts/hold_cells.py`, 25 | closed |

The sheet planned about 50,000 instances. The specification's size section
derives the corrected plan of about 74,000 synthesized cells at 12 runs:
ASAP7 flops have only an inverted output, the run queues shift with a select
on every bit, and the output queue holds about 3,100 flops.

## Views

`make gds` writes the GDS; `make views` writes the netlist with and without physical cells,
SPEF at SS, TT and FF, the abstract LEF with the M8 and M9 straps as supply
pins, a Liberty abstract for each mode at SS, TT and FF, the SDC of each mode
(the delivered `shift.sdc` with the group relation of
`constraints/shift_groups.sdc` appended) and the chain file into
`build/rondavel_mrg/views/`. The LEF and the nine Liberty files are
committed in [views/](views) from run 25, the release 1.2 build, and
sign-off holds them equal to what the flow builds; the chain file of that
build is committed beside them as a copy. The abstract check holds every
port's figures in the Liberty files within 5 ps of the block. IR maps
per rail are in [doc/images](doc/images) and [doc/power.rst](doc/power.rst).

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
| `make eco` | the timing ECO on the routed database, in the chain to the final database (`ECO=0` leaves it out), in four stages. `make eco-repair` (`flow/eco_timing.tcl`) extracts the layout, sizes the clock leaf buffers whose pin slew at TT or insertion at SS passes its target (gate copies are listed and left, unless `LEAF_SPLITS=1` splits their leaves), repairs slew with the test enables freed, setup by sizing, and hold in func, shift and capture at SS and FF, to `8_2_eco_placed.odb`; `flow/eco_route.tcl` then routes every signal net again from its global route, extracts and times the result (`8_2_eco.odb`, summary `reports/8_2_eco_timing.txt`). `flow/eco_clock_buffers.tcl` gives each clock pin over 59.5 ps at TT (sign-off allows 60 ps) a buffer at its far cluster or beside its driver, gives each net with input pins over the slew limit on the ECO's extraction a buffer at the median of those pins, repairs hold, routes every signal net again from its global route and extracts the result (`8_3_eco_clock.odb`, `reports/8_3_eco_clock.txt`). `flow/eco_vt.tcl` swaps logic cells on the paths under the setup margin to SLVT, the drivers of pins over the slew limit too, on that extraction; the swaps keep every outline and pin, so nothing is routed again (`8_3_eco_vt.odb`, `reports/8_3_eco_vt.txt`). `flow/eco_port_buffers.tcl` moves the buffer of every port whose only cell is a buffer more than 15 um from its pin next to that pin, with every other cell locked, routes its nets and the nets over its new place again, extracts and times the result (`8_3_eco_ports.odb`, `reports/8_3_eco_ports.txt`) |
| `make scan-sim` | flushes patterns through all 32 chains of the stitched netlist in Icarus |
| `make model` | the reference model's checks and a check that the committed bench cases equal a fresh generation |
| `make four-state` | the four-state reset simulation in Icarus |
| `make ring-status-sim` | the ring block alone in Icarus, over 500 ring phases with one status path delayed against the others; every status an update writes must be a state the core had |
| `make shift-group-check` | the delivered shift constraints on one scan link for each pair of stagger groups: hold must fail by the offset from an earlier group to a later one and pass the other way |
| `make hold-causes` | a diagnostic, not a check: the hold endpoints under the repair margin by kind of path (SRAM input, input port, same or different scan group) on the databases that the func and capture hold repairs read |

`make test` took 40 minutes on commit f3c7475 from a clean clone as CI runs it (empty home, `CI=true`), on 15 cores with nothing else running: 13 passed, 0 failed. In run 22 at 12 threads (a fresh clone, `make -j4 signoff THREADS=12`), the flow took 4 h 31 min from synthesis to the GDS (the timing ECO 57 min, the clock buffer stage 54 min), the views 15 min and the sign-off run with the project's checks 49 min; 5 h 35 min in all. Run 24, on the mended RTL, ran 6 h 27 min from synthesis to the GDS (the timing ECO 92 min, the clock buffer stage 76 min), the views 19 min and the sign-off run with the project's checks 79 min.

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
