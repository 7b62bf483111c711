==========
Clock tree
==========

The core clock enters at the ``clk`` pin in the south pin gap and reaches
about 20,000 flops and nine macros through four group muxes. This page gives
the tree as the flow builds it (``flow/cts.tcl``, ``make tree``), the cells
and layers it uses, and what it measures against the specification's
targets of 350 ps insertion and 80 ps skew at SS.

Latency budget
==============

The tree is built to the budget below, at SS with extracted parasitics. It
sums to 315 ps from the ``clk`` pin to the latest flop, which leaves 15 ps
for balancing and 20 ps under the specification's 350 ps. The skew budget
is 70 ps at SS, TT and FF, 10 ps under the specification's 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 22 8

   * - Stage
     - Cell and load
     - Fanout
     - Wire
     - ps
   * - Pin buffer
     - ``BUFx16f_ASAP7_75t_SL`` at the pin
     - 1
     - about 45 um, M4 to M7
     - 25
   * - Trunk
     - ``BUFx16f_ASAP7_75t_SL`` halfway to the core centre
     - 4 muxes
     - about 45 um
     - 30
   * - Group mux
     - ``AO22x2_ASAP7_75t_SL`` of ``mrg_clock_mux``
     - 1 root
     - 2 um
     - 30
   * - Group root
     - ``BUFx16f_ASAP7_75t_SL`` beside the mux
     - 2 to 4 branches
     - up to 110 um into the quadrant
     - 40
   * - Branch levels
     - two levels of ``BUFx12f_ASAP7_75t_SL``
     - 2 to 6
     - 30 to 50 um each
     - 60
   * - Leaf cluster
     - ``BUFx12f_ASAP7_75t_SL``
     - up to 16 gates or leaf buffers
     - within 40 um
     - 30
   * - Gate level
     - ``ICGx5_ASAP7_75t_SL`` gate copy, or a ``BUFx6f_ASAP7_75t_SL`` leaf buffer
     - up to 16 flops
     - within 24 um (half perimeter)
     - 55
   * - Leaf wire
     - flop clock pin
     -
     - a few um
     - 5
   * - Balancing
     - ``BUFx4f_ASAP7_75t_SL`` at early branches
     -
     -
     - up to 15

The gate level is where the earlier trees lost their time. A gate with a few
hundred flops spread along the run queues needed three or four levels below
it. Every gate is therefore copied, one copy for each compact cluster of at
most 16 flops, so that each copy drives its flops directly and every flop
is exactly one cell below the leaf cluster. The copies share the gate's
clock, enable and test enable nets. The leaf size also sets the clock pin
slew, about 40 ps at TT against the 60 ps limit.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Level
     - Cells and placement
     - Built by
   * - Trunks
     - ``BUFx16f_ASAP7_75t_SL`` at each clock pin (``clk``, the four shift
       pins and ``clk_ring``) and a second one halfway to the core centre
     - ``flow/cts.tcl``, before the tree
   * - Clock muxes
     - the four group muxes in a 2 x 2 block at the core centre, 4 um
       apart, and the ring mux beside group 0's mux
     - placed by script
   * - Group and ring trees
     - root ``BUFx16f_ASAP7_75t_SL`` beside the mux, branches
       ``BUFx12f`` and ``BUFx16f`` in SLVT, leaf clusters of up to 16 sinks
       within 40 um
     - ``clock_tree_synthesis -clk_nets`` on the mux outputs only
   * - Gate copies
     - ``ICGx5_ASAP7_75t_SL``, one for each cluster of at most 16 flops
       within 24 um, at the cluster's median
     - ``flow/clock_leaves.py``, before the chains are stitched
   * - Leaf buffers
     - ``BUFx6f_ASAP7_75t_SL`` in front of the ungated flops of a leaf
       cluster
     - ``flow/cts_balance.tcl``, after the tree
   * - Macro branches
     - ``BUFx6f_ASAP7_75t_SL`` at each macro clock pin, fed from the
       nearest leaf cluster net of its group
     - ``flow/cts_balance.tcl``, after the tree

Every tree buffer is SLVT. The tree holds a few thousand of about 100,000
instances, so it adds little to the SLVT share, which is held to 32%.

The shift pins get the same trunk cells on the same route as ``clk``. In
capture the four pins pulse together, so the groups then arrive as closely
as they do in functional mode. The ring mux takes ``clk_shift0`` in test
mode from the same trunk end as group 0's mux, and its tree is padded to
group 0's latency below the mux.

Clock nets are estimated on M5 (``set_wire_rc -clock -layer M5``) and routed
on M4 to M7 with the default rule. A rule of double width and spacing on the
27 trunk, mux and root nets was tried in run 09. Global routing then stalled
in its overflow passes (25 of 100 passes in 40 minutes, against 10 passes in
3 minutes without the rule on the same database), so the rule was dropped.

Balancing
---------

The tree builder is run on the mux outputs only (``-clk_nets``). It counts
the gate copies with the macros and clusters them by its macro settings,
which get the leaf cluster's size of 16 within 40 um. Its own delay buffers
are removed again if it inserts any, and ``flow/cts_balance.tcl`` balances
from measured arrivals:

1. Each tree root is moved next to its mux, so that the AO22 drives a short
   wire and the root buffer drives the wire into the quadrant.
2. Flops that the builder left directly on a tree net get a
   ``BUFx6f_ASAP7_75t_SL`` leaf buffer, so that every flop is one cell below
   the leaf cluster, behind a gate copy or a leaf buffer.
3. The macro branches are added (below).
4. With placement parasitics at SS, the script finds the latest sink of the
   whole tree (the target) and, for every tree node, the latest sink below
   it. Going down from the trunk, a node whose latest sink is early by more
   than 6 ps gets ``BUFx4f_ASAP7_75t_SL`` cells at its input, as many whole
   cells as fit into the gap. A group mux is never padded at its input,
   because its ``clk`` input is used in func mode alone and padding there
   would leave the groups apart in shift and capture. The ring tree is
   padded to group 0's latency below its mux.
5. The cells are placed, the parasitics estimated again and the step
   repeated with the measured cell delay, four rounds in all.

Earlier trees padded with chains of ``BUFx2_ASAP7_75t_SL``. Those tracked
the slow corner alone, and a tree with 31.7 ps of skew at SS had 62.6 ps at
FF. The padding cell is now a buffer of the kind the leaves use, so a padded
branch scales with the corner like the branch it matches.

Macro clock pins
----------------

Left on the group nets, the macros would get a tree of their own at the
level of the clock gates, about 200 ps ahead of the flops. The flow takes the
nine macro clock pins off the group nets before the tree and adds a
``BUFx6f_ASAP7_75t_SL`` at each pin afterwards, fed from the nearest net of
its group that drives gate copies. A macro then sits at the gate level with
a light load, so its clock arrives a little ahead of the flops. That eases
the SRAM inputs' 50 ps hold and gives the read path time, within the skew
budget.

Measured
========

``scripts/clock_report.tcl`` reports the latest rising arrival from each
clock pin at every flop and macro clock pin, without the OCV derates, on the
extracted layout. In func it measures ``clk`` and fails above 350 ps
insertion or 80 ps skew. In shift it measures each shift pin to its group,
and in capture all groups from the four pins together, where it fails when
the groups arrive more than 80 ps apart.

On placement estimates at SS, before routing:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - run 08: whole gates, ``BUFx2`` delay chains (``make tree``)
     - 416.9 to 448.3
     - 31.4
     - 270.0 to 309.7
     - 39.8
   * - run 09: gate copies per leaf, leaf buffers, ``BUFx4f`` padding
     - 297.1 to 328.9
     - 31.9
     - 196.1 to 233.7
     - 37.6

The run 08 tree lost most of its time below the gates: a gate with 400
flops spread along the run queues needed three or four H-tree levels under
it. With one gate copy per leaf that part is a single cell, and the latest
sink came 120 ps earlier at SS on the same placement estimate. Skew at FF
also stays close to the SS figure now, where it was twice the SS figure
with the delay chains.

On the routed layout of run 10 with extracted parasitics:

======  ===============  =========  ============================
Corner  Insertion (ps)   Skew (ps)  Capture, between groups (ps)
======  ===============  =========  ============================
SS      286.6 to 357.0   70.4       78.3
TT      223.5 to 285.5   62.0       68.0
FF      187.1 to 249.1   62.0       63.3
======  ===============  =========  ============================

Against run 08 (451.1 ps and 86.7 ps at SS), the latest sink came 94 ps
earlier and the skew fell by 16 ps. Routing still added about 28 ps to the
latest sink at SS over the placement estimate, so the SS insertion misses the
350 ps target by 7 ps and the 330 ps budget by 27 ps. The stages that took
more than their budget are the next work. Clock pin slew at TT reached
73.4 ps at 13 pins against 60 ps, where run 08 had 107.5 ps at 39 pins.

On the routed layout of run 11 with extracted parasitics, the same tree
stage built again from a clean clone:

======  ===============  =========  ============================
Corner  Insertion (ps)   Skew (ps)  Capture, between groups (ps)
======  ===============  =========  ============================
SS      289.1 to 374.0   84.9       81.6
TT      224.7 to 298.5   73.8       70.9
FF      189.3 to 260.5   71.3       67.2
======  ===============  =========  ============================

The latest sink is again a run-queue entry
(``u_merge_array.g_run[9].g_entry[4].stored_q[111]``), 17 ps later than in
run 10 with the same tree stage, so the difference came with the routing of
the clock nets. The timing ECO stage sizes the driver of every leaf whose
pin slew at TT passes 52 ps or whose insertion at SS passes 340 ps: on this
layout 26 pins over 52 ps at TT and 659 pins over 340 ps at SS, 104 leaf
drivers in all. Its routing did not converge, so the final database of run
11 does not carry those sizes.

The latest path of run 11 at SS, read stage by stage from the extracted
layout (``report_checks -format full_clock_expanded`` without derates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival (ps)
     - Against the budget
   * - ``clk`` pin, pin buffer and trunk to the group 1 mux
     - 73.2
     - 55 budgeted to the mux input
   * - group mux, group root, first branch level
     - 190.1
     - the mux drives 42.6 ps of slew into the root
   * - second branch level, ``clkbuf_2_1_0_clk_group1``: ten loads, 62 fF and
       225 um of wire, 38.9 ps of wire and 129.6 ps of slew to its farthest
       load, a ``BUFx4f`` balancing buffer
     - 286.5
     - the balancing buffer was placed where the placement estimate had
       this branch early
   * - leaf cluster ``BUFx12f``, 16 gate copies
     - 322.7
     -
   * - gate copy ``ICGx5`` with eight flops over 31 x 21 um: 38.2 ps in the
       gate, 13.1 ps of wire
     - 374.0
     - 55 budgeted, within 24 um

Two stages went over: the branch net that spans the quadrant with a
balancing buffer at its far end, and the gate copy whose leaf spreads
beyond the budget's 24 um. ``flow/clock_leaves.py`` allows a leaf of fewer
flops to spread further (a load of 16 flops within 24 um, counting 4 um of
wire a flop), and the routed wire of such a leaf came out slower than that
count. Larger gates are no way out on the routed layout: ``ICGx5`` is the
largest ICG whose pins lie on M1 apart from CLK, and the ``ICGx*DC`` cells
that run 11's ECO swapped in carry four M2 pin shapes, next to which its
routing did not converge.

On the routed layout of run 12 (the same tree stage, the timing ECO with
two leaf buffers sized and every net routed again), the clock report gave:

======  ===============  =========  ============================
Corner  Insertion (ps)   Skew (ps)  Capture, between groups (ps)
======  ===============  =========  ============================
SS      286.5 to 372.0   85.6       88.5
TT      224.0 to 297.4   73.4       73.5
FF      189.0 to 259.5   70.5       68.2
======  ===============  =========  ============================

Run 12 tried splitting such a leaf in the timing ECO
(``flow/eco_clock_leaves.tcl``): a copy of the gate, on the same CLK, ENA
and SE nets, took the flops on one side of the leaf's longer extent. 102
gates were split. That doubled the loads of the leaf buffers above them
(``clkbuf_leaf_6_clk_group1``: 16 to 32 gates, 38.8 to 103.5 fF at SS), and
once routed the split leaves' flops came 52 to 59 ps later, not earlier. So
the ECO no longer splits leaves by default (``LEAF_SPLITS=0``). Both causes
go back to the tree stage: leaves sized by their routed extent rather than
by a count of flops, and a branch buffer placed by the routed length of its
net. That needs a new tree build, which run 12 did not make.

Run 13 buffered the far flops of the five leaves whose pins passed 60 ps of
slew at TT (``flow/eco_clock_buffers.tcl``): a buffer at the far cluster
where only far flops were slow, and one beside the gate where its near
flops were slow too. In run 13 no clock pin was over 56 ps at TT (55.9 ps
at worst). The buffer stage also took a sixth leaf whose far flop was at
59.3 ps, under the limit but over the stage's 56 ps target
(``u_merge_array.g_run[7].g_entry[1].stored_q[111]``, 27 um from its gate);
its buffer at the far flop made it the latest sink, 14.5 ps later than
before, so that insertion and skew grew at every corner:

======  ===============  =========  ============================
Corner  Insertion (ps)   Skew (ps)  Capture, between groups (ps)
======  ===============  =========  ============================
SS      286.5 to 382.2   95.8       98.8
TT      224.0 to 303.8   79.9       80.0
FF      189.0 to 262.6   73.7       71.4
======  ===============  =========  ============================

The other buffered flops came 5 to 20 ps later at SS and stayed at or
under run 12's latest sink (372.0 ps): the three far buffers cost their
flops 5.2 to 19.6 ps, the two buffers beside a gate 4.8 to 8.5 ps, since
the gate then drives its near flops alone (one of those near flops came
18.4 ps earlier). Arrivals before and after from an OpenROAD session on the
ECO's databases at SS without derates, as the clock report takes them.

Run 14 took the pins over sign-off's 60 ps alone (a target of 59.5 ps, on
the same extraction as sign-off), so that the sixth leaf kept its 59.3 ps
and no buffer. The clock report then gave nearly run 12's figures, with no
clock pin over 60 ps at TT:

======  ===============  =========  ============================
Corner  Insertion (ps)   Skew (ps)  Capture, between groups (ps)
======  ===============  =========  ============================
SS      286.5 to 373.1   86.7       89.6
TT      224.0 to 297.3   73.4       73.5
FF      189.0 to 259.5   70.5       68.2
======  ===============  =========  ============================

The latest sink at SS is the far flop of a gate copy with a far-cluster
buffer (``u_merge_array.g_run[11].g_entry[4].stored_q[103]``, 360.3 ps before
the buffer), 1.1 ps after run 12's latest. The insertion and skew targets
at SS still need the tree-stage changes above.

Placement estimate against the routed tree
------------------------------------------

``scripts/clock_nets.tcl`` times every clock net and leaf of a database at
SS without derates, on extracted parasitics or on the placement or
global-route estimate (runs record Leaves capped by extent and padding on a
global route). On run 12's tree, which run 14's final database carries,
the flops' clock arrivals spread over 30.0 ps on the placement estimate
that the tree stage balances on, 74.4 ps on the global-route estimate and
86.6 ps on the extracted layout. Most clock nets time alike in all three
(the median net's wire delay differs by 0.1 ps), but a few long branch
nets of the tree builder are much slower routed: ``clknet_2_1_0_clk_group1``
(``BUFx16f``, 10 loads, 135 um of half perimeter) has 13.8 ps of wire delay
on the placement estimate, 36.2 ps on the global-route estimate and 42.4 ps
extracted. The gate copies' own delay grows with their extent, 28.3 ps on
average at 8 to 16 um and about 38 ps at 40 to 56 um.

Run 16 tried both changes named above, judged at global route: leaves
capped at 32 um of half perimeter, and two padding rounds on a global route
of the whole design after the four on the placement estimate. It made the
tree worse, and the flow does not carry it:

======================================  ==================  ==================
Figure (global-route estimate, SS)      Run 12's tree       Run 16
======================================  ==================  ==================
leaves                                  2,141               3,217
flop clock arrival                      289.4 to 363.8 ps   297.5 to 382.6 ps
spread                                  74.4 ps             85.1 ps
hold cells after the tree               3,955               4,472
======================================  ==================  ==================

The cap's bisection halves a leaf's flop count, so it made 375 single-flop
leaves, and more scan links then crossed between leaves. The padding
balanced a global route that the routing stage's own repair and routes do
not keep: the second round already found the latest sink 7.6 ps later
than the first, and the routing stage's global route spread the flops
further.

Run 17 padded run 12's tree again in the routing stage, on that stage's own
global route before its repair, with incremental routing after each round.
It did not converge either: after 538 pad cells the latest sink came 33.7 ps
later, and the run was stopped (runs record Padding on the routing stage's
own global route). A faster structure for the long branch nets, with the
tree's cells locked while pads are legalized, stays the next work.
