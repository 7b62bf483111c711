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

Routing of the ECO
------------------

The incremental detailed routing did not converge. From
``logs/8_2_eco_route.log``, violations after each iteration:

- first pass: 7,336, then 863, and the router stopped with DRT-1231 on
  ``u_key_store.g_row[0].row_q[28]/D``, whose access point a new or moved
  cell had taken. The stage destroyed that net's wires and routed again, as
  it is written to do;
- second pass: 8,125, 1,642, 1,503, 958, 804, 796, then 779 in each of the
  remaining iterations to the end of the pass. Of the 779, the router's table
  gave 515 shorts and 138 end-of-line keep-outs on M2, and the rest spread
  over M3 to M7;
- the stage then took up the 712 nets at the markers again; the first
  iteration of that pass counted 10,215 violations.

Each pass begins with 12 to 14 minutes of pin access over the whole block,
and the block's iterations run over the whole die although only 563 nets
lost their wires. The run was stopped there, at about 2 h 30 min into the
stage, to give the cores to the sign-off of the detailed route. So the ECO's
result does not enter the final database: ``make`` now takes the detailed
route into the final stage unless ``ECO=1`` is given.

The likely cause, read from the marker types and counts only (the marker
positions were not mapped against the moved cells in this run): shorts on
M2 where the stage legalized resized and new cells among routed ones. 104
leaf drivers were sized up, the gate copies among them from ``ICGx5``
(1.188 um) to ``ICGx8DC`` (2.592 um), which moves them and the pins of their clock, enable and test-enable nets, while
the router keeps the wires of every neighbour whose pins stayed. The next attempt sizes the leaves within their
footprint (``ICGx5`` has no larger twin of the same width, so the leaf
buffers and the clusters are the place) before routing, and takes the setup
and hold repair of the ECO into the global-route stage's margins, so that
the routed database needs fewer changes.

Sign-off of the detailed route
------------------------------

``make -j3 gds views`` wrote the final database from the detailed route
(``ECO`` unset), the GDS and the views; the LEF and the nine Liberty
abstracts were committed as the flow built them, and the build was taken
forward to that commit. ``make -j3 signoff`` and ``make release`` then ran
side by side in the build of the clean clone. ``signoff run`` reports the
lock check as N/A there, because that build has no locked copy beside it to
compare; ``signoff lock`` in the working copy gave LOCK PASS (0 of 1 locked
files missing or changed).

Verdicts, as the two runs printed them::

    make signoff:  SIGNOFF OPEN rondavel_mrg (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record
    make release:  SIGNOFF FAIL rondavel_mrg (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults

Sign-off's failing items, as it printed them::

    setup/func/SS: -0.022355 ns, u_fetch.read_ptr_q[0]$_SDFF_PN0_/QN to u_fetch.g_flight[0].u_gate.u_cell/ENA; 31 of 44273 endpoints miss, by 0.2785 ns in all
    hold/func/FF: -0.002349 ns, u_key_store.g_bank[5].wdata_q[42]$_DFF_P_/QN to u_key_store.g_bank[5].u_sram.u_cell/wd_in[42]; 2 of 43795 endpoints miss
    hold/capture/SS: -0.005938 ns, scan_in[0] to u_ring.config_q[0]$_SDFF_PP0_/SI; 2 of 44260 endpoints miss
    hold/capture/FF: -0.005356 ns, u_key_store.g_row[0].row_q[170]$_DFF_P_/QN to u_tie_resolver.key_a_q[170]$_DFF_P_/D; 9 of 44260 endpoints miss
    slew/func/SS: 225 pins over; worst _112620_/B 0.543 ns (at most 0.32)
    slew/func/TT: 168 pins over; worst u_egress.g_wait[3].u_gate.u_cell_leaf27/SE 0.4698 ns (at most 0.32)
    slew/func/FF: 153 pins over; worst u_egress.g_wait[3].u_gate.u_cell_leaf27/SE 0.4728 ns (at most 0.32)
    clock slew/func/TT: 71.962 ps (at most 60), u_merge_array.g_run[7].g_entry[0].stored_q[1]$_DFF_P_/CLK; 10 of 20170 pins over
    clock slew/shift/TT: 69.066 ps (at most 60), u_merge_array.credit_run[0]$_DFF_P_/CLK; 1 of 764 pins over

The same figures stand in shift and capture for slew. These agree with the
ECO stage's own timing of the same database (its "routed input" rows). The
slew at the SE pins of the ``u_egress.g_wait[3]`` gate copies shows that the
tree repair's lifted case did not reach every test-enable net; the
``_112620_/B`` group is the ``test_mode`` net.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, func, extracted
     - SS 289.1 to 374.0 ps, skew 84.9 ps (fail); TT 224.7 to 298.5 ps, 73.8 ps; FF 189.3 to 260.5 ps, 71.3 ps
   * - clock report, capture, skew between groups
     - 81.6 ps at SS (fail, 80 ps), 70.9 ps at TT, 67.2 ps at FF
   * - SLVT share
     - 5.50% (pass)
   * - floorplan and chain rules
     - pass
   * - shift simulation of the final netlist
     - 20,158 flop states, no mismatch
   * - IR in shift
     - VDD 0.168%, VSS 0.156% (pass)
   * - scan_en timing
     - pass in shift and capture at SS and FF
   * - hold cells
     - pass as a report; 3,955 after the tree (4.66%, 2.73% outside the SRAM inputs), 4,331 in the final layout (5.07%, 3.10%)

The latest sink at SS is ``u_merge_array.g_run[9].g_entry[4].stored_q[111]``,
a run-queue entry, as in run 10 (``g_run[9].g_entry[3]``, 357.0 ps). The
tree stage is the same as in run 10, so the 17 ps more at SS came from the
routing of the clock nets, which this run did not separate further.

Functional-data hold cells in the final layout by the unit of their first
endpoint (``scripts/hold_cells.py``): ``u_ingest`` 804, the run queues 639,
``u_ring`` 423, ``u_fetch`` 179, ``u_value_store`` 93, ``u_tie_resolver``
74, ``u_version_filter`` 55, ``u_key_store`` 38. The ring's share sits on
its configuration shift register (``config_q <= {ring_si, config_q[..:1]}``)
and its copies, and the run queues shift entry to entry: flop-to-flop moves
with no logic between, whose two flops hang on different leaves within a
skew of 71 to 85 ps.
