========================
RONDAVEL-MRG release 1.0
========================

Release 1.0 hands one RONDAVEL-MRG engine to chip integration. It is the
sorted-run merge and version resolver built with 12 runs, as one flat ASAP7
block at 1,176 ps (850 MHz) with six ``fakeram7_64x256`` key banks, three
``fakeram7_128x64`` value banks and staggered-clock scan. The release is
not signed off. The items that stay open are listed below with their figures
and causes, and the views come from the best routed database.

No release run (``make release``) has been recorded yet, so this page names
no release commit. The figures on this page are those of run 08 (runs record
Whole sign-off on the routed layout, flow of commit f8c6c4d) where not stated
otherwise. Run 10 (runs record Routed layout with the new tree, flow of
commit 528ee6e) closed shift hold, routing, scan_en timing and the abstract
check, and its figures are in the README.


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

All figures are those of run 08.

.. list-table::
   :header-rows: 1
   :widths: 30 24 34 12

   * - Target
     - Limit
     - Run 08
     - Status
   * - sustained workload
     - 850 records per 1,000 cycles
     - 868, and 865 with 12-cycle credits
     - met
   * - coverage, lines and branches
     - 90%
     - 100%, 98.0%
     - met
   * - mutants caught
     - 85% and 70%
     - 96.7% and 95%
     - met
   * - equivalence, RTL match, structure, crossings
     - pass
     - pass
     - met
   * - setup at SS, func
     - 0 ps
     - -63.1 ps
     - open
   * - hold at FF, func
     - 0 ps
     - -9.2 ps
     - open
   * - hold in shift and capture
     - 0 ps
     - -184.9 ps in shift, capture misses on 1,106 to 1,620 endpoints
     - open
   * - setup in shift and capture at SS
     - 0 ps
     - +2,663 ps and +4,446 ps
     - met
   * - slew and capacitance
     - Liberty limits
     - 124 pins over 320 ps at SS
     - open
   * - clock pin slew at TT
     - 60 ps
     - 107.5 ps
     - open
   * - clock insertion and skew
     - 350 ps and 80 ps
     - SS 451.1 ps and 86.7 ps, TT 354.4 ps and 69.3 ps, FF 305.5 ps and
       65.8 ps
     - open
   * - routing
     - no marker
     - one M4 spacing marker
     - open
   * - DRC and LVS
     - no error beyond a stock block's, ports traced
     - 0 markers beyond the stock rules on 98 of 486 windows, LVS pass
     - met
   * - IR at the workload's power
     - 2.4%
     - 0.51% at 22.78 mW
     - met
   * - IR at 1.25 times the workload
     - 3% per rail
     - VDD 0.71%, VSS 0.62%
     - met
   * - IR in shift, every scan flop toggling
     - 3% per rail
     - VDD 0.17%, VSS 0.14%
     - met
   * - SLVT share
     - 32% of instances
     - 4.39%
     - met
   * - scan chains
     - 32, eight a group, within 5%
     - 32 chains of 629 to 632 flops, shift and shift-capture-shift
       simulations pass
     - met
   * - ``scan_en`` timing
     - 0 ps at every SE and gate pin
     - setup +2,991 ps, hold -34.0 to -64.1 ps at a few SE pins
     - open
   * - four-state reset
     - no control output unknown
     - pass
     - met
   * - size
     - about 74,000 synthesized cells, about 80,000 placed before hold
       repair
     - 73,615 synthesized, 95,769 placed, of which 15,024 hold cells
     - met


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Figure, run 08
     - Cause
   * - setup at SS, func
     - -63.1 ps on 31 merge loop endpoints
     - setup was repaired on global-route estimates without a margin, and
       63 ps were lost to extraction
   * - hold at FF, func
     - -9.2 ps on 16 endpoints
     - hold was repaired on estimated parasitics, before extraction
   * - hold in shift
     - -184.9 ps at SS on one path into the ring's request synchronizer
     - the ring clock tree is outside the balancing, and the flow repairs
       hold in func mode only
   * - hold in capture
     - misses on 1,106 to 1,620 endpoints
     - the balancing pads each group at its mux's ``clk`` input, which the
       shift pins bypass, so the groups are clocked up to about 100 ps apart
   * - slew
     - 124 pins over 320 ps at SS (34 at TT, 54 at FF), worst 402 ps at the
       ring clock mux
     - repair ran on global-route estimates without a margin
   * - clock pin slew at TT
     - 107.5 ps at 39 of 20,170 pins
     - the tree was estimated on M5, then routed and not repaired after
       extraction
   * - routing
     - one M4 spacing marker between value bank 0's ``rdata[0]`` and value
       bank 1, which stand 0.00 um apart
     - the two value banks are stacked with no gap, so the floorplan needs
       a row between them
   * - clock insertion and skew
     - 451.1 ps and 86.7 ps at SS
     - the tree was balanced on placement estimates, and routing opened
       the skew at SS from 31.7 to 86.7 ps
   * - ``scan_en`` hold
     - -34.0 ps at SS and -26.5 ps at FF in shift, -64.1 ps in capture, at
       a few SE pins
     - the tester's minimum of 0 ps is taken against each group clock's
       source, not its mean arrival
   * - ring placement
     - all 479 ring-clock flops outside the west-south quadrant of scan
       group 0
     - the floorplan does not yet hold the ring flops in that quadrant
   * - Liberty for shift and capture
     - only func abstracts are written
     - the views stage reads the func SDC alone
   * - netlist with physical cells
     - not written
     - the final stage writes its netlist without fill and taps

The known weaknesses that stay after these items are closed (tie-rich rate,
DRC window sample, typical-only SRAM views and two surviving mutants) are
listed with their figures in RONDAVEL-MRG integration notes, section Known
weaknesses.
