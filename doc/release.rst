========================
RONDAVEL-MRG release 1.2
========================

Release 1.2 is to hand one RONDAVEL-MRG engine to chip integration in place
of release 1.1. It is the sorted-run merge and version resolver built with
12 runs, as one flat ASAP7 block at 1,176 ps (850 MHz) with six
``fakeram7_64x256`` key banks, three ``fakeram7_128x64`` value banks and
staggered-clock scan, in the same outline. It mends three faults of release
1.1 in the RTL and the constraints (section Changes from release 1.1), and
its layout is built again from the mended RTL with release 1.1's flow,
mended in three steps (scan groups, views and a port buffer stage; runs
records Release 1.2 mends, Release 1.2 build and Release 1.2: rd_valid's
port buffer at its pin).

**Release 1.2 is commit 198599f** for its RTL, constraints, flow and
views; later commits change documents and records only. Its layout (runs
24 and 25) gave SIGNOFF PASS in ``make signoff``, and every one of the
project's own checks passed. **Release 1.2 is not signed off**: the
hold-cell share stays open in ``signoff/pending`` (section Open items),
and no clean checkout has built this layout in one ``make signoff``. The
views in ``views/`` are this layout's.

**Release 1.1 is commit d90b8f6**, built in run 22 (runs record
Release 1.1 from a fresh clone: one ``make -j4 signoff THREADS=12`` in a
fresh clone, SIGNOFF PASS and every project check passed, with the
hold-cell share open, 5 h 35 min). Its
views are those of that commit. Release 1.0 (commit a2438c7, run 15) stays
rebuildable from its commit; it met every sign-off check but missed the
clock targets at SS.


Changes from release 1.1
========================

* A tie is applied in the cycle its second key returns, so it costs 5
  cycles across key rows and 6 within one row, as RONDAVEL-MRG
  specification, section Tie resolver, gives (release 1.1: 6 and 7). The
  bench's sustained rates rise to 883 records per 1,000 cycles, 870 with
  12-cycle credits and 39 on tie-rich input (868, 865 and 33).
* The status field crosses into the ring as one snapshot of core in reset,
  busy and armed, so an update never writes a mixture of two states. In
  release 1.1 each bit had its own synchronizer, and a job end followed by
  the next start could show 000 or a late armed.
* The delivered shift constraints make every path from an earlier stagger
  group to a later one a hold check against the 1 ns offset: the delivered
  ``shift.sdc`` is ``constraints/shift.sdc`` followed by
  ``constraints/shift_groups.sdc``, which sets ``set_multicycle_path
  -setup 2`` from each earlier group's clock to each later one. The block
  has no path between groups, so its own sign-off reads ``shift.sdc``
  alone, and sign-off would fail an exception that matches no path. In
  release 1.1 such a path passed as a 1 ns setup.
* The layout is new: synthesis, placement, scan groups, gate copies, chains,
  tree and routing were all built again from the mended RTL, so the chain
  file, the clock latencies and the abstracts differ from release 1.1's.
* The flow has a port buffer stage after the Vt stage
  (``flow/eco_port_buffers.tcl``): every port whose only cell is a buffer
  more than 15 um from its pin gets that buffer next to the pin, so that
  the abstract's lumped pin load is the block's own wire. In this layout
  it moved one buffer, ``rd_valid``'s, from 65.6 um to 5.2 um.

No ECO or metal patch of release 1.1's database was made: release 1.2 is
a new run of the flow, and the port buffer stage is a stage of that flow,
which ``make`` runs from a clean clone, so no patch script stands in the
tree for it.


Design and outline
==================

=========================  =================================================
Item                       Value
=========================  =================================================
top module                 ``rondavel_mrg``, ``RUNS = 12``
die                        263.088 x 178.200 um = 46,882.28 um2
core                       254.448 x 169.56 um, 4.32 um from the die edge
outline                    fixed at RTL freeze, from commit 17f74ea on
pins                       input stream west, output stream east, clocks,
                           resets, test, scan and ring south
layers                     signals on M1 to M7, M8 and M9 power only
=========================  =================================================

The outline comes from 53% starting utilization in a 3:2 core that is wide
along the stream (RONDAVEL-MRG specification, section Floorplan).


Rebuilding
==========

The tools are those that the README lists: the ``signoff`` command,
OpenROAD, Yosys with ``read_slang``, Verilator, Icarus Verilog, Python 3 and
the ASAP7 platform in ``$FLOW_HOME``. From a clean clone:

* ``make signoff`` builds every stage from synthesis to the final database,
  the GDS and the views, then runs ``signoff run signoff/rondavel_mrg.toml
  --record`` and the project's own checks. It fails if any check fails.
* ``make release`` runs ``signoff run signoff/rondavel_mrg.toml --release``
  after the views. The release bars allow no open sign-off item.

Runs 24 and 25 built release 1.2's layout at 12 threads (``make -j4
signoff THREADS=12`` in a clean clone); run 24 was stopped once in the
timing ECO and went on from there in the same build folder, and run 25
added the port buffer stage in that folder. The stages from synthesis to
the Vt stage ran 6 h 19 min (19:51 to 23:42, with the 13 minutes of
record 23's scan-group stop, and 01:17 to 03:45), the port buffer stage 30
min (with 11 min more to run its extraction and check again), the views 13 min and ``signoff run --record`` with the project's
checks 70 min. Release 1.1's run 22, one command from a fresh clone, took
5 h 35 min in all. No fresh clone has rebuilt release 1.2's layout in one
command, and whether another thread count gives the same layout was not
checked for release 1.2; its placement came out the same at 8 and 12
threads (runs record Release 1.2 mends).

Every file below lands in ``build/rondavel_mrg/`` unless its path says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - File
     - Rebuilt by
   * - GDS
     - ``9_final.gds``, with the platform's layer map and cell layouts.
       The macros are abstracts in it
     - ``make gds``
   * - netlist without physical cells
     - ``views/rondavel_mrg.v``, without the cells that have supply pins only (fill, taps, decaps)
     - ``make views``
   * - netlist with physical cells
     - ``views/rondavel_mrg_physical.v``, every instance of the layout with its supply connections
     - ``make views``
   * - SPEF at SS, TT and FF
     - ``views/rondavel_mrg_SS.spef``, ``_TT``, ``_FF``
     - ``make views``
   * - abstract LEF
     - ``views/rondavel_mrg.lef``, pins on their edge and layer, the M8
       and M9 straps as supply pins; committed in ``views/``
     - ``make views``
   * - Liberty abstracts
     - ``views/rondavel_mrg_<mode>_<corner>.lib`` for func, shift and
       capture at SS, TT and FF, each written in a session of its own
       from the mode's SDC without ``set_driving_cell``; committed in
       ``views/``
     - ``make views``
   * - SDC per mode
     - ``views/func.sdc`` and ``capture.sdc``, copies of ``constraints/``
       as sign-off reads them; ``views/shift.sdc``, ``constraints/shift.sdc``
       as sign-off reads it, followed by ``constraints/shift_groups.sdc``, the
       relation between the stagger groups for the top
     - ``make views``
   * - chain definitions
     - ``views/scan_chains.txt``; committed in ``views/`` as a copy
     - ``make views``
   * - IR maps
     - ``ir/ir_func_VDD.csv``, ``ir_func_VSS.csv``, ``ir_shift_VDD.csv``
       and ``ir_shift_VSS.csv``, the voltage at every cell and macro supply
       pin, and the pictures in ``doc/images``
     - ``make ir-check``, part of ``make signoff``

Sign-off holds the committed LEF and Liberty files equal to what the flow
builds (its ``rebuilt`` check). ``make abstract-check`` times each port from
the Liberty abstract in a one-cell wrapper and from the block with its own
parasitics, and fails where they differ by more than 5 ps.

The mode SDCs read the ``signoff`` command's ``sdc.tcl`` for
``at_mean_arrival``, which counts each port budget from the mean clock
arrival at the registers. A top without that command takes the budgets from
RONDAVEL-MRG integration notes, section Port timing. The chain file format,
the clock latency that the abstracts carry and the bump lattice are given
there too.


Sign-off figures
================

Figures of run 25 from ``signoff run`` and the project's checks on the
final database, with release 1.1's (run 22) beside them.

.. list-table::
   :header-rows: 1
   :widths: 26 20 32 22

   * - Target
     - Limit
     - Run 25, release 1.2
     - Run 22, release 1.1
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (28 passed; lock, frozen, antenna, levels, faults and record not applicable)
     - SIGNOFF PASS
   * - sustained workload
     - 850 records per 1,000 cycles
     - 883, and 870 with 12-cycle credits; 39 tie-rich (signoff bench, pass)
     - 868, 865 and 33
   * - tie cost without contention
     - 5 cycles across key rows, 6 within one
     - 5 and 6 (bench run ``tie_latency``)
     - 6 and 7
   * - status crossing
     - no status that the core never had
     - 0 torn writes in 76,005 updates (``make ring-status-sim``)
     - 434 torn writes
   * - equivalence, RTL match, structure, crossings, gate simulation
     - pass
     - pass
     - pass
   * - setup at SS, func
     - 0 ps
     - +9.9 ps
     - +11.0 ps
   * - hold at SS and FF, func, shift and capture
     - 0 ps
     - +4.3 ps (func, FF), +5.8 ps (shift, FF), +2.7 ps (capture, FF); at SS +14.2, +23.5 and +8.8 ps
     - +4.3, +5.6 and +3.0 ps at FF; at SS +10.9, +23.7 and +10.5 ps
   * - setup in shift and capture
     - 0 ps
     - +4,710 and +4,365 ps at SS
     - +4,685 and +4,470 ps at SS
   * - slew and capacitance
     - Liberty limits
     - 0 pins over; worst slew 319.6 ps at SS
     - 0 pins over; worst slew 313.4 ps at SS
   * - clock pin slew at TT
     - 60 ps
     - 48.6 ps in func and capture, 31.5 ps in shift
     - 37.8 ps in func and capture, 31.6 ps in shift
   * - clock insertion and skew, ``clk`` in func
     - 350 ps and 80 ps
     - SS 346.6 ps and 37.6 ps, TT 273.6 ps and 33.1 ps, FF 236.1 ps and
       31.4 ps
     - SS 326.5 ps and 31.6 ps, TT 257.0 ps and 27.2 ps, FF 221.6 ps and
       26.2 ps
   * - capture skew between groups
     - 80 ps
     - 41.5 ps at SS, 39.4 ps at TT, 38.9 ps at FF
     - 47.3 ps at SS, 40.6 ps at TT, 38.8 ps at FF
   * - routing
     - no marker
     - 0 router markers, opens and shorts
     - 0 router markers
   * - DRC and LVS
     - deck clean, ports traced
     - pass
     - pass
   * - IR at 1.25 times the workload and in shift
     - 3% per rail
     - VDD 0.959%, VSS 0.851%; in shift VDD 0.172%, VSS 0.168%
     - VDD 0.904%, VSS 0.693%; in shift VDD 0.171%, VSS 0.154%
   * - SLVT share
     - 32% of instances
     - 7.05%
     - 5.84%
   * - scan chains
     - 32, eight a group, within 5%
     - 32 chains of 630 to 631 flops, both simulations pass; a new chain file, committed in ``views/scan_chains.txt``
     - 32 chains of 629 to 630 flops, both simulations pass
   * - ``scan_en`` timing
     - 0 ps at every SE and gate pin
     - pass in shift and capture at SS and FF
     - pass in shift and capture at SS and FF
   * - shift paths between groups
     - a hold check against the 1 ns offset
     - 12 pairs as expected on the delivered ``shift.sdc`` (``make shift-group-check``)
     - 6 of 12 pairs wrong
   * - abstract against the block
     - 5 ps
     - 45 of 45 figures within 5 ps
     - 45 of 45 figures within 5 ps
   * - size
     - about 74,000 synthesized cells
     - 74,231 synthesized, 87,704 standard cells in the final layout, of which 4,733 hold cells
     - 73,615 synthesized, 85,730 standard cells in the final layout, of which 4,311 hold cells


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure, run 25
     - Cause
   * - hold cells outside the SRAM inputs
     - 3.31% of instances in the final layout (4,733 hold cells, 2,903 outside the SRAM inputs) and 2.98% after the tree, against 2%; release 1.1 2.96%
     - 2,443 cells stand on functional data (run-queue entries 948, ``u_ingest`` 745, ``u_ring`` 448), which run 14 traced to flop-to-flop moves whose flops hang on different leaves; run 22 found 780 of the func endpoints before repair at ``rd_data`` inputs, whose minimum input delay is 0, and 700 of the capture endpoints across scan groups, whose capture clocks share no path (runs record Release 1.1 from a fresh clone)
   * - one-command build from a clean checkout
     - none for this layout
     - run 24 stopped once in the timing ECO and went on in its build folder, and run 25 added the port buffer stage in that folder (section Rebuilding)

The known weaknesses that stay (tie-rich rate, DRC window sample,
typical-only SRAM views, the surviving mutant and the hold margin left
for flat timing at the top) are listed with their figures in RONDAVEL-MRG
integration notes, section Known weaknesses.
