========================
RONDAVEL-MRG release 1.1
========================

Release 1.1 hands one RONDAVEL-MRG engine to chip integration. It is the
sorted-run merge and version resolver built with 12 runs, as one flat ASAP7
block at 1,176 ps (850 MHz) with six ``fakeram7_64x256`` key banks, three
``fakeram7_128x64`` value banks and staggered-clock scan. It replaces
release 1.0 with the same RTL, placement and scan groups, and a designed
upper clock tree that meets the specification's clock insertion and skew
at SS, TT and FF.

**Release 1.1 is commit d90b8f6, and it is signed off**: in a fresh clone
of that commit with an empty build folder, one ``make -j4 signoff
THREADS=12`` built every stage from synthesis to the final database, the
GDS and the views, ran ``signoff run`` on the final database with the
verdict SIGNOFF PASS, and ran the project's own checks, every one of which
passed (run 22, runs record Release 1.1 from a fresh clone; 5 h 35 min).
One project target stays open, the share of hold cells; it is listed below
with its figure and cause.

Run 22 repeats run 21 (runs record Release 1.1 build: the designed tree
through sign-off), which first built this flow in a clean clone that was
advanced three times while it ran: the final DEF and netlist of both runs
are byte for byte the same, and so are the views. The figures below are
therefore both runs'. d90b8f6 has the flow, constraints and Liberty views
of 25c2619, which run 21 named as the release, and the designed tree's chain
file in ``views/scan_chains.txt``, which 25c2619 still lacked.

Release 1.0 (commit a2438c7, run 15) stays rebuildable from that commit:
run 15 built it with ``make signoff THREADS=8`` in a clean clone of that
commit. It met every sign-off check but missed the clock
targets at SS (373.1 ps and 86.7 ps, capture groups 89.6 ps apart).

Mends after release 1.1
=======================

The RTL and constraints after release 1.1 carry three mends, which release
1.2 will deliver once its layout is built and signed off (runs record
Release 1.2 mends):

* A tie is applied in the cycle its second key returns, so it costs 5
  cycles across key rows and 6 within one row, as RONDAVEL-MRG
  specification, section Tie resolver, gives. In release 1.1 it costs 6
  and 7.
* The status field crosses into the ring as one snapshot of core in reset,
  busy and armed, so an update never writes a mixture of two states. In
  release 1.1 each bit has its own synchronizer, and a job end followed by
  the next start can show 000 or a late armed.
* The delivered shift constraints make every path from an earlier stagger
  group to a later one a hold check against the 1 ns offset. In release
  1.1 such a path passes as a 1 ns setup.

Release 1.1's views and layout predate all three.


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

In run 22 at 12 threads (``make -j4 signoff THREADS=12`` in a fresh
clone), the stages to the GDS took 4 h 31 min, the views 15 min and
``signoff run --record`` with the project's checks 49 min: 5 h 35 min in
all. Whether another thread count gives the same layout was not checked;
the databases up to the tree step (``7_cts.odb``) came out byte for byte
those of runs 19 and 20, built at 4 to 6 threads.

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
     - ``views/func.sdc``, ``shift.sdc`` and ``capture.sdc``, copies of
       ``constraints/`` as signed off
     - ``make views``
   * - chain definitions
     - ``views/scan_chains.txt``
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

Figures of run 22 from ``signoff run`` and the project's checks on the
final database (run 21 gave the same on the same layout), with release
1.0's (run 15) beside them.

.. list-table::
   :header-rows: 1
   :widths: 26 20 32 22

   * - Target
     - Limit
     - Run 22, release 1.1
     - Run 15, release 1.0
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (``make signoff``: 28 passed; lock, frozen, antenna, levels, faults and record not applicable)
     - SIGNOFF PASS
   * - sustained workload
     - 850 records per 1,000 cycles
     - 868, and 865 with 12-cycle credits (signoff bench, pass)
     - the same (same RTL)
   * - equivalence, RTL match, structure, crossings, gate simulation
     - pass
     - pass
     - pass
   * - setup at SS, func
     - 0 ps
     - +11.0 ps
     - +7.8 ps
   * - hold at SS and FF, func, shift and capture
     - 0 ps
     - +4.3 ps (func, FF), +5.6 ps (shift, FF), +3.0 ps (capture, FF); at SS +10.9, +23.7 and +10.5 ps
     - +5.0 ps (func, FF), +8.0 ps (shift, FF), +5.2 ps (capture, FF)
   * - setup in shift and capture
     - 0 ps
     - met, by more than 4 ns
     - met, by more than 4 ns
   * - slew and capacitance
     - Liberty limits
     - 0 pins over; worst slew 313.4 ps at SS
     - 0 pins over; worst slew 319.7 ps at SS
   * - clock pin slew at TT
     - 60 ps
     - 37.8 ps in func and capture, 31.6 ps in shift
     - 59.3 ps in func and capture, 45.6 ps in shift
   * - clock insertion and skew, ``clk`` in func
     - 350 ps and 80 ps
     - SS 326.5 ps and 31.6 ps, TT 257.0 ps and 27.2 ps, FF 221.6 ps and
       26.2 ps
     - SS 373.1 ps and 86.7 ps (open), TT 297.3 ps and 73.4 ps, FF 259.5
       ps and 70.5 ps
   * - capture skew between groups
     - 80 ps
     - 47.3 ps at SS, 40.6 ps at TT, 38.8 ps at FF
     - 89.6 ps at SS (open), 73.5 ps at TT, 68.2 ps at FF
   * - routing
     - no marker
     - 0 router markers
     - 0 router markers
   * - DRC and LVS
     - deck clean, ports traced
     - pass
     - pass
   * - IR at 1.25 times the workload and in shift
     - 3% per rail
     - VDD 0.904%, VSS 0.693%; in shift VDD 0.171%, VSS 0.154% (second run, same build)
     - VDD 0.875%, VSS 0.741%; in shift VDD 0.168%, VSS 0.156%
   * - SLVT share
     - 32% of instances
     - 5.84%
     - 5.62%
   * - scan chains
     - 32, eight a group, within 5%
     - 32 chains of 629 to 630 flops, both simulations pass; the gate copies and the stitching were built again with the tree, so the chain file is new (19,995 of its 20,228 lines differ from release 1.0's) and is committed in ``views/scan_chains.txt``
     - 32 chains of 629 to 630 flops, both simulations pass
   * - ``scan_en`` timing
     - 0 ps at every SE and gate pin
     - pass in shift and capture at SS and FF
     - pass in shift and capture at SS and FF
   * - abstract against the block
     - 5 ps
     - 45 of 45 figures within 5 ps
     - 45 of 45 figures within 5 ps
   * - size
     - about 74,000 synthesized cells
     - 73,615 synthesized, 85,730 standard cells in the final layout, of which 4,311 hold cells
     - 73,615 synthesized, 85,556 standard cells in the final layout, of
       which 4,387 hold cells


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure, run 22
     - Cause
   * - hold cells outside the SRAM inputs
     - 2.96% of instances in the final layout (4,311 hold cells, 2,539 outside the SRAM inputs), against 2%; release 1.0 3.16%
     - 2,132 cells stand on functional data (run-queue entries 751, ``u_ingest`` 649, ``u_ring`` 385), which run 14 traced to flop-to-flop moves whose flops hang on different leaves; the tree's skew fell from 86.7 to 31.6 ps at SS, but the cells fell only from 3.16% to 2.96%; before the repairs, 803 of the func endpoints outside the SRAM inputs start at input ports (780 ``rd_data``, whose minimum input delay is 0), and 700 of the capture endpoints run across scan groups, whose capture clocks share no path (runs record Release 1.1 from a fresh clone)

The known weaknesses that stay (tie-rich rate, DRC window sample,
typical-only SRAM views, surviving mutants and the hold margin left
for flat timing at the top) are listed with their figures in RONDAVEL-MRG
integration notes, section Known weaknesses.
