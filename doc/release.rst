========================
RONDAVEL-MRG release 1.0
========================

Release 1.0 hands one RONDAVEL-MRG engine to chip integration. It is the
sorted-run merge and version resolver built with 12 runs, as one flat ASAP7
block at 1,176 ps (850 MHz) with six ``fakeram7_64x256`` key banks, three
``fakeram7_128x64`` value banks and staggered-clock scan.

**Release 1.0 is commit a2438c7, and it is signed off**: built from a
clean clone of that commit, ``make signoff`` ran ``signoff run`` on its
final database with the verdict SIGNOFF PASS, and ``make release``
(``signoff run --release``) gave SIGNOFF PASS. Two of the project's own
targets stay open, clock insertion and skew at SS and the share of hold
cells; they are listed below with their figures and causes.

The release build is run 15 (runs record Release build from a clean
clone): a clean clone of commit a2438c7 with an empty build folder, in
which ``make signoff`` built every stage from synthesis through the timing
ECO's three stages to the final database, the GDS and the views, then ran
``signoff run --record`` and the project's checks, and ``make release``
ran beside those checks. Its final layout is byte for byte that of run 14,
which reached it from run 12's routed database through the ECO stages of
commits a3ffb6d and 0d1f8e8, and every figure below equals run 14's. The
sign-off record that run 15 wrote (``runs/signoff.csv``) is committed after
the release commit, with the run's record.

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

In run 15 at 8 threads (``make signoff THREADS=8`` in a clean clone of
a2438c7), the stages to the views took 4 h 7 min, and ``make -j3 signoff``
53 min beside ``make release``. That ``make signoff`` fails as a target on
the project's clock report at SS (the open item below), after every other
check has run.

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

Figures of run 15 from ``signoff run`` and the project's checks on the
final database.

.. list-table::
   :header-rows: 1
   :widths: 30 24 34 12

   * - Target
     - Limit
     - Run 15
     - Status
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (``make signoff`` and ``make release``)
     - met
   * - sustained workload
     - 850 records per 1,000 cycles
     - 868, and 865 with 12-cycle credits (signoff bench, pass)
     - met
   * - equivalence, RTL match, structure, crossings, gate simulation
     - pass
     - pass
     - met
   * - setup at SS, func
     - 0 ps
     - +7.8 ps
     - met
   * - hold at SS and FF, func, shift and capture
     - 0 ps
     - +5.0 ps (func, FF), +8.0 ps (shift, FF), +5.2 ps (capture, FF)
     - met
   * - setup in shift and capture
     - 0 ps
     - met, by more than 4 ns
     - met
   * - slew and capacitance
     - Liberty limits
     - 0 pins over; worst slew 319.7 ps at SS
     - met
   * - clock pin slew at TT
     - 60 ps
     - 59.3 ps in func and capture, 45.6 ps in shift
     - met
   * - clock insertion and skew, func
     - 350 ps and 80 ps
     - SS 373.1 ps and 86.7 ps, TT 297.3 ps and 73.4 ps, FF 259.5 ps and
       70.5 ps
     - open at SS
   * - capture skew between groups
     - 80 ps
     - 89.6 ps at SS, 73.5 ps at TT, 68.2 ps at FF
     - open at SS
   * - routing
     - no marker
     - 0 router markers
     - met
   * - DRC and LVS
     - deck clean, ports traced
     - pass
     - met
   * - IR at 1.25 times the workload and in shift
     - 3% per rail
     - VDD 0.875%, VSS 0.741%; in shift VDD 0.168%, VSS 0.156%
     - met
   * - SLVT share
     - 32% of instances
     - 5.62%
     - met
   * - scan chains
     - 32, eight a group, within 5%
     - 32 chains of 629 to 630 flops, shift simulation of the final
       netlist and the shift-capture-shift simulation pass
     - met
   * - ``scan_en`` timing
     - 0 ps at every SE and gate pin
     - pass in shift and capture at SS and FF
     - met
   * - abstract against the block
     - 5 ps
     - 45 of 45 figures within 5 ps
     - met
   * - size
     - about 74,000 synthesized cells
     - 73,615 synthesized, 85,556 standard cells in the final layout, of
       which 4,387 hold cells
     - met


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure, run 15
     - Cause
   * - clock insertion and skew at SS
     - 373.1 ps and 86.7 ps; capture groups 89.6 ps apart
     - the latest sinks are run-queue entries behind a branch net with its
       balancing buffer at the far end and on the slowest leaves, one of
       them behind a clock buffer of the last ECO
   * - hold cells outside the SRAM inputs
     - 3.16% of instances in the final layout, against 2%
     - flop-to-flop moves (the ring's configuration shift register, the
       run queues' entry-to-entry shifts) whose flops hang on different
       leaves

The known weaknesses that stay after these items are closed (tie-rich rate,
DRC window sample, typical-only SRAM views and two surviving mutants) are
listed with their figures in RONDAVEL-MRG integration notes, section Known
weaknesses.
