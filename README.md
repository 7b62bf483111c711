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

The picture is the routed database of run 11 (the detailed route that the
final database reads), drawn by `make layout-image` in the build of that run,
flow at commit a24b996: key banks in two rows of facing pairs, value banks at
the east end, logic in the band between; supply nets hidden.

## Status

The design is **not signed off**. Run 11 ([record 11](runs/11_timing_eco.rst))
rebuilt the whole flow from a clean clone (flow of commit bb420df to detailed
routing; the final stage, GDS and views at commit a24b996, which touches no
stage before routing) and ran `make signoff` and `make release` on it. The
new timing ECO stage reached +10.5 ps setup at SS and met hold in every
scene but one on extracted parasitics, but its incremental routing did not
converge, so the final database is the detailed route without it (`ECO=1`
takes it in). `make signoff` gave SIGNOFF OPEN (25 groups pass; slack, clocks and
electrical open). What stays open is listed in [signoff/pending](signoff/pending):
func setup at SS (-22.4 ps), hold in func and capture (-2.3 to -5.9 ps), slew
on nets held constant by case analysis (225 pins), clock pin slew at TT, clock
insertion and skew at SS, and the share of hold cells.

Run 12 ([record 12](runs/12_eco_leaf_splits.rst)) rebuilt the flow from a
clean clone (commit f1253ab, the same figures as run 11 to detailed routing)
and ran the timing ECO with every signal net routed again from its global
route. Without the leaf splits (commit f2ddd83) the ECO's result routed
clean and, on its own extraction, meets hold in every mode at SS and FF
(worst +1.0 ps, capture at FF), leaves 3 pins over the slew limit, and
misses setup at SS by 17.1 ps on 18 endpoints. The table below stays on run
11 until sign-off of run 12's final database is recorded.

**Release 1.0** is commit e3f12d8, which holds the views of run 11; it is
not signed off ([release page](doc/release.rst)). `make release` on that
build (`signoff run --release`) gave SIGNOFF FAIL on slack, electrical and clocks, the
items of [signoff/pending](signoff/pending); the release bars allow no open
item.

**RTL freeze.** The RTL is frozen from commit 17f74ea on. The outline that
53% starting utilization gives is a die of **263.088 x 178.200 um, 46,882.28
um2** (core 254.448 x 169.56 um, 4.32 um margin). No RTL change was made
since.

Flat timing across a hierarchy does not apply: the block is one flat
partition with no hardened sub-blocks, so sign-off's own timing is the flat
timing.

Figures below come from run 11 where the row names it, and from run 10
(layout of the flow at commit 528ee6e) where sign-off had not reported the
item of run 11 when this table was written.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Sustained workload | at least 850 records per 1,000 cycles | 868 (865 with 12-cycle credits, 33 tie-rich) | signoff bench, 11 | closed |
| Coverage, mutants | 90% lines and branches; 85% and 70% | pass in run 11; 100%, 98.0%; 96.7% and 95% in run 10 | signoff coverage and mutants, 11 | closed |
| Equivalence, RTL match, structure, crossings, gate simulation | pass | pass, with 2,033 gate copies | signoff, 11 | closed |
| Setup at SS, func | 0 ps | -22.4 ps, 31 enable paths into gate copies (run 10: -33.4 ps) | signoff slack, 11 | open |
| Hold at FF, func | 0 ps | -2.3 ps, 2 endpoints at SRAM write data | signoff slack, 11 | open |
| Shift hold, SS and FF | 0 ps | met | signoff slack, 11 | closed |
| Capture hold | 0 ps | -5.9 ps (2 endpoints) at SS, -5.4 ps (9) at FF | signoff slack, 11 | open |
| Shift and capture setup | 0 ps | met | signoff slack, 11 | closed |
| Slew, capacitance | Liberty limits | 225 pins over 320 ps at SS (run 10: 1,499), on nets held constant by case analysis | signoff electrical, 11 | open |
| Clock pin slew at TT | 60 ps | 72.0 ps at 10 of 20,170 pins in func, 69.1 ps at 1 pin in shift | signoff clocks, 11 | open |
| Clock insertion and skew, func | 350 ps, 80 ps at every corner | SS 374.0 ps, 84.9 ps; TT 298.5 ps, 73.8 ps; FF 260.5 ps, 71.3 ps | `scripts/clock_report.tcl`, extracted, 11 | open at SS |
| Capture skew between groups | 80 ps | 81.6 ps SS, 70.9 ps TT, 67.2 ps FF | `scripts/clock_report.tcl`, 11 | open at SS |
| Routing | no marker, no open or short | 0 markers after detailed routing | flow, 11 | closed |
| DRC and LVS | deck clean, ports traced | DRC and LVS pass | signoff drc, lvs, 11 | closed |
| IR at the workload's power | 2.4% | pass | signoff ir, 11 | closed |
| IR at 1.25 times the workload | 3% per rail | VDD 0.885%, VSS 0.742% | `scripts/ir_check.tcl`, 10 | closed |
| IR in shift, every scan flop toggling | 3% per rail | VDD 0.168%, VSS 0.156% | `scripts/ir_check.tcl`, 11 | closed |
| SLVT share | at most 32% of instances | 5.50% | `scripts/vt_share.py`, 11 | closed |
| Scan chains | 32, eight a group, within 5% | 32 chains of 629 to 630 flops; shift simulation of the final netlist and the shift-capture-shift simulation pass | chain rules, 11 | closed |
| scan_en timing | 0 ps at every SE and gate pin, SS and FF | pass in shift and capture at SS and FF | `scripts/scan_en_check.tcl`, 11 | closed |
| Abstract against the block | 5 ps | within 5 ps at SS, TT and FF in every mode | `make abstract-check`, 10 | closed |
| Floorplan rules | 30 rules | 30 of 30 on `9_final.odb` | `scripts/check_floorplan.py`, 11 | closed |
| Hold cells | below 2% outside the SRAM inputs | 3,955 after the tree (4.66%), 2.73% outside the SRAM inputs; 4,331 (5.07%) and 3.10% in the final layout | `scripts/hold_cells.py`, 11 | open |
| Size | about 74,000 synthesized cells (corrected plan) | 73,615 synthesized; 85,470 standard cells in the final layout beside taps and fill, 4,331 of them hold cells | signoff size, `scripts/hold_cells.py`, 11 | closed |

The sheet planned about 50,000 instances. The specification's size section
derives the corrected plan of about 74,000 synthesized cells at 12 runs:
ASAP7 flops have only an inverted output, the run queues shift with a select
on every bit, and the output queue holds about 3,100 flops.

## Views

`make views` writes the GDS, the netlist with and without physical cells,
SPEF at SS, TT and FF, the abstract LEF with the M8 and M9 straps as supply
pins, a Liberty abstract for each mode at SS, TT and FF, the SDC of each mode
and the chain file into `build/rondavel_mrg/views/`. The LEF and the nine
Liberty files are committed in [views/](views) from run 10, and sign-off
holds them equal to what the flow builds. IR maps per rail are in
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
| `make eco` | the timing ECO on the routed database, in the chain to the final database (`ECO=0` leaves it out): `make eco-repair` (`flow/eco_timing.tcl`) extracts the layout, sizes the clock leaf buffers whose pin slew at TT or insertion at SS passes its target (gate copies are listed and left, unless `LEAF_SPLITS=1` splits their leaves), repairs slew with the test enables freed, setup by sizing, and hold in func, shift and capture at SS and FF, to `8_2_eco_placed.odb`; `flow/eco_route.tcl` then routes every signal net again from its global route, extracts and times the result; its summary is `build/rondavel_mrg/reports/8_2_eco_timing.txt` |
| `make scan-sim` | flushes patterns through all 32 chains of the stitched netlist in Icarus |
| `make model` | the reference model's checks and a check that the committed bench cases equal a fresh generation |
| `make four-state` | the four-state reset simulation in Icarus |

`make test` took about 24 minutes on 15 cores from a clean clone (commit 528ee6e, 11 passed, 0 failed). The whole flow to GDS takes about 2 hours at 8 threads, the views about 35 minutes, and the sign-off run about 45 more.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking bench and the project's models of the two SRAM macros |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | the Yosys and OpenROAD stages and the OpenDB scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |
