Timing ECO on the routed layout, and the release build
======================================================

This run built the layout from a clean clone of the repository (flow of
commit bb420df to detailed routing, 8 threads), then took the clone forward
to the commit named below, whose changes touch no stage before routing, and
ran the new timing ECO stage, the final database, GDS, views, ``make
signoff`` and ``make release`` on it.

What changed against run 10
---------------------------

- The repair after the tree lifts the case analysis on ``scan_en`` for the
  gate copies' test-enable nets, which ``repair_design`` had left
  unbuffered (1,499 slew misses in run 10).
- A timing ECO stage (``make eco``, ``flow/eco_timing.tcl``) stands between
  detailed routing and the final database. It extracts the routed layout,
  sizes the clock leaf drivers whose pin slew at TT passes 52 ps or whose
  insertion at SS passes 340 ps, repairs setup by sizing with a 10 ps margin
  and hold in func, shift and capture at SS and FF with a 5 ps margin, routes
  the changed nets incrementally, and extracts and times the result again.
- The hold-cell report counts a chain whose nearest endpoints are of two
  classes as mixed, and names the unit of each functional-data chain's
  endpoint.

Flow figures
------------

==============================  ===========================  ==============
Stage                           Figure                       Run 10
==============================  ===========================  ==============
placement, SS setup             +20.2 ps                     +20.2 ps
gate copies                     2,033, 2,141 leaves           2,033, 2,141
chain links between leaf nets   2,139 of 20,126              2,139
hold cells after the tree       2,923 func, 15 shift,        2,923, 14,
                                1,018 capture                1,037
setup after the tree, SS        +0.1 ps                      +0.1 ps
global route overflow           0                            0
global route, SS setup          +21.4 ps (40 ps margin)      +32.6 ps
global route, FF hold           +1.1 ps (378 hold cells)     +1.9 ps
detailed route markers          0 after 5 iterations         0
==============================  ===========================  ==============

Placement, the gate copies and the chain links equal those of run 10: the
flow to the tree is the same. From the repair after the tree on, the
buffers on the test-enable nets change the figures a little. Global route
after repair kept +21.4 ps at SS, 11 ps less than run 10, and left 68 slew
misses in its own report (``8_1_electrical.txt``).

Timing ECO
----------

From ``reports/8_2_eco_timing.txt`` of the stage (extracted parasitics,
scenes func, shift and capture at SS and FF; worst slack and total negative
slack in ps, and the failing endpoints)::

    clock pins with slew over 52 ps at TT: 26 (largest 72.0 ps); leaf drivers to a larger size: 13
    clock pins with arrival over 340 ps at SS: 659 (largest 374.0 ps); leaf drivers to a larger size: 95
    stage                    mode     corner setup WNS  setup TNS  fail  hold WNS  hold TNS  fail
    routed input             func     SS      -22.4      -278.5     31      18.7       0.0     0
    routed input             func     FF      263.2         0.0      0      -2.3      -3.3     2
    routed input             shift    FF     2763.3         0.0      0      -2.3      -2.3     1
    routed input             capture  SS     4474.7         0.0      0      -7.8     -11.3     2
    routed input             capture  FF     4669.9         0.0      0      -5.4     -22.1     9
    after 104 clock sizes    func     FF      263.2         0.0      0     -15.6    -160.0    38
    after 104 clock sizes    capture  FF     4669.9         0.0      0     -12.3    -267.5    43
    after setup repair       func     SS       10.4         0.0      0      12.2       0.0     0
    after hold repair        func     SS        0.0         0.0      0      20.6       0.0     0
    after hold repair        func     FF      263.2         0.0      0       5.1       0.0     0
    after hold repair        shift    FF     2763.7         0.0      0       5.3       0.0     0
    after hold repair        capture  SS     4474.7         0.0      0      -7.8      -7.8     1
    after hold repair        capture  FF     4669.9         0.0      0       2.2       0.0     0
    after second setup repair func    SS       10.5         0.0      0      20.6       0.0     0
    after legalization       pins over the slew limit 222, over the capacitance limit 0, in any scene
    cells: 91771 in, 103 added, 154 resized; wires destroyed on 563 changed nets

(Rows of the summary left out here: shift at SS, which met throughout, and
the repeated rows of scenes that did not move.)

The larger leaf drivers took 4.7 ps off the worst setup path and cost hold
at FF, where the earlier clock met the same short paths; hold repair then
closed func and shift and left one capture endpoint at SS. Setup repair by
sizing reached +10.5 ps, the margin asked.

The 222 slew misses stayed through ``repair_design``. They sit on nets
that case analysis holds constant in every scene: the ``test_mode`` net
from its pin (a ``BUFx2`` over 140 um with 68 fF, 543 ps at SS), the ring
clock mux's select, and the ``scan_en`` and test-enable trees, which the
functional SDC holds at 0 and the shift scene holds at the SE pins.
``repair_design`` leaves a constant net alone, while sign-off's electrical
check times every net. The repair must lift those cases for the electrical
repair, as the tree repair already does for the gate copies' test-enable
nets.

In the incremental detailed routing, the first pass stopped with DRT-1231
on ``u_key_store.g_row[0].row_q[28]/D``, whose access point a new or moved
cell had taken; the stage destroyed that net's wires and routed again, as
it is written to do.
