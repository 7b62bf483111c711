Scan groups and chains
======================

The scan stage (``make scan``: ``flow/scan_groups.py`` then ``flow/scan_stitch.py``)
was first run on the 12-run placed database. It splits the flops into four
quadrant groups, moves each group's flops, gates and macros onto its own clock
mux, and stitches 32 chains by location. Lines from ``reports/scan.txt``::

    scan groups        x cut 105.70 um, y cut 87.89 um west and 85.59 um east
    group 0 west-south    5040 scan flops (ring domain 479), 22 clock gates, 2 macros
    group 1 west-north    5040 scan flops, 33 clock gates, 2 macros
    group 2 east-south    5039 scan flops, 15 clock gates, 2 macros
    group 3 east-north    5039 scan flops, 37 clock gates, 3 macros
    SRAM-input flops   1794 in 75 units, 105 moved to their macro's group (42 units)
    chains             32, 8 a group, 20158 scan flops
    chain lengths      min 629, max 630, spread 0.16 %
    chain ends         none on a synchronizer, 12 plain flops left out

A clock gate and its flops move as one unit, so a gate with many flops (up to
473) can pull a group past its quadrant's edge. The ring flops count in group 0
because the ring clock mux selects ``clk_shift0``, but placement put them in the
east of the core (x 204 to 274 um), so the first chain of group 0 starts there.
The floorplan should hold the ring in the west-south quadrant. This is open.

Checks on the stitched database, each seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input that made it fail
   * - ``scripts/check_floorplan.py --chains``
     - 28 of 28 rules pass (32 chains, 8 a group, 0.2% spread)
     - the unstitched database
   * - ``scripts/scan_shift_sim.py`` (Icarus, staggered shift clocks)
     - 3,106 scan-out bits and all 20,158 flop states match
     - chain file with two flops swapped (2 mismatches), netlist with one
       scan input looped back (97 and 330 mismatches)
   * - ``scripts/shift_report.tcl`` at SS and FF
     - no path from one group's registers to another's, gated registers
       clocked (``shift_paths_excerpt.txt``)
     - an SRAM moved to the group 1 clock gave clk_shift0 to clk_shift1 paths

Stitching also gave the scan ports real paths, so the func SDC now gives
``scan_in`` a clock and ``scan_out`` an output delay under its false path, and
``signoff run --early`` on ``6_scan.odb`` ends PARTIAL with all five of its
checks passing.
