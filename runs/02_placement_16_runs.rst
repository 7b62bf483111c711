Placement at 16 runs
====================

The first pass of the flow through detailed placement (``make place`` with
``RUNS=16``) ran on the RTL of commit 9384f3a, with the flow as first written and the func
SDC with the fix below. It tested the floorplan, grid and placement stages at full size and
gave the first placed timing. Timing is with ideal clocks, the slow corner for
setup and the fast corner for hold, with the 5% derates and 35 ps of setup
uncertainty.

Global placement first stopped at ``check_setup`` because the func SDC left the
ring reset synchronizer's first stage unconstrained::

    u_ring.u_ring_reset_sync.u_stage1/D  (unconstrained endpoint)

``rst_ring_n`` had a ``set_max_delay`` but no arrival, so the bound had nothing to
start from. We gave it a zero input delay against ``clk_ring`` in the SDC, with the
bound kept.

An earlier version of the placement stage stopped in detailed placement with
DPL-0033. The run recorded here placed legally (``check_placement`` clean).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
   * - Global placement
     - -82
     - -2,069
     - not read
   * - Detailed placement, after repair at SS
     - -1.1
     - -1.1
     - -14.9 (TNS -24,572, not yet repaired)

The one failing setup path is the merge loop itself, from a copy of the
head-select register back to another copy through the compare, the order bit and
the winner::

    u_merge_array.pick_head1_q[54]/CLK -> pick_head1_q[58]/D   arrival 1087.8 ps, required about 1087 ps

Hold misses at the fast corner are the SRAM write data and address flops, whose
only delay to the macro pin is one inverter against the macro's 50 ps hold time::

    u_key_store.g_bank[0].wdata_q[161] -> u_sram.u_cell/wd_in[161]   slack -14.9 ps

Placed instances were 97,216 (7,438 taps and end caps among them), 99.6% LVT,
0.2% SLVT. Utilization was 54% after placement from 53.1% at the floorplan.
The timing bar (WNS no worse than -59 ps) is met at 16 runs. The run count then
moved to 12 for size, and the same flow was rerun there.
