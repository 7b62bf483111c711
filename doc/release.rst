========================
RONDAVEL-MRG release 1.0
========================

Release 1.0 hands one RONDAVEL-MRG engine to chip integration. It is the
sorted-run merge and version resolver built with 12 runs, as one flat ASAP7
block at 1,176 ps (850 MHz) with six ``fakeram7_64x256`` key banks, three
``fakeram7_128x64`` value banks and staggered-clock scan.

**Release 1.0 is not signed off.** It is built from the best routed
database, that of run 11 (runs record Timing ECO on the routed layout, and
the release build), and the items that stay open are listed below with
their figures and causes.

The release build is run 11: a clean clone of commit bb420df built every
stage to detailed routing; the clone was then taken forward to commit
a24b996 and later to the commit that holds the views of that build, whose
changes touch no stage before routing (the timing ECO stage, the choice of
the routed database for the final stage, documents), and there ``make
signoff`` and ``make release`` (``signoff run --release``) ran. The release
commit is e3f12d8, the commit that holds those views. The release run
failed on the slack, electrical and clocks groups, the open items below. A build
of every stage from a clean clone of the release commit itself was not made
in this release, so that it gives the same database was not checked.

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
  after the views. The release bars allow no open item.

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

Figures of run 11 from ``signoff run`` and the project's checks on the
final database, unless a row names run 10.

.. list-table::
   :header-rows: 1
   :widths: 30 24 34 12

   * - Target
     - Limit
     - Run 11
     - Status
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
     - -22.4 ps on 31 endpoints
     - open
   * - hold at FF, func
     - 0 ps
     - -2.3 ps on 2 endpoints
     - open
   * - hold in shift
     - 0 ps
     - met at SS and FF
     - met
   * - hold in capture
     - 0 ps
     - -5.9 ps (2) at SS, -5.4 ps (9) at FF
     - open
   * - setup in shift and capture
     - 0 ps
     - met
     - met
   * - slew and capacitance
     - Liberty limits
     - 225 pins over 320 ps at SS, 168 at TT, 153 at FF
     - open
   * - clock insertion and skew, func
     - 350 ps and 80 ps
     - SS 374.0 ps and 84.9 ps, TT 298.5 ps and 73.8 ps, FF 260.5 ps and
       71.3 ps
     - open at SS
   * - capture skew between groups
     - 80 ps
     - 81.6 ps at SS, 70.9 ps at TT, 67.2 ps at FF
     - open at SS
   * - routing
     - no marker
     - 0 router markers
     - met
   * - LVS
     - ports traced
     - pass
     - met
   * - IR in shift, every scan flop toggling
     - 3% per rail
     - VDD 0.168%, VSS 0.156%
     - met
   * - SLVT share
     - 32% of instances
     - 5.50%
     - met
   * - scan chains
     - 32, eight a group, within 5%
     - 32 chains of 629 to 630 flops, shift simulation of the final
       netlist passes
     - met
   * - ``scan_en`` timing
     - 0 ps at every SE and gate pin
     - pass in shift and capture at SS and FF
     - met
   * - size
     - about 74,000 synthesized cells
     - 73,615 synthesized, 85,470 standard cells in the final layout, of
       which 4,331 hold cells
     - met

The README's table gives every figure with its run, including those that
the sign-off run of run 11 had not reported when this page was written.


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure, run 11
     - Cause
   * - setup at SS, func
     - -22.4 ps on 31 endpoints, enable paths into gate copies
     - a gate copy's clock arrives one cell ahead of its flops, so the
       enable has that much less time; the timing ECO that sized these
       paths to +10.5 ps could not be routed clean
   * - hold at FF, func, and in capture
     - -2.3 ps (2) in func, -5.9 ps (2) at SS and -5.4 ps (9) at FF in
       capture
     - repaired on global-route estimates, and extraction took the margin;
       the ECO's hold repair is out of the final database with it
   * - slew
     - 225 pins over 320 ps at SS
     - ``test_mode`` from its pin and the test-enable nets are held
       constant by case analysis in every mode, and ``repair_design``
       leaves a constant net alone
   * - clock insertion and skew at SS
     - 374.0 ps and 84.9 ps; capture groups 81.6 ps apart
     - the latest sinks are run-queue entries on the leaves with the
       slowest pin slew; the ECO that sized those leaf drivers is out of
       the final database
   * - hold cells outside the SRAM inputs
     - 3.10% of instances in the final layout, against 2%
     - flop-to-flop moves (the ring's configuration shift register, the
       run queues' entry-to-entry shifts) whose flops hang on different
       leaves

The known weaknesses that stay after these items are closed (tie-rich rate,
DRC window sample, typical-only SRAM views and two surviving mutants) are
listed with their figures in RONDAVEL-MRG integration notes, section Known
weaknesses.
