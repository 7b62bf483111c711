Timing ECO: leaf splits tried, every net routed again, final database
=====================================================================

This run built the layout again from a clean clone of the repository at
commit f1253ab (8 threads, on a newly set-up machine), ran the reworked
timing ECO stage on the detailed route and took its result to the final
database, the views, ``make signoff`` and ``make release``. No stage before
routing changed since run 11 (commit bb420df), and the flow gave the same
figures up to the detailed route: global route +21.4 ps at SS with 0
overflow, and a detailed route that went from 30,864 violations to 5,223,
3,678, 103, 1 and 0 in five iterations, 33 min 54 s of routing.

What changed against run 11
---------------------------

The causes, read from run 11's layout and the ECO's own reports:

- Of the 779 routing markers that run 11's ECO could not clear, 682 lay
  within 1 um of the ``ICGx8DC`` cells that it had swapped in for the
  ``ICGx5`` gate copies (marker positions against the moved cells, measured
  on ``8_2_eco_placed.odb``). ``ICGx8DC`` has four pin shapes on M2.
- The latest sink at SS (374.0 ps) sat on a gate copy with eight flops over
  31 x 21 um: 59 ps of slew at its output and 13.1 ps of wire to the last
  flop. ``flow/clock_leaves.py`` lets a leaf of fewer flops spread further
  (a load of 16 flops within 24 um, 4 um of wire a flop).
- The 225 slew misses sit on nets held constant by case analysis (the
  ``test_mode`` net and the buffered ``scan_en`` nets to the gate copies'
  SE pins), which ``repair_design`` leaves alone.
- The capture hold miss at SS (``scan_in[0]`` to ``u_ring.config_q[0]/SI``,
  -7.8 ps) stayed through every round of the resizer (RSZ-0064).

The changes, each in the ECO stage:

- A gate copy on the clock step's list is split in two instead of sized:
  a copy of the gate on the same CLK, ENA and SE nets takes the half of the
  flops on one side of the leaf's longer extent
  (``flow/eco_clock_leaves.tcl``). The split GCLK nets are left out of the
  SPEF that the repair reads (``flow/spef_drop_nets.py``) and get placement
  estimates; their CLK, ENA and SE nets keep their extraction.
- ``repair_design`` runs with ``test_mode`` and ``scan_en`` freed in every
  mode and held again after it, as each mode's SDC holds them. Loads that
  extraction still finds over the limit afterwards get one more buffer at
  their median.
- An endpoint that still misses hold after the resizer's rounds, with at
  least 100 ps of setup slack in every scene, gets a delay cell at its pin.
- Routing: the first form of the stage routed only the changed nets again
  (below). The stage is now two targets, the repair
  (``8_2_eco_placed.odb``, ``flow/eco_timing.tcl``) and the routing
  (``8_2_eco.odb``, ``flow/eco_route.tcl``), and the routing takes every
  signal net again from its global route.
- The final database reads the ECO's result by default (``ECO ?= 1``).
- After the first ECO of this run (below), the leaf splits were turned off
  (commit f2ddd83, ``LEAF_SPLITS=0``), and the ECO ran again from the same
  detailed route.

First ECO, with leaf splits (commit f1253ab)
--------------------------------------------

Repair
~~~~~~

The repair gave the same figures here as in a trial of the same code on run
11's routed database, which this run's detailed route reproduces. From
``reports/8_2_eco_timing.txt`` (extracted parasitics, scenes func,
shift and capture at SS and FF; worst slack and total negative slack in ps,
and the failing endpoints)::

    clock pins with slew over 52 ps at TT: 26 (largest 72.0 ps); leaf drivers to split or to a larger size: 13
    clock pins with arrival over 340 ps at SS: 659 (largest 374.0 ps); leaf drivers to split or to a larger size: 95
    stage                    mode     corner setup WNS  setup TNS  fail  hold WNS  hold TNS  fail
    routed input             func     SS      -22.4      -278.5     31      18.7       0.0     0
    routed input             func     FF      263.2         0.0      0      -2.3      -3.3     2
    routed input             shift    FF     2763.3         0.0      0      -2.3      -2.3     1
    routed input             capture  SS     4474.7         0.0      0      -7.8     -11.3     2
    routed input             capture  FF     4669.9         0.0      0      -5.4     -22.1     9
    routed input             pins over the slew limit 225
    after 102 splits, 2 sizes func    SS      -17.7      -260.7     31      17.8       0.0     0
    after 102 splits, 2 sizes func    FF      263.1         0.0      0     -11.1     -14.3     3
    after repair_design, 9 slew buffers   pins over the slew limit 0
    after setup repair       func     SS       10.3         0.0      0      18.8       0.0     0
    after hold repair        func     SS       10.3         0.0      0      20.8       0.0     0
    after hold repair        func     FF      239.4         0.0      0       5.8       0.0     0
    after hold repair        shift    SS     2607.8         0.0      0      11.8       0.0     0
    after hold repair        shift    FF     2763.1         0.0      0       7.5       0.0     0
    after hold repair        capture  SS     4476.7         0.0      0      19.2       0.0     0
    after hold repair        capture  FF     4671.1         0.0      0       5.0       0.0     0
    cells: 91771 in, 166 added, 61 resized; wires destroyed on 534 changed nets

The 108 drivers on the clock step's list were 106 gate copies and two
``BUFx6f`` leaf buffers; 102 gates had two flops or more and were split, and
the buffers went to ``BUFx12f``. ``spef_drop_nets.py`` dropped the 102 split
GCLK nets and grounded 11,348 coupling capacitors to them. With the cases
lifted, ``repair_design`` buffered 25 nets, and nine nets still had loads over
the limit on extraction and got a buffer at their loads' median; the count
then read 0 on the estimates of the new nets. Setup repair by sizing reached
+10.3 ps (59 cells, 47 of them Vt swaps); hold repair added 29 cells and left
the capture endpoint at -6.2 ps with 130.6 ps of setup slack, which the new
mend took with one delay cell. Every scene then met with its margin.

Routing
~~~~~~~

The first form of the routing step kept the wires of unchanged nets and
routed the 534 changed nets, as in run 11. It was tried on the routed
database of run 11 with the same repair (same figures as above). From its
log, violations after each iteration: 7,532 and 529, then DRT-1231 on
``u_key_store.g_row[0].row_q[28]/D`` (the same pin as in run 11); after its
net lost its wires, the second pass went 7,970, 969, 809, 462 and then 445 in
each of the last 58 iterations. Of the 445 markers, 287 were on M2 (227
shorts, 136 end-of-line keep-outs in all), and 290 lay within 1 um of a split
gate or its copy, 54 more within 3 um. ``ICGx5`` has its CLK pin and an
obstruction on M2, so a gate dropped among routed cells meets M2 wires
that the router did not take up again. That trial was stopped. The full
detailed route of run 11, from the global route, had gone from 30,864
violations to 0 in five iterations, so the routing step now takes every
signal net again from its guides (commit f1253ab).

In this run the routing step destroyed the wires of 87,028 nets and routed
them from their guides: 31,714 violations after the first iteration, then
5,242, 3,646, 84, 5, 4, 4 and 0, in 38 min 57 s of detailed routing; no
antenna violation; 51.9 min for the whole step with extraction and timing.
The routing is clean. Its timing on the new extraction is not
(``8_2_eco_timing.txt``)::

    stage                    mode     corner setup WNS  setup TNS  fail  hold WNS  hold TNS  fail
    routed and extracted     func     SS      -26.7      -251.0     36     -18.1       -65.5      5
    routed and extracted     func     FF      265.4         0.0      0     -50.3     -2296.3    109
    routed and extracted     shift    SS     2612.1         0.0      0     -18.1       -36.3      2
    routed and extracted     shift    FF     2764.9         0.0      0     -47.2      -518.3     27
    routed and extracted     capture  SS     4475.3         0.0      0     -18.1       -83.8     11
    routed and extracted     capture  FF     4672.0         0.0      0     -50.5     -2286.8    106
    routed and extracted     pins over the slew limit 111, over the capacitance limit 0, in any scene
    cells in the routed result: 91937

Why, read from the worst hold path at FF and SS with
``report_checks -format full_clock_expanded`` on the routed input and on the
ECO's result (same endpoints, each on its own extraction):

- ``clkbuf_leaf_6_clk_group1`` (``BUFx12f``) drove 16 gate copies with
  38.8 fF at SS in the routed input; after the splits it drove 32 with
  103.5 fF. Its output slew went from 54.8 to 107.2 ps at SS.
- The gate ``u_merge_array.g_run[9].g_entry[1].u_gate.u_cell_leaf3`` took
  29.1 ps at FF from the leaf buffer's output to its GCLK before and 85.4 ps
  after (wire and cell). The clock at
  ``u_merge_array.g_run[9].g_entry[1].stored_q[82]`` came at 246.9 ps at FF
  before and 299.4 ps after; at SS,
  ``u_merge_array.g_run[9].g_entry[3].stored_q[112]`` went from 362.0 to
  420.7 ps.
- The repair step had dropped only the split GCLK nets from its SPEF. The
  CLK nets kept their old extraction with the new gates' pins added and no
  wire to them, so its timing saw neither the doubled load nor the new
  wire, and its hold repair worked against a clock that routing then moved
  by 52 to 59 ps.

The clock step's splits are therefore off by default from commit f2ddd83
(``LEAF_SPLITS=0``): the gate copies on its list are reported and left as
they are, and only leaf buffers are sized. The routing from the guides
stays.

Second ECO, without leaf splits (commit f2ddd83)
------------------------------------------------

Repair
~~~~~~

The clock step listed the same 13 and 95 drivers; of them only the two
``BUFx6f`` leaf buffers were sized, and the 106 gate copies stand in the
summary as not resized. From ``reports/8_2_eco_timing.txt``::

    stage                    mode     corner setup WNS  setup TNS  fail  hold WNS  hold TNS  fail
    after 0 splits, 2 sizes  func     SS      -17.7      -260.7     31      18.7       0.0     0
    after 0 splits, 2 sizes  func     FF      263.2         0.0      0      -2.3      -3.3     2
    after repair_design, 10 slew buffers  func SS  -16.0   -206.5     28      20.7       0.0     0
    after repair_design, 10 slew buffers  pins over the slew limit 0, over the capacitance limit 0
    after setup repair       func     SS       10.3         0.0      0      20.7       0.0     0
    after hold repair        func     SS       10.3         0.0      0      21.9       0.0     0
    after hold repair        func     FF      239.4         0.0      0       5.1       0.0     0
    after hold repair        shift    SS     2607.8         0.0      0      11.8       0.0     0
    after hold repair        shift    FF     2763.1         0.0      0       7.5       0.0     0
    after hold repair        capture  SS     4475.9         0.0      0      19.4       0.0     0
    after hold repair        capture  FF     4670.4         0.0      0       5.1       0.0     0
    after legalization       (the same figures)
    cells: 91771 in, 77 added, 72 resized; wires destroyed on 351 changed nets

The two larger leaf buffers alone took the worst setup path from -22.4 to
-17.7 ps, as the splits had: the splits had added nothing to setup. The
repair reached the same +10.3 ps with 89 fewer new cells, and one capture
endpoint was again mended with a delay cell.

Routing
~~~~~~~

The routing step destroyed the wires of 87,211 nets and routed them from
their guides: 31,480 violations after the first iteration, then 5,110,
3,557, 106, 9 and 0, in 45 min 22 s of detailed routing (the machine also
ran the landing checks for part of it); no antenna violation; 59.4 min for
the step with extraction and timing. From ``8_2_eco_timing.txt``::

    stage                    mode     corner setup WNS  setup TNS  fail  hold WNS  hold TNS  fail
    routed and extracted     func     SS      -17.1      -116.1     18      20.9       0.0     0
    routed and extracted     func     FF      266.1         0.0      0       2.4       0.0     0
    routed and extracted     shift    SS     2611.5         0.0      0      10.3       0.0     0
    routed and extracted     shift    FF     2765.1         0.0      0       7.9       0.0     0
    routed and extracted     capture  SS     4472.4         0.0      0      17.4       0.0     0
    routed and extracted     capture  FF     4669.6         0.0      0       1.0       0.0     0
    routed and extracted     pins over the slew limit 3, over the capacitance limit 0, in any scene
    cells in the routed result: 91848

Hold met in every scene, the slew misses fell from 225 to 3, and setup at SS
lost 27.4 ps to the new routing, from +10.3 ps on the repair's estimates to
-17.1 ps on 18 endpoints. The worst path,
``u_merge_array.pick_head1_q[15]`` to ``u_merge_array.pick_head1_q[3]/D``,
is a wire-bound path of the run-queue pick logic: 38.5 ps of wire and 126 ps
of slew on its last net (``place5206``, 27.7 fF), and 117.4 ps in an
``OA22x2`` behind a ``BUFx10`` with 26 loads over 46.1 fF. The repair's
10 ps setup margin was set for the gap between the ECO's extraction and
sign-off's on the same wires; routing every net again moves each wire, and
that gap was 27 ps here. A second round of the ECO on this routed database
(repair on its own extraction, then routing again) is the next step; it was
not run in run 12.

Sign-off of the final database
------------------------------

``make -j3 gds views`` wrote the final database from the second ECO's
result, the GDS and the views; the LEF and the nine Liberty abstracts were
committed as the flow built them (commit e783cef), and the build was taken
forward to that commit. ``make -j3 signoff`` and ``make release`` then ran
side by side in the build of the clean clone. ``signoff run`` reports the
lock check as N/A there, because that build has no locked copy beside it to
compare; ``signoff lock`` in the working copy gave LOCK PASS (0 of 1 locked
files missing or changed).

Verdicts, as the two runs printed them::

    make signoff:  SIGNOFF OPEN rondavel_mrg (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record
    make release:  SIGNOFF FAIL rondavel_mrg (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults

Sign-off's failing items (``excerpts/12_worst_paths.txt``)::

    setup/func/SS: -0.017063 ns, u_merge_array.pick_head1_q[15]$_DFF_P_/QN to u_merge_array.pick_head1_q[3]$_DFF_P_/D; 18 of 44273 endpoints miss, by 0.1161 ns in all
    slew/func/SS: 3 pins over; worst u_merge_array.g_run[9].g_entry[4].u_gate.u_cell_leaf1/SE 0.3204 ns (at most 0.32)
    clock slew/func/TT: 70.021 ps (at most 60), u_merge_array.g_run[7].g_entry[0].stored_q[1]$_DFF_P_/CLK; 9 of 20170 pins over
    clock slew/shift/TT: 62.337 ps (at most 60), u_merge_array.credit_run[0]$_DFF_P_/CLK; 1 of 764 pins over

The slew items stand the same in shift and capture, and the func clock slew
item in capture. Every hold item passes, in func, shift and capture at SS
and FF: the ECO's hold repair held through the new routing. Sign-off's setup
figure equals the ECO's own check of the routed result (-17.1 ps, 18
endpoints).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, func, extracted
     - SS 286.5 to 372.0 ps, skew 85.6 ps (fail); TT 224.0 to 297.4 ps,
       73.4 ps; FF 189.0 to 259.5 ps, 70.5 ps
   * - clock report, capture, skew between groups
     - 88.5 ps at SS (fail, 80 ps), 73.5 ps at TT, 68.2 ps at FF
   * - SLVT share
     - 5.56% (pass)
   * - floorplan and chain rules
     - 30 of 30 each (pass)
   * - shift simulation of the final netlist
     - 20,158 flop states, no mismatch
   * - IR at 1.25 times the workload
     - VDD 0.875%, VSS 0.741% (pass)
   * - IR in shift
     - VDD 0.168%, VSS 0.156% (pass)
   * - scan_en timing and the shift-capture-shift simulation
     - pass in shift and capture at SS and FF; no mismatch
   * - four-state and key-bank row check
     - pass
   * - hold cells
     - pass as a report; 3,955 after the tree (4.66%, 2.73% outside the
       SRAM inputs), 4,374 in the final layout (5.11%, 3.15%)
   * - abstract against the block
     - 45 of 45 figures within 5 ps at SS, TT and FF in every mode (pass)

The capture skew between groups grew from 81.6 to 88.5 ps at SS: group 1's
tree (``clk_shift1``) carries the latest sink, and the ECO's routing of the
clock nets moved its earliest sinks 1 to 8 ps earlier. Excerpts:
``excerpts/12_clock_report.txt``, ``12_congestion.txt`` (global route, the
same as run 11), ``12_hold_cells.txt`` and ``12_worst_paths.txt``.
