# RONDAVEL-MRG

RONDAVEL-MRG merges up to twelve sorted runs of key-value records into one sorted
stream and keeps only the versions that some snapshot or the latest reader can
still see. It takes one 512-bit record a cycle from the read DMA and sends the
survivors to the write DMA, at 850 MHz (1,176 ps) in ASAP7, as one flat block with
nine SRAM macros and staggered-clock scan. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and what the chip must provide around the
block in [doc/integration.rst](doc/integration.rst).

![Placed layout at 12 runs](doc/images/placed_12_runs.png)

The picture is the placed database of commit 3e23044 (key banks in two rows of
facing pairs, value banks at the east ends, the clock, scan and ring pins at the
gap in the south row).

## Status

The design is **not signed off**. The RTL, bench, constraints, and the flow through
detailed placement with scan groups and 32 stitched chains are in place. The clock
tree, routing, GDS and the whole `signoff run` are still to come, so the checks that
need them stand open in [signoff/pending](signoff/pending). The RTL is not frozen yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained workload | at least 850 records per 1,000 cycles | 868 (865 with 12-cycle credits) | bench `workload`, signoff `--only bench`, 59ad9ba |
| Core clock at SS, placed, ideal clocks | WNS no worse than -59 ps (5% of the period) at placement | +6.7 ps, TNS 0 | [placement at 12 runs](runs/03_placement_12_runs.rst), 3e23044 |
| Hold at FF | clean in every mode | -14.9 ps before hold repair (open) | same |
| Size | about 50,000 instances planned | 73,624 synthesized, 73,436 placed without taps (open, see below) | [first synthesis](runs/01_first_synthesis.rst), 59ad9ba |
| SLVT share | at most 32% of instances | 0.1% placed | placement at 12 runs, 3e23044 |
| Utilization, outline | 53% start, 3:2 wide in x | 52.9%, 254.45 x 169.56 um core | same |
| Floorplan rules | macro rows, orientation, pin sides, layers | 23 of 23 rules pass on `4_gpl.odb` | `scripts/check_floorplan.py`, 3e23044 |
| Coverage | 90% of lines and branches | 100% and 98% | signoff `--only coverage`, 59ad9ba |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff `--only mutants`, 59ad9ba |
| Four-state reset | no control output unknown | pass | `make four-state` |
| Clock insertion and skew | 350 ps, 80 ps | not built yet (open) | |
| Scan chains | 32, eight a group, within 5% | 32 chains of 629 to 630 flops, 8 a group, shift simulation passes | [scan groups and chains](runs/04_scan_groups_and_chains.rst), 10d327c |
| Shift paths between groups | none | none between registers of two groups at SS and FF | [shift report](runs/shift_paths_excerpt.txt), 10d327c |
| Shift and capture hold, IR drop | clean, 3% per rail | not run yet (open) | |
| Constraints | `signoff run --early` | PARTIAL, all 5 checks pass on `6_scan.odb` | `signoff run --early`, 10d327c |

Size is the open point that the run count could not close. The first synthesis
gave 88,696 cells at 16 runs and 73,624 at 12, so the design is built with 12 runs,
the nearest to the planned 50,000 within the accepted 12 to 16. It still lies
about 47% above the estimate, because ASAP7 flops have only an inverted output,
the run queues shift with a select on every bit, and the eight-entry output queue
holds 3,100 flops. Function was not cut to move the count.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool, read
`signoff help`), OpenROAD with its Python, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Make `build/` a link to a folder outside the checkout if you want
runs to survive a fresh clone.

| Command | What it does |
|---|---|
| `make test` | the landing checks in `.ci/run`: lock, design, bench and mutants by `signoff`, the model's checks, the four-state simulation, the flow through placement and scan stitching with the floorplan and chain rules, the shift simulation, and `signoff run --early` on the stitched database |
| `make synth floorplan pdn gpl place scan` | the flow stage by stage, each saving its database in `build/rondavel_mrg/` |
| `make scan-sim` | flushes patterns through all 32 chains of the stitched netlist in Icarus |
| `make model` | the reference model's checks and a check that the committed bench cases equal a fresh generation |
| `make four-state` | the four-state reset simulation in Icarus |

`make test` took about 20 minutes on 15 cores from a clean clone.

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
