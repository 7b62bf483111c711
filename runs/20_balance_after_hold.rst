Clock balance with the hold cells in place
==========================================

Run 19 left trial K's tree 11.9 ps over the gate on the routing stage's
global route: three gate-copy leaves in the run queues were routed round
congestion once the repair and hold stages had placed about 4,000 hold
cells, which the tree step's route had not seen. This run finds where those
leaves are routed, and balances the tree again on routes that have the hold
cells in place.

Every trial here started from trial K's databases (run 19) and ran at 6
threads (trial P's later stages at 12), from uncommitted forms of the
flow that commit 503cb8c carries; the tree, the placement and the stages before the func hold repair are
trial K's. The tool lines and every figure below are in
``excerpts/20_balance_after_hold.txt``.

Where the leaves are routed
---------------------------

``scripts/clock_net_layers.py`` sums the global-route guides of every clock
net by layer. On trial K's routing-stage route, the nets between tree cells
(H-tree, tap, cluster and pad nets) lie on M5 and M6, with a little M4 at
their pins, as ``CLOCK_ROUTING_LAYERS=M5-M7`` asks. The 2,451 gate-copy
leaves do not: 14,421 um of their guides lie on M2, 20,362 um on M3, 12,114
um on M4 and 685 um on M5 and M6. The global router keeps the clock layer
range for the nets between tree cells only, and routes the nets that reach
the flops on the signal layers. The flow's notes, settings and the README
said that all clock nets are routed on M5 to M7, and now say where the
leaves lie. The placement estimate reads the leaves on M6 and M5 and so reads them fast,
which the balances on a global route already take up.

So the leaves share M2 to M4 with the signals, and a leaf along a row of
the run queues, where those layers are crowded, can be sent round congestion:
the detoured leaf of run 19 (``u_merge_array.g_run[2].g_entry[4].gclk_leaf4``,
six flops) holds 91.8 um of M5 guides on the routing stage's route against
3.4 um on the tree step's.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - Trial
     - Change
     - SS on the global route named (ps)
     - Result
   * - first form
     - two rounds of the tree step's balance at the start of the routing
       stage, before its repair
     - balance target 356.9 to 342.8 (5% late derate); after a new global
       route in the same session 345.3
     - the repair then stopped with EST-0104, also after the new global
       route; not taken
   * - N
     - the tree step's balance, two rounds, as a step of its own after the
       func hold repair (``7_6_route_balance``)
     - its own route: 304.5 to 329.5, 25.0, capture 28.2, flop clock pins
       65.5 at TT; routing stage: 299.3 to 334.0, 34.7, capture 42.4
     - the routing stage's new route detoured other leaves (latest
       ``g_run[11].g_entry[3]``); not taken
   * - O
     - N with the slew repair at 60 ps first and one round
     - own route: 302.7 to 328.4, 25.7, capture 26.5, flop pins 41.2 at
       TT; routing stage: 300.5 to 329.8, 29.3, capture 34.3
     - 1.8 ps over the gate in the routing stage
   * - P
     - O, and the slew repair and one round at the end of the routing
       stage's repair, on the route that detailed routing follows
     - routing stage: 293.2 to 322.9, 29.7, capture 34.9, flop pins 37.8
       at TT, setup +33.2
     - passes the gate on the flop pins (two tree pins, below); the flow on
       main

Round 2 of trial N removed 460 pads and put back 418 for 0.2 ps of target
(the first form's 443 and 275 for 2.2 ps), so the post-hold step and the
routing stage make one round each. Trial O's slew repair split the two
detoured leaves' gate copies (79.3 and 62.2 ps at SS) and made two
``BUFx12f`` cluster buffers ``BUFx16f`` (62.2 and 66.1 ps); in trial P's
routing stage it found one ``BUFx16f`` tap buffer over the limit
(``clktap_group2_8_0``, 62.0 ps), which it leaves as it is.

The routing stage's new global route again detours some leaves, other ones
than the route before: trial N's post-hold route had its latest sink at
329.5 ps and the routing stage's at 334.0 ps on another leaf, whose branch
the post-hold round had not touched. Balancing on the routing stage's own
route, after its repair, is what holds: the route that detailed routing
follows is the one balanced on.

Before and after, on the routing stage's global route at SS (TT for slew):

======================================  ==================  ==================
Figure                                  Trial K (run 19)    Trial P
======================================  ==================  ==================
insertion, flops and macro clock pins   295.1 to 339.9 ps   293.2 to 322.9 ps
skew                                    44.8 ps             29.7 ps
capture, between groups                 49.8 ps             34.9 ps
worst flop or macro clock pin slew, TT  64.8 ps (4 > 60)    37.8 ps
worst tree pin slew, TT                 \-                  60.0 ps (2 > 52)
setup WNS                               +42.3 ps            +33.2 ps
hold WNS (SS, FF)                       +13.9, +10.0 ps     +14.2, -2.0 ps
hold cells, outside the SRAM inputs     2.67% (7_cts)       2.82% (8_1_grt)
======================================  ==================  ==================

The gate for detailed routing (clock tree notes, section Judging a tree)
passes on the latest sink, the spread, the capture groups, setup and the
flop and macro clock pins. Two tree pins stay over 52 ps at TT: a cluster
buffer's input on ``clktap_group2_8_0``'s net (60.0 ps) and a pad's input
(52.1 ps). Run 19 read the slew condition on the flop and macro clock pins,
and this run does the same; the two tree pins are listed as a weakness.
Hold at FF reads -2.0 ps on the global route because no repair runs after
the routing stage's balance; the timing ECO repairs hold on the extracted
layout. The hold cells outside the SRAM inputs stay over the 2% target.

Trial P through detailed routing and the ECO
--------------------------------------------

Trial P then went on in the same build (``make final THREADS=12``, from its
``8_1_grt.odb``): detailed routing ended with 0 violations, and the timing
ECO (``8_2_eco``) ran as in release 1.0. On the ECO's extraction of the
routed input it found no clock pin over 52 ps of slew at TT (largest 39.6
ps) and none later than 340 ps at SS (largest 327.0 ps), so it sized and
split no clock driver. Its setup repair, hold repair in every mode and its
routing left 0 routing violations; after its own extraction func SS setup
read -6.4 ps on one endpoint and capture SS hold -6.0 ps on one, which the
clock buffer and Vt stages are there to take (release 1.0's ECO left -17.2
ps at the same point). The clock buffer stage found no clock pin over 59.5
ps at TT and added no clock buffer, repaired hold (every mode at or over
+5.0 ps at FF and +10.6 ps at SS, func SS setup -6.4 ps on two endpoints)
and added 25 cells. Its detailed routing of those changes did not
converge: it stood at 45 violations (26 shorts, 12 end-of-line keep-outs,
the rest spacing) for 126 iterations over its first pass and two rounds
that routed the 50 nets at the markers again; the markers lie in x = 66 to
194 um, y = 82 to 140 um, over the run queues. The run was stopped there by
hand, before the Vt stage, the final database and any sign-off run.

``scripts/clock_report.tcl`` on the ECO's result (``8_2_eco.odb``) with the
ECO's extraction (``8_2_eco.spef``, one RC corner, read for every corner):

.. list-table::
   :header-rows: 1

   * - clk in func
     - insertion (ps)
     - skew (ps)
     - release 1.0 (run 15)
   * - SS
     - 295.4 to 326.4
     - 30.9
     - 286.5 to 373.1, 86.7
   * - TT
     - 230.3 to 257.0
     - 26.7
     - 224.0 to 297.3, 73.4
   * - FF
     - 196.1 to 221.8
     - 25.7
     - 189.0 to 259.5, 70.5
   * - capture at SS, between groups
     - \-
     - 48.7
     - 89.6

Release 1.0's figures are sign-off's extraction of its final layout (run
15), so the columns are not the same measurement: this build has neither a
final layout nor sign-off's per-corner extraction yet. The clock pins of
flops and macros reach at most 38.6 ps of slew at TT; one tree pin, the
input of ``clkcluster_group2_8_0`` on the net of the ``BUFx16f`` tap buffer
that the slew repair leaves as it is, reads 61.0 ps.

What follows
------------

The tree meets the specification's 350 ps and 80 ps at SS on the ECO's
extraction, with 23.6 ps and 49.1 ps to spare. Still to do before release
1.1: the clock buffer stage's routing of its 25 cells (it stalled at 45
violations over the run queues, where runs 13 and 14 routed the same stage
clean; the ECO's own stage routes every signal net again from its global
route, which that stage does not), the Vt stage, the
final database, the views and ``make signoff`` from a clean clone of the
flow's commit, then sign-off's clock pin slew on the tree pin at 61.0 ps,
which a ``BUFx24`` step in the slew repair would take. The hold cells
outside the SRAM inputs read 2.82% on the routing stage's route, over the
2% target.

Not checked here: the trials' shift and capture hold before the ECO, and
every corner but SS (TT for slew) before it. Trials N and O were not taken
to detailed routing.
