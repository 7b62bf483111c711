Release 1.1 from a fresh clone
==============================

Run 21 built release 1.1 in a clean clone, but the clone was advanced three
times while it ran, and its IR check ran a second time after a fix to
``scripts/power.mk`` (runs record Release 1.1 build: the designed tree
through sign-off). This run is the one command from a fresh clone that run
21 was not: ``git clone`` of main at d90b8f6 into an empty folder, ``build/``
a link to an empty folder outside the checkout, then::

    make -j4 signoff THREADS=12

from 05:51 on, with nothing pulled, stopped or run again by hand. At d90b8f6
the flow, the constraints and the views are those of 25c2619, the commit
that run 21 named as the release; the later commits change the docs, one
Makefile comment and ``views/scan_chains.txt``, which now holds the chain
file of the designed tree. ``-j4`` lets make build the nine views and run
the project's checks side by side; the stages themselves run one after the
other, as each reads the one before.

Repeatability
-------------

The run repeats run 21 at the same thread count:

* ``1_synth.v``, ``4_gpl.odb``, ``5_place.odb``, ``6_scan.odb``,
  ``7_1_tree.odb``, ``7_3_shift.odb``, ``7_cts.odb`` and the chain file are
  byte for byte run 21's.
* ``8_1_grt.odb`` and ``8_route.odb`` differ from run 21's in 905 and 583
  bytes of about 100 MB, while the logs of the global route, detailed
  route and timing ECO equal run 21's line for line but for run times and
  memory. ``8_route.odb`` written out as DEF (``odb.write_def``) is byte
  for byte run 21's, so the bytes lie outside the placed and routed design.
* ``9_final.def`` and ``9_final.v`` are byte for byte run 21's. The GDS
  equals run 21's record for record but for the dates in its library and
  structure headers.
* The nine Liberty views and the LEF equal the committed ones in
  ``views/``, and so does the chain file.
* The nine clock reports and the IR check's figures and drop maps equal run
  21's but for the build paths that they print.

Stages
------

File times of the build (``make -j4 signoff THREADS=12`` started at
05:51), against run 21:

====================================================  ========  ========  ========
Stage                                                 Ended     Took      Run 21
====================================================  ========  ========  ========
synthesis (``1_synth.v``)                             05:55     4 min     3 min
floorplan, power grid, global and detailed place      06:17     22 min    21 min
scan groups, gate copies, chains (``6_scan.odb``)     06:17     0 min     1 min
tree with three balance rounds (``7_1_tree.odb``)     06:39     22 min    21 min
repair, hold in three modes, balance (``7_cts.odb``)  07:07     28 min    28 min
global route with repair and balance (``8_1_grt``)    07:34     27 min    27 min
detailed route (``8_route.odb``)                      08:09     35 min    37 min
timing ECO, repair and routing (``8_2_eco.odb``)      09:06     57 min    61 min
clock buffer stage (``8_3_eco_clock.odb``)            10:00     54 min    60 min
Vt stage (``8_3_eco_vt.odb``)                         10:15     15 min    13 min
final database and GDS                                10:22     7 min     8 min
views                                                 10:37     15 min    16 min
sign-off run and the project's checks                 11:26     49 min    49 min
====================================================  ========  ========  ========

5 h 35 min in all. Beside it ran only the hold diagnostic below (2
threads, about 25 minutes during placement and the tree) and the two DEF
writes above (one thread, a few minutes during the timing ECO).

Sign-off
--------

The sign-off run printed::

    SIGNOFF PASS rondavel_mrg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with ``setup_slack_ns=0.010961 hold_slack_ns=0.002993 synth_cells=73615
cell_area_um2=14766 power_mw=34.733``, run 21's figures. ``make`` ended
with status 0, and the log holds no FAIL line. Every project check passed:

* the clock report in func, shift and capture at SS, TT and FF: ``clk`` in
  func 294.9 to 326.5 ps with 31.6 ps of skew at SS, 229.8 to 257.0 ps
  (27.2 ps) at TT, 195.4 to 221.6 ps (26.2 ps) at FF; capture groups 47.3
  ps apart at SS (``excerpts/21_clock_report.txt`` holds the same lines);
* the SLVT share, 5.84% against 32%;
* the floorplan and chain rules, 30 of 30: 32 chains, eight a group, 629
  to 630 flops;
* the shift simulation and the shift-capture-shift simulation of the final
  netlist;
* the four-state simulation and the key-bank row check (10 of 10 tests);
* the IR check, both halves in this run: at 1.25 times the workload VDD
  0.904% and VSS 0.693%, in shift VDD 0.171% and VSS 0.154%;
* the ``scan_en`` check in shift and capture at SS and FF;
* the hold-cell count: 4,008 cells (4.70%), 2,263 (2.66%) outside the
  SRAM inputs after the tree; 4,311 (5.03%) and 2,539 (2.96%) in the final
  layout;
* the abstract check, 45 of 45 figures within 5 ps.

Sign-off's ``rebuilt`` check passed 10 of 10 items against the committed
views. Release 1.1 is therefore commit d90b8f6, the commit that this run
cloned. 25c2619, which run 21 named, has the same flow, constraints and
Liberty views, but its ``views/scan_chains.txt`` is still release 1.0's
chain file; the designed tree's chain file came in c696c8c.

Hold cells by kind of path
--------------------------

``make hold-causes`` (commit 0865077) lists the endpoints under the hold
repair's 10 ps margin on the databases that the func and the capture
repair read, and puts each in one class: SRAM input, input port, launch and
capture flop in the same scan group, or in different groups. It ran at 2
threads on copies of run 21's ``7_1_tree.odb`` and ``7_3_shift.odb``, which
are byte for byte this run's (``excerpts/22_hold_causes.txt``).

===============================  ======================  ======================
Class                            func, before repair     capture, after func
===============================  ======================  ======================
all endpoints under 10 ps        3,143                   1,436
SRAM input                       1,677                   0
input ports                      803 (780 ``rd_data``)   385 (358 ``rd_data``,
                                                         27 ``scan_en``)
same scan group                  289                     351
across scan groups               369                     700
other                            5                       0
===============================  ======================  ======================

* In func, the 780 ``rd_data`` endpoints are the ``u_ingest`` skid flops,
  at -20.5 to -38.0 ps. The functional constraints give the read stream a
  minimum input delay of 0 against the mean clock arrival, so the port path
  is a buffer and a wire against a capture clock that arrives with the
  skew, the 5% derate and the 8 ps hold uncertainty. ``u_ingest`` holds
  649 of the 2,132 hold cells on functional data in run 21's final layout
  (``excerpts/21_hold_cells.txt``).
* In capture, 1,316 of the 1,436 endpoints already meet hold and sit at 0
  to 10 ps, under the margin. 700 run across scan groups, 381 of them from
  run-queue entry 1 (group 1) to entry 0 (group 3) in ``u_merge_array``. In
  capture each group takes its clock from its own shift pin, so two groups'
  clock paths share no cell, and no common-path credit offsets the derate
  on the two full insertion delays.

Both causes lie outside what release 1.1 keeps frozen: the scan group of
every flop, and the constraints. The hold-cell row in ``signoff/pending``
names them as the next steps.

What stays open
---------------

* Hold cells outside the SRAM inputs: 2.96% in the final layout against 2%,
  with the causes above (``signoff/pending``).
* The hold margin left for flat timing at the top is +3.0 ps, on
  ``rd_data[15]`` into ``u_ingest.g_skid[1]`` in capture at FF, under the 4
  to 6 ps that flat timing may take; the worst hold between registers at
  FF is +4.3 ps (func). One tree pin reads 61.0 ps of slew at TT (run 21's
  figures, on the same final layout).
* The mutant check passed (29 of 30 and 19 of 20 caught), and its notes
  name two survivors that no bench test kills yet:

  - survivor 2: in ``rtl/mrg_sync.sv`` line 11, the clock of the first
    stage of the core reset synchronizer in ``u_ring`` inverted;
  - survivor 106: in ``rtl/mrg_merge_array.sv`` line 262, the term
    ``tie_done & (tie_a == j) & (tie_b == i)`` of ``tie_write`` stuck at
    0, in the logic of ``before_hold``.

  Both were in run 21's report too; the integration notes (section Known
  weaknesses) give why the bench does not see them.
