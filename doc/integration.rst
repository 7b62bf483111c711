===============================
RONDAVEL-MRG integration notes
===============================

The compaction offload chip carries four RONDAVEL-MRG engines beside the
host interface and the DRAM controllers. Each engine is the same flat ASAP7
block, 263.088 x 178.200 um, with its own read DMA channel on the west edge,
its own write DMA channel on the east edge and a place on the chip's control
ring. Clock, reset, test, scan and ring pins sit together near the middle of
the south edge, at a gap in the south macro row. Port behaviour is defined in
RONDAVEL-MRG interface, and the views in RONDAVEL-MRG release 1.2.

Figures below that follow the layout are those of run 25, the release 1.2
build (runs record Release 1.2: rd_valid's port buffer at its pin), whose
views are in ``views/``, unless a row names another run. Release 1.1's
views, at commit d90b8f6, predate the mends that RONDAVEL-MRG release 1.2,
section Changes from release 1.1, lists; the behaviour described here is
that of the mended RTL.


Clock insertion
===============

``clk`` reaches every flop and macro clock pin through a trunk from the pin,
four group muxes at the core centre and one designed tree per group: an
H-tree from the group's mux to 16 tap points over the whole core, since
each group's flops spread over most of it, cluster buffers below the taps,
and one gate copy or leaf buffer in front of every 16 flops or fewer
(RONDAVEL-MRG clock tree notes). Measured from each
clock pin on the final layout of run 25 with the views' SPEF of each
corner, without OCV derates (``scripts/clock_report.tcl``, ``make
clock-report-MODE-CORNER``):

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 24 12 12

   * - Mode
     - Corner
     - Clock
     - Insertion, min to max (ps)
     - Skew (ps)
     - Mean (ps)
   * - func
     - SS
     - ``clk``
     - 308.9 to 346.6
     - 37.6
     - 324.9
   * - func
     - TT
     - ``clk``
     - 240.5 to 273.6
     - 33.1
     - 254.3
   * - func
     - FF
     - ``clk``
     - 204.7 to 236.1
     - 31.4
     - 217.5
   * - shift and capture
     - SS
     - ``clk_shift0`` to ``clk_shift3``, each
     - 371.0 to 396.3, 355.9 to 389.8, 368.7 to 396.8, 364.5 to 397.4
     - 25.3, 33.9, 28.1, 32.9; 41.5 between groups
     - 382.9, 370.4, 379.4, 379.4
   * - shift and capture
     - TT
     - ``clk_shift0`` to ``clk_shift3``, each
     - 291.6 to 312.7, 273.3 to 304.3, 286.7 to 311.9, 281.8 to 308.7
     - 21.1, 31.0, 25.2, 27.0; 39.4 between groups
     - 300.7, 286.9, 295.9, 294.2
   * - shift and capture
     - FF
     - ``clk_shift0`` to ``clk_shift3``, each
     - 248.1 to 269.0, 230.1 to 260.0, 243.6 to 267.3, 237.9 to 262.0
     - 20.8, 30.0, 23.8, 24.1; 38.9 between groups
     - 257.5, 243.3, 252.1, 249.0

The specification's target is 350 ps of insertion and 80 ps of skew for
``clk``, and 80 ps between the capture groups; run 25 meets both at every
corner, with 3.4 ps to spare on the insertion at SS. In shift and capture the clock enters on ``clk_shift0`` to
``clk_shift3`` and passes the same group muxes, through trunks of the same
cells as ``clk``, so the two modes read the same arrivals, 47.0 to 50.9 ps
later than ``clk``'s at SS (earliest against earliest, latest against
latest).

Every Liberty abstract carries the block's tree in its
``min_clock_tree_path`` and ``max_clock_tree_path`` and in every arc
related to a clock, and ``make abstract-check`` holds them within 5 ps of
the block at SS, TT and FF in every mode.

The top balances its own ``clk`` to this latency. The port budgets below
count from the mean arrival at the block's registers, so the DMA registers
that talk to an engine must be clocked as late as the engine's own
registers, at each corner. A top that reads the abstracts gets the latency
from them. A top balanced to release 1.1's views must be balanced again to
release 1.2's, because the latency moves with every tree: the mean arrival
of ``clk`` at SS is 324.9 ps in release 1.2 (release 1.1: 312.4 ps).

``clk_ring`` has a tree of its own, which is not balanced to a target. The
run 25 abstracts give its clock tree path, rising, as 283.0 to 311.7 ps at
SS, 224.8 to 246.2 ps at TT and 194.5 to 212.3 ps at FF. The ring port
budgets below count from the mean of that tree in the same way.


Port timing
===========

Sign-off timed the block with the budgets below, at SS, TT and FF. Each
figure is the part of the clock period that the chip side may use at the
pin, counted from the mean arrival of the named clock at the block's
registers. The maximum applies to setup and the minimum to hold. Inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 4 fF. The abstracts are
written without that driving cell, so the top adds its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 18 18

   * - Mode
     - Ports
     - Clock
     - Input, min and max
     - Output, min and max
   * - func
     - read DMA: ``rd_valid``, ``rd_run``, ``rd_eor``, ``rd_data`` in,
       ``rd_ready``, ``rd_credit_valid``, ``rd_credit_run`` out
     - ``clk``
     - 0 and 530 ps
     - 0 and 530 ps
   * - func
     - write DMA: ``wr_ready`` in, ``wr_valid``, ``wr_eom``, ``wr_data``
       out
     - ``clk``
     - 0 and 590 ps
     - 0 and 590 ps
   * - func
     - ring: ``ring_si``, ``ring_shift``, ``ring_update`` in, ``ring_so``
       out
     - ``clk_ring``
     - 0 and 4,000 ps
     - 0 and 4,000 ps
   * - func
     - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 0 and 588 ps
     - not timed
   * - func
     - ``rst_n``, ``rst_ring_n``
     - none
     - at most 1,176 ps to the synchronizer, no hold
     -
   * - shift
     - ``scan_in[8g]`` to ``scan_in[8g+7]`` in, ``scan_out[8g]`` to
       ``scan_out[8g+7]`` out, for group g
     - ``clk_shiftg``
     - 0 and 5,000 ps
     - 0 and 5,000 ps
   * - shift
     - every read DMA, write DMA and ring port
     - ``clk_shift0``
     - 0 and 5,000 ps
     - 0 and 5,000 ps
   * - capture
     - every scan, read DMA, write DMA and ring port
     - ``clk_capture``
     - 0 and 5,000 ps
     - 0 and 5,000 ps

``test_mode`` and ``scan_en`` are held by case analysis in every mode, and
both resets are held high in shift and capture. The write DMA sits across
the die, which is why the output stream and its ready have the larger
budget. In func ``scan_out`` carries the last flop of each chain and must be
ignored.

Read and write DMA
------------------

``rst_n`` must also reset this engine's read and write DMA channels. After
the reset the read channel holds 5 credits for each of the 12 runs, spends
one on each beat of a run, end-of-run markers included, and must take a
returned credit in any cycle, since ``rd_credit_valid`` has no ready. The
engine keeps its sustained rate while the channel answers a credit with the
next beat of that run within 12 cycles (RONDAVEL-MRG specification, section
Throughput). The write channel may hold ``wr_ready`` low for any time.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - First access after release
   * - ``rst_n``
     - 4 ``clk`` cycles with ``clk`` running
     - ``rd_ready`` rises at the third rising ``clk`` edge at which
       ``rst_n`` is high, and a beat offered in the next cycle transfers at
       the fourth
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles with ``clk_ring`` running
     - the first shift or update at the fourth rising ``clk_ring`` edge
       after the rise, or the third when the rise is in step with
       ``clk_ring`` (driven from a flop on the rising ``clk_ring`` edge)

At power-up both resets are asserted, ``rst_n`` no later than
``rst_ring_n``, and ``rst_n`` must stay low until the ring reset has acted,
which is the third rising ``clk_ring`` edge after ``rst_ring_n`` falls. The order of release is then free. After power-up the
two resets are independent and may be used alone, in any order and in the
middle of traffic. A core reset drops any configuration that was captured
or being captured, and the update that carried it has cleared the load bit,
so the host must shift the whole word in again with load set before the
next update. The test controller holds both resets high in shift and
capture, because test mode bypasses their synchronizers.


Control ring
============

Each engine holds a 478-bit ring word. The host sends bit 0 first.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
3:0      status       bit 0 armed, bit 1 busy, bit 2 core in reset, bit 3
                      zero. Written by the engine at each update
4        load         set by the host in the word of each engine that must
                      capture at the next update
5        level        bottommost level flag
21:6     run_mask     runs of the job
477:22   snapshots    eight snapshots of 56-bit sequence and valid bit
=======  ===========  ====================================================

The four engines form one daisy chain:

=================================  ==========================================
Signal                             Connection
=================================  ==========================================
``ring_si``                        host to engine 0, then the ``ring_so`` of
                                   the engine before
``ring_so``                        to the next engine's ``ring_si``, and from
                                   the last engine back to the host
``ring_shift``, ``ring_update``    shared by all four, driven by the host
``clk_ring``, ``rst_ring_n``       shared by all four
=================================  ==========================================

The whole ring is 4 x 478 = 1,912 bits. The host shifts 1,912 bits, starting
with the word of the last engine in the chain, then pulses ``ring_update``
for one ring cycle. Only the engines whose load bit is set capture. The
update clears every load bit and writes every status field. To read the
status of a load, the host updates again at least three ring cycles later
and shifts the 1,912 bits out, which it can do while shifting in the next
configuration.


Scan
====

The block has 32 chains in four groups of eight, one group for each quadrant
of the core. Chain c belongs to group c / 8 and shifts on that group's pin.

=========  ===========================================  ===========  =========
Mode       Clocks                                       test_mode    scan_en
=========  ===========================================  ===========  =========
func       ``clk`` 1,176 ps, ``clk_ring`` 10 ns         0            0
shift      ``clk_shift0`` to ``clk_shift3``, 10 ns,     1            1
           rising at 0, 1, 2 and 3 ns
capture    one pulse on all four shift pins together    1            0
=========  ===========================================  ===========  =========

The test controller must meet these rules:

* The four shift pins run at 10 ns with their rising edges staggered 1 ns
  apart, ``clk_shift0`` first, to spread the shift current.
* The capture pulse comes on all four pins at the same edge. The block's
  capture figures count from the four pins together, so any skew between
  the pins at the block boundary adds to the spread between the groups,
  against the capture hold margins of the block's cross-group paths.
* ``scan_en`` changes only after the ``clk_shift3`` edge plus hold and is
  settled before the next ``clk_shift0`` edge. A capture pulse counts as
  both edges.
* ``test_mode`` is set before any clock starts and stays constant within a
  mode, at 1 for the whole test and at 0 in functional mode.
* ``scan_en`` is 0 in functional mode.

In test mode the SRAM chip enables are forced off, so the macros hold their
outputs and take no part in shift or capture. Run 24 stitched 20,162 scan
flops into chains of 630 to 631 flops, so a full load takes 631 shifts.

The chain definitions are a text file, ``scan_chains.txt``, written by
``flow/scan_stitch.py``. Each chain is a header line, one line for each
flop from ``scan_in`` to ``scan_out``, and ``end``::

    chain 0 group 0 scan_in scan_in[0] scan_out scan_out[0] length 631 output_parity 1
      0 0 u_ring.config_q[0]$_SDFF_PP0_
      1 1 u_ring.config_q[111]$_SDFF_PP0_
      ...
      630 0 u_key_store.g_bank[3].wdata_q[252]$_DFF_P_
    end

A flop line gives its position, its parity and the instance name of the
netlist, without escape characters. Every scan flop has only an inverted
output, so parity 1 marks a flop that holds the inverse of the bit shifted
in at ``scan_in``, and ``output_parity`` 1 marks a chain whose ``scan_out``
shows the inverse. The file begins with comment lines starting with ``#``
that repeat this format.


Power and IR
============

======================================  ==========  ==========================
Case                                    Power (mW)  Source, run 25
======================================  ==========  ==========================
func, sustained workload                38.615      sign-off power check, of
                                                    which macros 8.257
func, the project's own estimate        46.345      ``scripts/ir_check.tcl``,
                                                    analysed at 1.25 times
                                                    (57.932)
shift, every scan flop toggling         16.264      ``scripts/ir_check.tcl``
======================================  ==========  ==========================

The project's own func estimate reads higher than sign-off's, and the IR
figures at 1.25 times the workload were analysed at that higher power. The
SRAM share rests on the hand-off sheet's access power and is an estimate.

VDD and VSS bumps at 50 um pitch over the block feed its M9 mesh directly,
and M8 and M9 over the block carry its power grid only. The block's M9
straps stand in groups under the bump columns, so the chip must place each
engine where its bump lattices fall on these points, given from the block's
lower left die corner:

=====  ======================  ================  =====
Net    Reference bump (um)     Pitch in x and y  Bumps
=====  ======================  ================  =====
VDD    (131.544, 76.6)         50 um             20
VSS    (156.544, 101.6)        50 um             24
=====  ======================  ================  =====

Our analysis assumes a 16 um square pad over the four M9 straps of each
column. An 8 um pad was also analysed and stays within the budget
(RONDAVEL-MRG power and IR). The VSS row at y = 1.6 um and the VDD row at
y = 176.6 um lie half over the neighbouring block, so the chip's analysis
must count the current of both blocks in those bumps.

The block's static drop is measured from ideal sources at the bump
contacts. The drop ahead of the bumps belongs to the chip, and the two add
against the 3% per rail.

======================================  ========  ========
Case (run 25)                           VDD       VSS
======================================  ========  ========
func at 1.25 times the workload         0.959%    0.851%
                                        6.71 mV   5.96 mV
shift, every scan flop toggling         0.172%    0.168%
                                        1.20 mV   1.18 mV
======================================  ========  ========

Sign-off's own check gave 0.643% on VDD and 0.494% on VSS at the
workload's power in run 25, against its bar of 2.4%.


Hold margin at the top
======================

When the chip times flat, with the block's netlist and SPEF, hold inside
the block can read a few picoseconds worse than in the block alone (4 to 6
ps in the ASAP7 notes of ``signoff help closing``). The timing ECO repairs
hold with 5 ps of margin over its extraction. The top should time the block
with its hold uncertainty of 8 ps on ``clk`` and with the port minimum of 0
ps from the mean arrival. In run 25 every hold check passed at sign-off,
with a worst hold slack of +4.3 ps (func at FF), +2.7 ps (capture at FF,
``wr_ready`` into ``u_egress``) and +5.8 ps (shift at FF), so the block
gives the top under 3 ps of hold margin, under the 4 to 6 ps that flat timing may take (listed under Known
weaknesses).


Known weaknesses
================

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Weakness
     - Figure
     - Cause
   * - rate on tie-rich input
     - 39 records per 1,000 cycles (run 23 bench, ``ties``)
     - long keys on common 8-byte prefixes each need a resolver pass of 5
       or 6 cycles, one pair at a time
   * - DRC coverage
     - the deck runs on 98 of the 486 windows of 10 um (run 25's drc
       report)
     - sign-off samples the windows on a die of this size
   * - SRAM timing
     - 10% derate on the macro arcs
     - the platform gives typical views only, so every path through a
       macro is an estimate
   * - hold margin for flat timing
     - +2.7 ps (capture at FF, run 25)
     - the timing ECO repairs hold to 5 ps over its own extraction, and
       the clock buffer stage's routing took some of that back; flat timing
       at the top may read hold inside a block 4 to 6 ps worse (section
       Hold margin at the top)
   * - surviving mutant
     - 1 (96.7% and 100% caught, runs 23 and 24)
     - the first flop of the ring's core-in-reset synchronizer can be
       clocked on the falling ring edge unseen, because the ring uses that
       bit only until the first status snapshot after both resets
