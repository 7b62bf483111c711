Placement at 12 runs
====================

After the run count moved to 12, the whole flow was run again from synthesis
(``make place``) at commit 3e23044. The first attempt stopped in the floorplan
stage's macro check::

    macro outside the core: u_key_store.g_bank\[0\].u_sram.u_cell
    ...
    Error: taps.tcl, 57 4 macro placement faults

The core top lies at 173.880 um and the north row was asked for at 127.080 um,
but ``place_macro`` rounds the macros' M4 pins up onto the 48 nm track grid, so
the row landed at 127.104 um and its top at 173.904 um, 24 nm outside the core.
At 16 runs the core height happened to fall on the grid. The macro script now
rounds the north row and the north value banks down onto the grid first.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Global placement
     - -58.9
     - -1,797
     - not read
   * - Detailed placement, after repair at SS
     - +6.7
     - 0
     - -14.9 (TNS -14,628, not yet repaired)

The worst setup path is again the merge loop, between two copies of the
head-select register (``u_merge_array.pick_head1_q[40]`` to ``pick_head1_q[7]``,
arrival 1,086 ps). The hold misses are the SRAM write data, as at 16 runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 254.45 x 169.56 um, 263.09 x 178.20 um (3:2)
   * - Utilization
     - 52.9% at the floorplan, 54% after placement
   * - Placed instances
     - 79,742, of which 6,306 taps and end caps, so 73,436 logic and macros
   * - Scan flops, clock gates
     - 20,158 SDFH, 108 ICG
   * - Vt share
     - 99.5% LVT, 0.3% RVT, 0.1% SLVT
   * - Cell area
     - 23,090 um2 with macros

The timing bar for placement (WNS no worse than -59 ps) is met with 66 ps to
spare, without SLVT on the merge loop. Hold is repaired with the clock tree.
``scripts/check_floorplan.py`` passed all 23 rules on ``4_gpl.odb`` and
``signoff run --early`` on it ended PARTIAL with only the listed scan-output
exception open.
