==========
Clock tree
==========

The core clock enters at the ``clk`` pin in the south pin gap and reaches
about 20,000 flops and nine macros through four group muxes. This page gives
the tree as the flow builds it (``flow/cts.tcl``, ``make tree``), the cells
and layers it uses, its budget, and what it measures against the
specification's targets of 350 ps insertion and 80 ps skew at SS.

Release 1.1 replaces the upper levels that the tree builder made in release
1.0 with an H-tree that the flow draws from the core outline, and balances
the tree on a global route. The release 1.0 tree and the runs that led here
are described under Release 1.0 tree.

Structure
=========

Every group's sinks spread over most of the core. The scan groups are cut at
the medians of whole clock-gate units, and a gate whose flops run along the
band goes to one group whole, so group 1 has leaves from x = 11 to 236 um
and group 0 from x = 5 to 215 um of the 254 um core. There is no quadrant
to build a tree in, so each group gets the same tree over the whole core.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Cells and placement
     - Built by
   * - Trunks
     - ``BUFx16f_ASAP7_75t_SL`` at each clock pin and one halfway to the
       core centre, the same cells and route for ``clk``, the four shift
       pins and ``clk_ring``
     - ``flow/cts.tcl``
   * - Clock muxes
     - four group muxes in a 2 x 2 block at the core centre, the ring mux
       beside group 0's mux
     - ``flow/cts.tcl``
   * - Root
     - ``BUFx16f_ASAP7_75t_SL`` beside each mux
     - ``flow/cts_upper.tcl``
   * - H-tree
     - three levels of ``BUFx16f_ASAP7_75t_SL``, each splitting in two,
       along x at a quarter and an eighth of the core width and along y at
       an eighth of its height, at points that are the same for all five
       trees
     - ``flow/cts_upper.tcl``
   * - Taps
     - a fourth split along x at a sixteenth of the width gives 16 tap
       points, at x = 20.2, 52.0, 83.8, 115.6, 147.4, 179.3, 211.1 and
       242.9 um and y = 67.9 and 110.3 um; each point has one
       ``BUFx16f_ASAP7_75t_SL`` for every five clusters, cut by position;
       a point or branch with no sink of its tree is left out
     - ``flow/cts_upper.tcl``
   * - Clusters
     - ``BUFx12f_ASAP7_75t_SL`` at the median of up to 16 leaves within
       40 um (half perimeter), the leaves of one tap point only
     - ``flow/cts_upper.tcl``
   * - Leaves
     - ``ICGx5_ASAP7_75t_SL`` gate copies of up to 16 flops within 40 um
       (``flow/clock_leaves.py``), and ``BUFx6f_ASAP7_75t_SL`` leaf buffers
       for up to 16 ungated flops within 40 um
     - ``flow/clock_leaves.py``, ``flow/cts_upper.tcl``
   * - Macro branches
     - ``BUFx6f_ASAP7_75t_SL`` at each macro clock pin, in place of a gate
       copy on the nearest cluster net of its group
     - ``flow/cts_balance.tcl``
   * - Padding
     - a cell of the padded node's own kind at its input (the leaf buffer
       in front of a gate copy)
     - ``flow/cts_balance.tcl``, ``flow/cts_route_balance.tcl``

The H-tree is balanced by construction. Each split puts two children at
equal distance on either side of their parent, so every path from a root to
a tap point has the same length (63.6 + 31.8 + 21.2 + 15.9 = 132.5 um), the
same cells and, where both children are used, the same loads. A leaf goes
to the nearest tap point of its tree, and only the tap and cluster nets
below that point differ from one leaf to the next. All five trees use the
same points, and their buffers stand side by side, so they also match each
other.

The four muxes stay at the core centre. Each group's leaves span 210 to 227
um of the core's width, so a group's tree must reach nearly the whole core
wherever its mux stands, and the H-tree reaches it at equal length only from
the centre. A mux at a group centroid would add a matched route from each
clock pin to it and shorten no path. At the centre the five trunks are one
route from the south pins, and the groups arrive together in capture as
they do in functional mode.

Macro clock pins hang on the nearest cluster net of their group, on a
``BUFx6f`` in place of a gate copy, so that they arrive about as the flops
do, a little ahead where padding has not yet reached them. The SRAM inputs'
hold needs them no later than the flops. On run 19's trial K a macro pin
was the latest sink on the global route (325.7 ps against 323.7 ps for the
latest flop), because the far macro buffer loads its cluster. Hung on the
tap nets instead (trial M), the macros loaded the taps and the latest sink
came 3.7 ps later, so they stay on the clusters.

Layers and estimate
-------------------

The nets between tree cells are routed on M5 to M7
(``CLOCK_ROUTING_LAYERS``), horizontal on M6 and vertical on M5 or M7. The
global router keeps that range only for those nets: the leaf nets, from the
gate copies and leaf buffers to the flops, are routed on the signal layers.
On the routing stage's global route of run 19's trial K, the 2,451
gate-copy leaves held 46,897 um of guides on M2 to M4 and 685 um on M5 and
M6, while the tap, cluster and H-tree nets lay on M5 and M6 with a little
M4 at their pins (``scripts/clock_net_layers.py``; runs record Clock balance
with the hold cells in place). The leaves therefore share M2 to M4 with the
signals, and in the run queues, where those layers are full, a few of them
are routed round congestion. The placement estimate that the tree stage
reads takes the same layers (``set_wire_rc -clock -layers {M6 M5}``): M6
for horizontal wire and M5, the slower vertical layer, for vertical wire.
The placement estimate reads the leaves on M6 and M5 as well, and so reads
them fast; the balances on a global route below take the routed layers.
The platform's width tables allow 1x, 5x, 9x and wider steps on these
layers, so a 2x wire is illegal, and the clock nets keep the default width.
No spacing rule was added: the flow's repair runs on these nets after the
tree, and in run 09 a rule on the trunk nets had to come after every repair
because timing repair stopped on a net that carried one (ODB-0445).

The placement estimate still reads multi-load clock nets fast. On the first
H-tree (run 18, trial A) the flop clock arrivals spread over 28.7 ps on
the placement estimate, 51.2 ps on the global route and 57.6 ps extracted
after detailed routing, with the latest sink at 325.0, 348.3 and 354.4 ps.
The global route came within 6.1 ps of the extraction on the latest sink and
6.4 ps on the spread, where the placement estimate missed by 29 ps. The
difference sits in a few kinds of net: gate-copy leaves of a few flops over
50 to 60 um (``g_run[2].g_entry[4].gclk_leaf11``: 6.4 ps of wire delay on
the placement estimate, 18.2 ps on the global route, 21.9 ps extracted),
tap nets with several clusters, the roots' 127 um nets (7.6 against 14.0
ps) and nets with four loads spread in two dimensions, whose global route
takes a different topology from the placement estimate's Steiner tree.
So the tree is balanced once more on a global route (below), and judged on
one.

Net length and stage delay
--------------------------

The stage delay and slew per um were measured at SS on the placement
estimate with each layer's resistance and capacitance, on chains of eight
equal stages (``scripts/clock_wire_delay.tcl``):

.. list-table::
   :header-rows: 1

   * - Stage length
     - BUFx16f on M6 (ps, ps/um, slew ps)
     - BUFx16f on M5
     - BUFx16f on M4
   * - 40 um
     - 22.4, 0.56, 16.3
     - 24.0, 0.60, 18.7
     - 24.9, 0.62, 20.0
   * - 60 um
     - 26.7, 0.45, 23.0
     - 29.5, 0.49, 28.6
     - 31.0, 0.52, 31.3
   * - 80 um
     - 31.5, 0.39, 31.7
     - 36.2, 0.45, 41.6
     - 38.4, 0.48, 46.2
   * - 100 um
     - 37.0, 0.37, 42.2
     - 43.5, 0.44, 57.5
     - 46.7, 0.47, 64.5

Past 80 um the delay per um falls little while the slew rises fast, so no
H-tree net reaches a load more than 80 um from its driver. The longest arm
is the first, 63.6 um. A tap's far clusters lie in the channels of the macro
rows, up to 79.5 um below or above the tap point; the tap buffers are cut
by position, so such clusters share a buffer of their own.

A driver's delay follows all the wire and load it carries, not only its
longest arm. Measured on the placement estimate of run 18's trial A, along
its latest path: the root, driving two arms of 63.6 um, 33.1 ps to the
first-level inputs; the three H-tree levels 27.6, 24.0 and 21.8 ps; a tap
point with one buffer for eleven clusters over 81.6 um 41.4 ps with 62 ps
of slew at the cluster inputs. With one tap buffer for every five clusters
the tap stage came to 31.6 ps (trial E). A four-way split in place of
the last two levels saved 14 ps on the placement estimate, but its nets
took 13 to 21 ps more on the global route, so the tree keeps two-way splits.

Latency budget
--------------

Along the latest flop's path on the global route of run 19's trial K, at
SS without derates:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Stage
     - Load
     - ps
   * - pin buffer and trunk to the mux input
     - about 107 um
     - 69
   * - group mux ``AO22x2``
     - root beside it
     - 26
   * - root
     - two first-level buffers, 63.6 um each way
     - 33
   * - H-tree levels 1 to 3
     - two buffers each, 31.8, 21.2 and 15.9 um away
     - 79
   * - tap
     - up to five clusters
     - 25 to 33
   * - cluster
     - up to 16 leaves within 40 um
     - 36 to 44
   * - leaf
     - up to 16 flops within 40 um
     - 37
   * - total without pads
     -
     - 305 to 321

Every other sink is padded up to the latest, so the insertion delay is the
slowest branch's own, and the pads take up the rest. On trial K the latest
flop arrived at 323.7 ps, with one pad on its path, and the latest sink,
a macro clock pin, at 325.7 ps. Run 12 lost 8.2 ps from the global route to
extraction and run 18's trial A 6.1 ps, so such a tree would end near 332
to 334 ps extracted. The routing stage's own global route of the same tree
read 339.9 ps, because it sent three run-queue leaves round congestion
(below). The balance after the hold repair and on the routing stage's own
route (Balancing) brings that route back to 322.9 ps (run 20, trial P).

The skew budget is 60 ps at SS on the global route. The H-tree adds none by
construction. The rest comes from the tap and cluster loads, the leaf
extents and the residue of padding, which is up to one pad step (18 to 24
ps), because a node early by less than one step is left alone. Trial K
spread over 29.0 ps with the macro pins counted.

Balancing
---------

``flow/cts_balance.tcl`` adds the macro branches and pads on the placement
estimate. With the tree built, it finds the latest sink at SS (the target)
and, for every node, the latest sink below it. Going down from the trunk, a
node whose latest sink is early by more than 6 ps gets whole pad cells at
its input, as many as fit into the gap. A group mux is never padded at its
input, because its ``clk`` input is used in functional mode alone and
padding there would leave the groups apart in shift and capture. The ring
tree is padded to group 0's latency below its mux. Four rounds are made,
each with the pad delay measured in the one before.

``flow/cts_route_balance.tcl`` then routes the whole design globally, as
the routing stage does, and makes three more rounds on that global route.
Each round first takes the top pad out of every chain that has a sink
within half a pad step of the latest sink, since the placement estimate
made those branches too slow, and then pads the early branches, below those
pads and elsewhere, to the new latest sink. The global route is updated
incrementally after each change. ``insert_buffer`` stops with EST-0104 on
parasitics from an incrementally changed global route, so this step makes
its pads in the database directly, inside the incremental route.

The repair and hold stages then place about 4,000 hold cells, and with them
in place a global route sends a few gate-copy leaves in the run queues round
congestion (run 19: one leaf from 1.6 to 17.0 ps of wire delay and 78.5 ps
of slew at SS). So the same step runs again on the database after the hold
repair (``7_6_route_balance``, ``BALANCE_INPUT=7_5_func``). On its global
route it first repairs slew: every driver of a clock pin over 60 ps at SS
(``POST_HOLD_SLEW_LIMIT_PS``, for the 52 ps at TT that a tree is judged on)
becomes one size larger where it is a ``BUFx6f`` or ``BUFx12f`` tree
buffer, or is split in two where it is a gate copy, already the largest gate
with its pins on M1 (``fix_clock_slews`` in ``flow/routed_padding.tcl``,
the split of ``flow/eco_clock_leaves.tcl``). One round of pad removal and
padding follows; a second one took out and put back about 450 pads for 0.2
ps.

The routing stage routes the design anew, and its route again sends some
leaves round congestion, other ones than the route before (run 20). So
``flow/global_route.tcl`` repeats the slew repair and one round on its own
route at the end of its repair, ahead of the antenna repair, and detailed
routing follows that route. No repair can run after it in that session,
since the resizer stops with EST-0104 once pads are made inside an
incremental global route, even after a new global route in the same
session. Hold at FF may then read a little short on the global route; the
timing ECO repairs hold in every mode on the extracted layout.

Leaves
------

Each clock gate is copied once for every leaf of up to 16 of its flops
within 40 um (``flow/clock_leaves.py``). The leaves are the fewest parts,
counted up from the flops over 16, that all fit, each part seeded by
bisection and improved by nearest-median assignment. Release 1.0 let a leaf
of few flops spread further (a load of 16 flops within 24 um, counting 4 um
of wire a flop), which gave 417 leaves wider than 40 um, up to 80 um, whose
delay grew from about 30 ps to 42 ps and whose wires timed up to 20 ps
slower on the global route than on the placement estimate. The limit at 40
um gives 2,451 leaves, 11 of them single flops, against 2,141. At 24 um it
would give 4,037 leaves, 342 of them single flops, and at 32 um 3,031 (run
16's plain bisection at 32 um gave 3,217, 375 single). The chains are
stitched leaf by leaf afterwards (``flow/scan_stitch.py``).

Placement of the tree
---------------------

The tree's cells are placed at their points and legalized once, and are
then FIRM, so that no later legalization moves them: not the padding rounds,
the repair stages or the ECO, which legalizes around FIRM cells. Pad cells
become FIRM once they are legalized.

Judging a tree
--------------

A tree is judged at global route before it goes to detailed routing. Run 12
lost 8.2 ps on the latest sink and 11.2 ps on the spread between the
global-route estimate and extraction, the first H-tree trial 6.1 ps and 6.4
ps, and an ECO clock buffer made a flop 13 to 15 ps later in runs 13 and
14. So a tree goes on only when, on the global route of the routing stage at
SS, the latest sink is at most 328 ps, the spread at most 60 ps with the
macro clock pins counted, the capture groups at most 60 ps apart, no clock
pin is over 52 ps of slew at TT, and setup is within its margin.
``scripts/clock_report.tcl`` with ``PARASITICS=global_route`` reads the
clock figures, ``scripts/clock_slew.tcl`` the slew at every tree and sink
pin at SS and TT, and ``scripts/clock_nets.tcl`` the delay of every clock
net on either estimate or extracted.

Measured
--------

The trials of the designed tree are in the runs records Designed upper
tree: H-tree trials and Balance on the global route. On the global route
of the tree step:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion (ps)
     - SS skew (ps)
     - Capture, between groups (ps)
   * - release 1.0's tree (run 12's, on the routing stage's global route)
     - 289.4 to 363.8 (flops)
     - 74.4
     - \-
   * - run 18, trial A (routing stage)
     - 297.0 to 348.3
     - 51.2
     - 50.2
   * - run 19, trial K (tree step)
     - 296.7 to 325.7
     - 29.0
     - 35.9
   * - run 19, trial K (routing stage)
     - 295.1 to 339.9
     - 44.8
     - 49.8
   * - run 20, trial P: K balanced after the hold repair and in the routing
       stage (routing stage)
     - 293.2 to 322.9
     - 29.7
     - 34.9
   * - run 21, release 1.1: trial P's flow through the ECO, final layout,
       views' SPEF
     - 294.9 to 326.5
     - 31.6
     - 47.3

Trial A, routed in detail and extracted without the ECO, read 296.8 to
354.4 ps with 57.6 ps of skew at SS. On trial K the routing stage's own
global route kept the tree step's route for nearly every clock net, but
sent three run-queue leaves round congestion, and the worst of them
(1.6 to 17.0 ps of wire delay) holds the latest sinks, 11.9 ps over the
gate. With the balance after the hold repair and in the routing stage (run
20, trial P, the flow on main), the routing stage's global route reads
293.2 to 322.9 ps with 29.7 ps of skew, the capture groups 34.9 ps apart,
the worst flop clock pin 37.8 ps of slew at TT and setup +33.2 ps, which
pass the gate. Two tree pins stay over 52 ps at TT: a cluster buffer's
input on the net of ``clktap_group2_8_0`` (60.0 ps), whose ``BUFx16f`` the
slew repair does not make larger, and a pad's input (52.1 ps). Routed in
detail (0 violations) and through the timing ECO, which needed no clock
buffer, the tree read 295.4 to 326.4 ps with 30.9 ps of skew at SS on the
ECO's extraction, the capture groups 48.7 ps apart (run 20). Run 20's
build stopped in the clock buffer stage's routing; with that stage routing
every net again, run 21 built the release 1.1 layout from a clean clone and
gave SIGNOFF PASS. On its final layout with the views' SPEF, ``clk`` in func
reads 294.9 to 326.5 ps with 31.6 ps of skew at SS, 229.8 to 257.0 ps with 27.2 ps at TT and 195.4 to 221.6 ps with 26.2 ps at FF, and the capture
groups arrive 47.3 ps apart at SS (``scripts/clock_report.tcl``, run 21).
The flop and macro clock pins reach at most 37.8 ps of slew at TT
(sign-off's clocks check).

Release 1.0 tree
================

Release 1.0 (commit a2438c7) built its upper levels with the tree builder,
on the mux outputs only, and balanced them on the placement estimate. The
rest of this page describes that tree and the runs on it.

Latency budget
--------------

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
---------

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
~~~~~~~~~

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
~~~~~~~~~~~~~~~~

Left on the group nets, the macros would get a tree of their own at the
level of the clock gates, about 200 ps ahead of the flops. The flow takes the
nine macro clock pins off the group nets before the tree and adds a
``BUFx6f_ASAP7_75t_SL`` at each pin afterwards, fed from the nearest net of
its group that drives gate copies. A macro then sits at the gate level with
a light load, so its clock arrives a little ahead of the flops. That eases
the SRAM inputs' 50 ps hold and gives the read path time, within the skew
budget.

Measured
--------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
