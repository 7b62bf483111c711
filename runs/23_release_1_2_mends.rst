Release 1.2 mends
=================

Three faults of release 1.1 were mended in RTL and constraints: a tie cost
one cycle more than the specification's tie schedule, the status field could
tear when a job ended and the next started a cycle later, and the shift
constraints timed a path from an earlier stagger group to a later one as a
1 ns setup instead of a hold check. Each mend has a test that fails on
release 1.1 and passes now. This record covers the RTL, bench and
constraint runs, and the first stages of the new RTL's layout, which did
not reach the end in this run (section Layout run).

Tie cost
--------

The resolver registered its result in the cycle the second key returned,
and the merge array applied it a cycle later, so the first winner that used
the new bits left in cycle 7. tie_done and tie_a_first now come straight
from the compare, and the merge array takes the result as the last gate on
the two runs of the pair (commit 57f5a36). The new bench run
``tie_latency`` runs each pair with a tie and as the same job with B1 one
lower in byte 7, so that the tag decides it. Verilator, ``RUNS = 12``:

=======================  ==================  ==================
Case (runs a and b)      release 1.1 RTL     57f5a36
=======================  ==================  ==================
11 and 0, two rows       6 cycles            5 cycles
11 and 2, two rows       6                   5
0 and 1, one row         7                   6
4 and 5, one row         7                   6
8 and 6, one row         7                   6
11 and 9, one row        stopped at five     6
                         errors
11 starved, then 0       not reached         10 against 5
0 starved, then 1        not reached         11 against 5
=======================  ==================  ==================

Built with ``RUNS = 16`` and 16 engine runs in the bench (rows 0 to 7 and 8
to 15), the same run passes: 5 cycles for 11 and 0, 11 and 2, 8 and 6, and
6 for 0 and 1, 4 and 5, 11 and 9. The merge rates rise with the shorter
ties:

===========================  ===============  ========
Bench run                    release 1.1 RTL  57f5a36
===========================  ===============  ========
``workload``                 868              883
``workload_slow_credits``    865              870
``ties``                     33               39
===========================  ===============  ========

The compare now feeds the merge loop. Post-synthesis at SS with ideal
clocks, the path from the resolver's key flags to the winner flops is
737 ps (slack +392 ps). At global placement of a copy with the new tie
logic and release 1.1's ring it is +30 ps, while the worst path, -21.4 ps
(TNS -77.7 ps), runs from the merge array's compare select
(``pick_head0_q``) to ``pick_head1_q``, a path the mend did not change.

Status crossing
---------------

armed and busy reached the ring through two synchronizers whose paths are
bounded only at 1,176 ps. The ring now toggles a flop at every ring edge,
and at each change of the synchronized toggle the core loads core reset,
busy and armed together into a snapshot that the next update reads
(commit 6f0aee6). ``tb/ring_status_tb.sv`` (``make ring-status-sim``) runs
the ring block alone over 500 ring phases per skew, with one status bit up
to 1.1 ns late, through job changes and core resets:

==============================  ================  ===================
Skew                            release 1.1 RTL   6f0aee6
==============================  ================  ===================
none, job change                0                 0
none, core reset                27 (wrote 111)    0
busy 0.3 ns late, job change    15 (000 written)  0
busy 1.1 ns late, job change    55                0
all skews and events            434, FAIL         0 of 76,005 updates
==============================  ================  ===================

Stagger groups in shift
-----------------------

``scripts/shift_group_check.tcl`` (``make shift-group-check``) builds one
scan link for each ordered pair of groups and reads the delivered shift
constraints at SS:

===============  ====================================  ===================================
Pair             release 1.1 ``shift.sdc``             delivered, d335551
===============  ====================================  ===================================
0 to 1           setup +858.3 ps, hold +9060.2 ps      setup +10858.3 ps, hold -939.8 ps
0 to 3           setup +2858.3 ps, hold +7060.2 ps     setup +12858.3 ps, hold -2939.8 ps
3 to 0           setup +6858.3 ps, hold +3060.2 ps     unchanged
verdict          FAIL, 6 of 12 pairs wrong             PASS, 12 pairs
===============  ====================================  ===================================

The multicycle lines were first put in ``shift.sdc`` itself. ``signoff run
--early`` on a ``6_scan.odb`` of the new RTL then failed::

    FAIL  exceptions   2 of 3 items passed, 318 s
            fail paths: 1 of 21 exceptions match no path in any mode: set_multicycle_path at constraints/shift.sdc:21 from constraints/shift.sdc:19

The block has no path between groups, so they moved to
``constraints/shift_groups.sdc``, which ``make views`` appends to the
delivered ``shift.sdc`` and which the group check reads. The block's own
sign-off reads ``shift.sdc`` without it.

Function sign-off
-----------------

``signoff run signoff/rondavel_mrg.toml --only lock,design,bench,coverage,mutants``
on the tree of d335551: lock 2 of 2, design 14 of 14, bench 19 of 19,
lines 100% (549 of 549), branches 98.1% (157 of 160), mutants 29 of 30
(96.7%) and control 20 of 20. The one survivor is the clock inversion of
the first flop of the ring's core-reset synchronizer, as before. The mirrored
tie-write term no longer survives. ``make four-state``, ``make
key-row-check`` (11 runs) and ``make model`` pass.

Scan groups
-----------

The first layout run of d335551 and the landing checks on it both stopped
in ``flow/scan_groups.py`` with ``macro groups did not settle``. Key banks
2 and 5 sit within a micron of the quadrant split's x cut, and fixing the
units that drive their inputs to one side moved the cut past them, so the
assignment alternated at every pass::

    iteration 0 cuts [141.02, 79.38, 100.98] ... (60162, 3) ... (60936, 2) ...
    iteration 1 cuts [141.94, 100.31, 69.8]  ... (60162, 1) ... (60936, 0) ...
    iteration 2 cuts [141.02, 79.38, 100.98] ... (60162, 3) ... (60936, 2) ...

The placement was the same at 8 and 12 threads. Commit 725b4a3 ends the
loop when an assignment comes round again and keeps the one that gave the
current cuts, and the scan report says so. Where the loop settles, nothing
changes. On this placement the groups hold 5,041, 5,041, 5,040 and 5,040
scan flops, and banks 5 and 2 stay in groups 0 and 1, just east of the cut.

Crossings
---------

Sign-off's crossing check reads the final database, so it was run once on
the layout run's ``6_scan.odb`` of 725b4a3, through a scratch copy of the
configuration that names that database (``signoff run ... --only
crossings``)::

    PASS  crossings    13 of 13 items passed, 157 s
    pass synchroniser/u_ring.sample_q | 1 crossings
    pass qualified/u_ring.snapshot_* | 5 crossings
    pass synchroniser/u_reset_sync.u_stage2 | 1 crossings

The check judges structure only, so the snapshot's stability rests on the
ring status simulation above and on the 1,176 ps bound of func.sdc.

Layout run
----------

``make -j4 signoff THREADS=12`` ran in a clean clone of d335551 with an
empty build folder from 19:51. It stopped in the scan-group step (section
Scan groups), and after the clone was advanced to 725b4a3 it went on from
that step at 20:32. It had not finished when this record was written, and
it was stopped there. Figures are func setup at SS and the worst hold of
the stage's modes, from the stages' own reports:

=================================  ==========  ==========  =========================
Stage                              Setup WNS   Hold WNS    Other
=================================  ==========  ==========  =========================
global placement, ideal clocks     -14.1 ps    \-          TNS -73.9 ps
detailed placement, ideal clocks   +3.7 ps     -14.9 ps    before any hold repair
tree repair (``7_2_repair``)       +0.4 ps     +9.8 ps
hold in shift, capture and func    +0.4 ps     +10.0 ps    every mode at 10 ps or more
routing stage (``8_1_grt``)        +18.7 ps    +0.6 ps     overflow 0, 42 pins over
                                                           the slew limit
detailed route (``8_route``)       \-          \-          0 violations at 23:14
timing ECO, extracted input        +0.1 ps     -24.1 ps    hold at capture SS, 104
                                                           pins over the slew limit
timing ECO, after its repairs      +14.4 ps    +5.0 ps     0 pins over the slew
                                                           limit, before its routing
=================================  ==========  ==========  =========================

Release 1.1's run 21 read -14.3 ps of setup and 175 pins over the slew limit
at the same input of the timing ECO. The stages after the timing ECO's
routing (clock buffer stage, Vt stage, final database, views) and the whole
sign-off run did not run on this RTL.

Record 24 (runs record Release 1.2 build) finishes this run.
