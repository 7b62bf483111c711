Release 1.2 build: the mended RTL through sign-off
==================================================

This run finishes the layout run of record 23 (runs record Release 1.2
mends, section Layout run): the same clean clone and the same build folder,
``make -j4 signoff THREADS=12``, which had stopped in the timing ECO's
routing. Before it went on, the clone was advanced from 725b4a3 to 8e3d1fc,
whose later commits change documents only, and ``make -q`` showed
``8_2_eco_placed.odb`` up to date, so make went on from the ECO's routing.
It was advanced twice more while it ran, each time without a rebuild of
any stage before the one named:

* to c336134, after the views step stopped (section Views);
* to 0e157f1, which commits the views that this run built, before the
  sign-off run, so that sign-off's ``rebuilt`` check compares them.

Stages
------

File times of the build. The first part ran on the evening before (record
23), the rest from 01:17:

====================================================  ========  ========  ========
Stage                                                 Ended     Took      Run 22
====================================================  ========  ========  ========
synthesis (``1_synth.v``)                             19:55     4 min     4 min
floorplan, power grid, global and detailed place      20:19     24 min    22 min
scan groups, gate copies, chains (``6_scan.odb``)     20:33     1 min     0 min
                                                      (rerun
                                                      at
                                                      725b4a3)
tree with three balance rounds (``7_1_tree.odb``)     20:58     25 min    22 min
repair, hold in three modes, balance (``7_cts.odb``)  21:38     40 min    28 min
global route with repair and balance (``8_1_grt``)    22:14     36 min    27 min
detailed route (``8_route.odb``)                      23:14     60 min    35 min
timing ECO, repairs (``8_2_eco_placed.odb``)          23:42     28 min
timing ECO, routing (``8_2_eco.odb``), from 01:17     02:21     64 min    57 min
                                                                          (both)
clock buffer stage (``8_3_eco_clock.odb``)            03:37     76 min    54 min
Vt stage (``8_3_eco_vt.odb``)                         03:45     8 min     15 min
final database and GDS                                03:53     8 min     7 min
views (the second time, section Views)                04:19     19 min    15 min
sign-off run and the project's checks                 05:38     79 min    49 min
====================================================  ========  ========  ========

The layout stages after the tree took longer than run 22's at the same
thread count. Nothing else ran beside them but the landing checks of
record 23 in the evening.

Timing through the ECO stages
-----------------------------

Each ECO stage extracts its result and times it in func, shift and capture
at SS and FF (``excerpts/24_eco_stages.txt`` holds the three summaries).
Func setup at SS and the worst hold of any mode at FF:

==============================================  ==========  ==========================
Step                                            Setup WNS   Hold WNS
==============================================  ==========  ==========================
timing ECO, extracted input                     +0.1 ps     -24.1 ps (capture SS),
                                                            104 pins over the slew
                                                            limit
timing ECO, after its repairs                   +14.4 ps    +5.0 ps, no pin over the
                                                            slew limit
timing ECO, routed and extracted                +13.2 ps    -0.5 ps (capture FF, one
                                                            endpoint); 0 routing
                                                            violations
clock buffer stage, input                       +13.2 ps    no clock pin over 59.5 ps
                                                            at TT (largest 47.4 ps), so
                                                            no clock buffer and no
                                                            slew buffer
clock buffer stage, after hold repair           +13.2 ps    +5.0 ps (46 cells added)
clock buffer stage, routed and extracted        +9.9 ps     -1.5 ps (capture FF, one
                                                            endpoint); 0 routing
                                                            violations, largest clock
                                                            pin slew 48.6 ps at TT
Vt stage                                        +9.9 ps     +3.2 ps (capture FF) after
                                                            one hold swap
                                                            (``OR3x1`` LVT to RVT)
==============================================  ==========  ==========================

Release 1.1's run 21 read -14.3 ps of setup and 175 pins over the slew
limit at the ECO's input, and its clock buffer stage gave 12 clock pins a
buffer. On this layout every register clock pin stays under 50 ps at TT,
and the clock buffer stage only repaired hold.

Views
-----

The first views step stopped at every corner::

    Error: views.tcl, 103 the modes' SDCs set different driving cells or none: {} {{set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]}}

``flow/views.tcl`` read the driving cells from every file in
``constraints/``, and ``shift_groups.sdc`` (d335551) sets none. Since
c336134 it reads the three mode SDCs only. ``make views`` then wrote the
SPEF at SS, TT and FF, the nine Liberty abstracts and the LEF; the nine
Liberty files, the LEF and the chain file differ from release 1.1's and
are committed in 0e157f1. The delivered ``shift.sdc`` is ``shift.sdc``
followed by ``shift_groups.sdc``, byte for byte.

Sign-off
--------

``signoff run signoff/rondavel_mrg.toml --record -j 12`` on 0e157f1
printed::

    SIGNOFF PASS rondavel_mrg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with ``setup_slack_ns=0.009875 hold_slack_ns=0.002669 synth_cells=74231
cell_area_um2=15101 power_mw=38.615`` (``signoff.csv``; the slack,
electrical and clock items in ``excerpts/24_worst_paths.txt``). Against
release 1.1's run 22:

=====================================  =====================  =====================
Figure                                 run 24, release 1.2    run 22, release 1.1
=====================================  =====================  =====================
setup, func SS                         +9.9 ps                +11.0 ps
hold at FF, func, shift, capture       +4.3, +5.8, +2.7 ps    +4.3, +5.6, +3.0 ps
hold at SS, func, shift, capture       +17.5, +23.5, +7.9 ps  +10.9, +23.7, +10.5 ps
setup in shift and capture, SS         +4,710 and +4,364 ps   +4,685 and +4,470 ps
worst slew at SS                       319.6 ps (320)         313.4 ps
register clock pin slew at TT          48.6 ps (60)           37.8 ps
port skew, ``clk`` at SS               15.4 ps (58.8)
power, workload at TT                  38.615 mW              34.733 mW
IR, sign-off's check                   VDD 0.643%, VSS        VDD 0.507%, VSS
                                       0.494% (2.4%)          0.472%
DRC                                    deck clean on 98 of    the same
                                       486 windows
synthesized cells                      74,231                 73,615
cell area                              15,101 um2             14,766 um2
=====================================  =====================  =====================

The worst hold, +2.7 ps, is ``wr_ready`` into ``u_egress.count_q[2]`` in
capture at FF; the worst setup runs from the core reset synchronizer's
second stage to a clock gate enable in ``u_merge_array``. The sign-off
run took 79 minutes beside the project's checks (49 in run 22), most of it
the routing check's tiles at the end.

Project checks
--------------

``make signoff`` ran every project check beside the sign-off run. All but
one passed:

* the clock report in func, shift and capture at SS, TT and FF
  (``excerpts/24_clock_report.txt``): ``clk`` in func 308.9 to 346.5 ps
  with 37.6 ps of skew at SS, 240.4 to 273.6 ps (33.1 ps) at TT, 204.7 to
  236.0 ps (31.4 ps) at FF, against 350 ps and 80 ps; the capture groups
  41.5 ps apart at SS, 39.4 ps at TT and 38.9 ps at FF, against 80 ps;
* the SLVT share, 7.05% against 32% (release 1.1: 5.84%);
* the floorplan and chain rules, 30 of 30: 32 chains, eight a group;
* the shift simulation of the final netlist (32 chains of 630 to 631
  flops, 20,162 flop states and 3,134 ``scan_out`` bits, no mismatch) and
  the shift-capture-shift simulation;
* the four-state simulation, the key-bank row check (11 runs) and the ring
  status simulation (76,005 updates, no torn write);
* the shift group check on the delivered ``shift.sdc``, 12 pairs as
  expected (hold from an earlier group to a later one fails by the offset,
  -939.8 ps from group 0 to group 1);
* the IR check: at 1.25 times the workload (57.931 mW) VDD 0.959% and VSS
  0.851%, in shift (16.264 mW) VDD 0.172% and VSS 0.168%, against 3%;
* the ``scan_en`` check in shift and capture at SS and FF;
* the hold-cell count (``excerpts/24_hold_cells.txt``): after the tree
  4,310 cells (4.98%), 2,580 (2.98%) outside the SRAM inputs; in the final
  layout 4,733 (5.40%), 2,903 (3.31%) outside the SRAM inputs. Release
  1.1: 2.66% and 2.96%.

**The abstract check failed** (``excerpts/24_abstract_check.txt``). Of
its 45 summary figures (15 at each of SS, TT and FF), 33 stay within 5 ps.
The 12 misses are input setup and input hold in func and capture at every
corner, and each is ``rd_valid``, at 8 port figures a corner (rise and
fall, setup and hold, in the two modes):

=======  ===================  =========================
Corner   worst difference     figures over 5 ps
=======  ===================  =========================
SS       -10.37 ps (hold)     8
TT       -8.72 ps (hold)      8
FF       -7.45 ps (hold)      8
=======  ===================  =========================

Cause. The port drives one cell, the buffer ``wire1487``
(``BUFx12f_ASAP7_75t_SL``), which the placement stage's ``repair_design``
left 64.9 um east of the pin, about halfway to the logic that it drives at
(127.8, 57.5) um, so the port net is 65 um of wire into a 12 fF load. The abstract can give that net only as a lumped pin
capacitance (12.04 fF, against 2.56 fF in release 1.1, whose buffer stood
at the pin) and scalar constraints taken at the port slew, while the
block times the distributed wire. ``flow/cts.tcl`` already moves the port
buffers of the south pins to their pins for this reason, but no other
edge's. Every other port's load stands within 11.1 um of its pin on this
layout (``test_mode``, whose net is held by case analysis, aside).

The layout is what the abstract check reads, and the check was not
changed. The mend is a layout one: the buffer of every port, on every
edge, next to its pin, either in ``flow/cts.tcl`` (from the tree step on)
or by a scripted ECO on the routed database. Neither ran in this run.

What stays open
---------------

* The abstract check: ``rd_valid`` in func and capture, by up to 10.4 ps
  at SS (above).
* Hold cells outside the SRAM inputs: 3.31% in the final layout and 2.98%
  after the tree against 2% (``signoff/pending``); the share rose from
  release 1.1's 2.96%, with 745 cells in ``u_ingest`` (649) and 948 in the
  run-queue entries (751).
* The hold margin left for flat timing at the top: +2.7 ps (capture at FF),
  under the 4 to 6 ps that flat timing may take; +4.3 ps between registers
  in func at FF.
* The mutant check passed (29 of 30 and 20 of 20 caught); its one survivor
  is the falling-edge clock on the first stage of the ring's core-reset
  synchronizer, as in record 23.

``scripts/clock_slew.tcl`` on the final layout with the views' TT SPEF (a
diagnostic, run by hand after the sign-off run) reads 55.2 ps at worst on a
tree cell input (``clkpad_h190/A``), 3 tree pins over 52 ps and none over
60 ps; release 1.1 had one tree pin at 61.0 ps.

Record 25 (runs record Release 1.2: rd_valid's port buffer at its pin) mends
the abstract check on this layout.
