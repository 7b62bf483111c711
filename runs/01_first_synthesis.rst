First synthesis and the run count
=================================

The first synthesis of the whole RTL (``make synth``, Yosys with ``flow/synth.tcl``,
flat, LVT at the SS corner) was made at the plan's 16 runs and again at 12, both
from commit 59ad9ba, to set the run count against the sheet's planned 50,000
instances.

.. list-table::
   :header-rows: 1

   * - RUNS
     - Cells
     - Cells without buffers
     - Flops
     - Cell area (macros included)
   * - 16
     - 88,696
     - 81,426
     - 23,876
     - 26,652 um2
   * - 12
     - 73,624
     - 67,365
     - 20,168
     - 21,056 um2

The count we compared is the synthesized cell count with buffers, macros
included, from ``1_synth.stat``. Placement then adds repair buffers and taps
(the 16-run placement below reached 97,216 instances, taps included).

Twelve runs come nearest to 50,000 and are within the sheet's accepted range, so
``RUNS`` now defaults to 12, with six key banks and three value banks. The
design still lies about 47% above the estimate at 12 runs. The reasons, read
from the cell report:

- every ASAP7 flop has only an inverted output (DFFHQNx1, and SDFHx1 after the
  swap), which costs an inverter wherever a flop feeds another flop or a macro
  input directly (8,639 INVx1 at 16 runs);
- the run queues are shift registers with a two-way select on every bit
  (about 11,000 at 16 runs);
- the eight-entry output queue holds about 3,100 flops, which the plan's tally
  counted as a two-entry skid buffer;
- ABC's delay mapping leaves about 7,300 buffers in the netlist (6,300 at 12 runs).

We did not pad or cut function to move the count. The bench's workload figure
at 12 runs is 868 records per 1,000 cycles (see the table in this folder), above
the 850 bar with a small margin.

Excerpt of ``1_synth.stat`` at 16 runs (at 12 runs: 20,168 flops, 7,805 INVx1,
5,794 BUFx2, 108 clock gates)::

    23876   DFFHQNx1_ASAP7_75t_L (with the synchronizer flops)
     8639   INVx1_ASAP7_75t_L
     6675   BUFx2_ASAP7_75t_L
      132   ICGx1_ASAP7_75t_SL
