Leaves capped by extent and padding on a global route
=====================================================

This run tried the two tree-stage changes that the open clock items named
as next steps, judged at global routing. It was not taken into the flow:
both changes made the tree worse. It ran in a build of its own at 4
threads, from commit a2438c7 with the change in
``excerpts/16_tree_experiment.diff``, and with the stages up to detailed
placement (``5_place.odb``) copied from run 12's build; run 15's clean
clone built the same files, byte for byte up to ``7_cts.odb`` (record 15). It stopped after global
routing (``8_1_grt.odb``).

Where the tree loses its time
-----------------------------

``scripts/clock_nets.tcl`` (added with this run) times every clock net and
every leaf at SS without derates, as the clock report does, and
``scripts/clock_nets_summary.py`` compares them
(``excerpts/16_clock_nets.txt``). On run 12's tree:

============================  ==========================  ======
Parasitics                    Flop clock arrival (ps)     Spread
============================  ==========================  ======
placement estimate, 7_cts     289.5 to 319.5              30.0
global-route estimate, 8_1    289.4 to 363.8              74.4
extracted, run 14 final       286.5 to 373.1              86.6
============================  ==========================  ======

The tree stage balances on the placement estimate, which saw 30 ps of
spread. The median clock net's wire delay is the same in the estimate and
the extraction (0.1 ps apart), but a few long branch nets of the tree
builder are far slower once routed: ``clknet_2_1_0_clk_group1`` (a
``BUFx16f`` with 10 loads over a 135 um half perimeter) 13.8 ps estimated,
42.4 ps extracted and 36.2 ps on the global-route estimate;
``clknet_2_1_0_clk_group2`` 46.3, 62.3 and 60.0 ps. The global-route
estimate comes within 7 ps of the extraction on each of the eight worst
nets. Inside the leaves, the gate copies' delay grows with their extent:
28.3 ps on average at 8 to 16 um and 37.6 to 38.2 ps at 40 to 56 um on the
extracted layout, and the latest sinks are on such wide leaves below those
branch nets.

Change
------

1. ``flow/clock_leaves.py``: a leaf also has a half perimeter of at most
   ``CTS_LEAF_EXTENT_UM`` (32 um here) whatever its number of flops; a
   single flop is never cut.
2. ``flow/cts_balance.tcl``: after the four padding rounds on the placement
   estimate, two more rounds on a global route of the whole design
   (``global_route -allow_congestion`` with the flow's layer adjustments,
   then ``estimate_parasitics -global_routing``).

The report line of ``reports/clock_leaves.txt`` was not changed and does
not name the cap.

Result
------

From ``excerpts/16_tree_stage.txt`` and ``16_clock_nets.txt``:

======================================  ==================  ==================
Figure                                  Run 12's tree       Run 16
======================================  ==================  ==================
leaves (gate copies and gates)          2,141               3,217
single-flop leaves                      8                   375
padding cells                           1,757               3,833
flop arrival, global-route estimate     289.4 to 363.8 ps   297.5 to 382.6 ps
spread, global-route estimate           74.4 ps             85.1 ps
hold cells after the tree               3,955 (2.73%        4,472 (3.18%
                                        outside SRAM)       outside SRAM)
setup and hold at global route, SS      +21.4, +11.6 ps     +41.2, +10.6 ps
hold at global route, FF                +1.1 ps             +8.5 ps
global-route overflow                   0                   0
======================================  ==================  ==================

The cap cut the widest leaves (leaf delay at most 45.9 ps against 51.4 ps
on the global-route estimate), but the bisection that splits a leaf halves
its flop count, so it also made 375 single-flop leaves and 1,076 more gate
copies. These load the leaf clusters above them, and 1,076 more scan links
cross from one leaf to another (3,687 against 2,611 in run 12's tree),
which took 517 more hold cells after the tree.

The padding on the global route did not hold: its first round padded 1,076
cells to a target of 365.4 ps, and the second round found the latest sink
at 373.0 ps and padded 709 more. On the global route of the routing stage,
whose repair and routes differ from the tree stage's, the flops then spread
over 85.1 ps, more than without the rounds. The latest sink came 19 ps
later.

What follows
------------

The balancing on a global route needs the same global route as the one that
routing keeps (balanced after the routing stage's repair, with incremental
routing), and the late branch nets need a faster structure, not padding
around them: the latest sinks sit below ``BUFx16f`` branch nets of up to
176 um of half perimeter, which the tree builder made. A cap on the leaf
extent needs a split that keeps whole clusters of flops, not one that
halves their count. None of this was tried further in this run.
