Release 1.1 build: the designed tree through sign-off
=====================================================

Run 20 took the designed upper tree (trial P) through detailed routing and
the timing ECO, and stopped in the clock buffer stage, whose routing of 25
hold cells stalled at 45 violations. This run makes that stage converge,
finds and repairs the slew misses that the ECO's routing left, previews the
result through sign-off's timing on run 20's databases, and builds the
release from a clean clone.

Two changes to the clock buffer stage
-------------------------------------

Both are in ``flow/eco_clock_buffers.tcl`` and touch no other stage.

1. Routing (commit 5cdca46). The stage routed again only the nets that its
   buffer step changed, and the router kept the old wires round the new
   cells, as the timing ECO's own routing did in runs 11 and 12 before it
   routed every net again. The stage now destroys the wires of every
   signal net and routes them from their global route, as
   ``flow/eco_route.tcl`` does. The buffer step's incremental global route
   leaves a guide on every net that has wires.
2. Slew (commit 3bedfe5). Timed on the ECO's extraction, run 20's ECO
   result had 19 input pins over the 320 ps slew limit at SS, against none
   on the ECO's own estimate before its routing (``report_check_types
   -max_slew -violators`` on ``8_2_eco.odb`` with ``8_2_eco.spef``):

   * 12 SE pins of gate copies in ``u_merge_array`` runs 4 and 11, all on
     ``net19903``, driven by a repair buffer (``load_slew19904``,
     ``BUFx16f_ASAP7_75t_R`` at x = 141 um) whose 22 loads reach out to
     x = 37.6 um: 321.9 to 390.5 ps;
   * 7 data pins on ``net10078``, driven by a ``BUFx10_ASAP7_75t_L`` with
     29 loads over 46 x 17 um: 321.5 to 334.3 ps.

   The Vt stage's slew step swaps a driver to SLVT, which gains about a
   sixth at most, and does nothing to a driver that is SLVT already. The
   buffer step now reads the violators in every scene on that extraction,
   and gives each such net one ``BUFx12f_ASAP7_75t_R`` at the median of its
   loads over the limit, which takes them over, as the timing ECO does on
   its estimate. The hold repair follows, so it sees the new buffers.

Preview on run 20's databases
-----------------------------

In run 20's build (trial P, flow of 503cb8c with run 20's databases; not
a clean clone), the changed stage ran its buffer and routing steps at 4
threads from ``8_2_eco.odb``, and the Vt stage, the final stage and the
GDS followed (``make gds``); then ``signoff run --only timing`` and
``scripts/clock_report.tcl`` with sign-off's own extraction
(``parasitics/SS.spef`` and so on of that sign-off run).

* Buffer step: 2 slew buffers (``net19903``: 12 loads, buffer at (75.0,
  83.3) um; ``net10078``: 7 loads, at (198.3, 111.4) um); on the estimate
  the pins over the slew limit went from 19 to 0 and func SS setup from
  -6.4 to +5.3 ps, since the worst path ran through ``net10078``. The hold
  repair then added 25 ``HB4xp67`` cells, as in run 20 (its RSZ-0032 line
  counts 19; the 27 new instances, two of them the slew buffers, were
  listed by name against ``8_2_eco.odb``).
* Routing: every signal net routed again (87,847 nets with wires), 28,766
  violations after the first pass, 0 after the 7th iteration; 0 antenna
  violations.
* Extracted: pins over the slew limit 0 in every scene; func SS setup -1.9
  ps on one endpoint; hold at least +3.0 ps (capture FF); register clock
  pin slew at TT 37.8 ps at most.
* Vt stage: 3 cells swapped; func SS setup +11.0 ps, every other figure as
  extracted.
* ``signoff run --only timing``: SIGNOFF PARTIAL with 8 of 8 timing checks
  passed (parasitics, electrical, corners, slack, clocks, sdc, constrained,
  exceptions); setup slack 0.011 ns, hold slack 0.003 ns, clock pin slew
  37.8 ps.
* ``scripts/clock_report.tcl`` on ``9_final.odb`` with sign-off's SPEF per
  corner, ``clk`` in func: SS 294.9 to 326.5 ps, 31.6 ps skew; TT 229.8 to
  257.0 ps, 27.2 ps; FF 195.4 to 221.6 ps, 26.2 ps; capture groups 47.3 ps
  apart at SS.

Release build
-------------

The release was built in a clean clone: ``git clone`` into an empty
folder, ``build/`` a link to an empty folder outside the checkout, then
``make signoff THREADS=12`` from 23:06 on, at commit 5cdca46 (the routing
change). Commit 3bedfe5 (the slew buffers), which changes
``flow/eco_clock_buffers.tcl`` alone, was pulled into the clone at 23:33,
while the flow was in the scan and tree steps, 3 h before the clock buffer
stage started. When ``make signoff`` reached the views (03:46), it
was stopped and ``make -j4 views THREADS=12`` built them, with ``make
layout-image`` beside; the abstract LEF and the nine Liberty abstracts were
then committed as b2d2aef (``views/`` alone, which no stage reads),
pulled into the clone, and ``make -j4 signoff THREADS=12`` found every
stage up to date and ran ``signoff run --record`` and the project's checks.
Sign-off's ``rebuilt`` check holds the committed views equal to the built
ones, so they have to be committed before that check runs (release 1.0's
came from run 14's build, and run 15 rebuilt them byte for byte). For
about three hours the preview above shared the machine at 4 threads.

The build repeats runs 19 and 20 where their flow is the same: every
database up to ``7_cts.odb`` is byte for byte trial K's and trial P's
(built at 4 to 6 threads), the routing stage's log gives the same figures
as trial P's (setup +33.2 ps, hold -2.0 ps at FF, one pad round of 119
pads out and 133 cells in), detailed routing the same 1,066,106 vias, and
the timing ECO's summary (``reports/8_2_eco_timing.txt``) equals trial P's
line for line but for its paths. The clock buffer stage's summary equals
the preview's, with 2 slew buffers and 25 hold cells, 0 routing violations
and the same figures after extraction; so does the Vt stage's (3 cells
swapped, func SS setup +11.0 ps). ``9_final.def`` is byte for byte the
preview's, though the preview's clock buffer stage routed at 4 threads.

Stages
~~~~~~

File times of the build, at 12 threads (``make signoff`` started at
23:06):

====================================================  ========  ========
Stage                                                 Ended     Took
====================================================  ========  ========
synthesis (``1_synth.v``)                             23:09     3 min
floorplan, power grid, global and detailed place      23:30     21 min
scan groups, gate copies, chains (``6_scan.odb``)     23:31     1 min
tree with three balance rounds (``7_1_tree.odb``)     23:52     21 min
repair, hold in three modes, balance (``7_cts.odb``)  00:20     28 min
global route with repair and balance (``8_1_grt``)    00:47     27 min
detailed route (``8_route.odb``)                      01:24     37 min
timing ECO, repair and routing (``8_2_eco.odb``)      02:25     61 min
clock buffer stage (``8_3_eco_clock.odb``)            03:25     60 min
Vt stage (``8_3_eco_vt.odb``)                         03:38     13 min
final database and GDS                                03:46     8 min
views, ``make -j4 views``                             04:02     16 min
====================================================  ========  ========

The clock buffer stage's time is its own summary's (59.9 min); its database
keeps the time of its routing step (03:22).

Sign-off
~~~~~~~~

``make -j4 signoff THREADS=12`` (at b2d2aef) ran 49 min, 04:02 to 04:51.
Its sign-off run printed::

    SIGNOFF PASS rondavel_mrg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with the figures ``setup_slack_ns=0.010961 hold_slack_ns=0.002993
synth_cells=73615 cell_area_um2=14766 power_mw=34.733``. Every project
check passed but one: the clock report in every mode at SS, TT and FF
(``excerpts/21_clock_report.txt``), the SLVT share (5.84%), the floorplan
and chain rules (30 of 30), the shift simulation of the final netlist
(20,158 flop states, no mismatch) and the shift-capture-shift simulation,
the four-state simulation, the key-bank row check, the ``scan_en`` check in
shift and capture at SS and FF, the hold-cell count and the abstract check
(45 of 45 figures within 5 ps). The IR check failed to run its func half:
``scripts/power.mk`` made the two files of the workload simulation as two
targets of one rule, so ``make -j4`` ran the simulation twice at once in
one folder, one run read the other's half-written VCD and stopped
(``ValueError`` in ``read_vcd``), and ``ir-func`` was not made; the shift
half passed. Commit 25c2619 makes the two files one grouped target. With
it pulled into the clone, the workload's outputs moved aside and the IR
folder removed, ``make ir-check THREADS=12`` ran both halves again in the
same build: at 1.25 times the workload VDD 0.904% and VSS 0.693%, in shift VDD 0.171% and
VSS 0.154%, all four under 3% (14 min). Its workload activity file came out
byte for byte the one that the race's surviving run had written.

Release 1.1 is therefore commit 25c2619: its flow and views are those of
b2d2aef, and it differs only in ``scripts/power.mk``.

Figures on the final layout, against release 1.0 (run 15):

======================================  ====================  ====================
Figure                                  Run 21                Run 15
======================================  ====================  ====================
clk in func at SS, insertion and skew   294.9 to 326.5, 31.6  286.5 to 373.1, 86.7
clk in func at TT                       229.8 to 257.0, 27.2  224.0 to 297.3, 73.4
clk in func at FF                       195.4 to 221.6, 26.2  189.0 to 259.5, 70.5
capture groups apart at SS              47.3 ps               89.6 ps
setup, func SS                          +11.0 ps              +7.8 ps
hold at FF: func, shift, capture        +4.3, +5.6, +3.0 ps   +5.0, +8.0, +5.2 ps
worst slew at SS                        313.4 ps              319.7 ps
clock pin slew at TT (register pins)    37.8 ps               59.3 ps
IR at the workload, VDD and VSS         0.507%, 0.472%        0.671%, 0.673%
hold cells, outside the SRAM inputs     2.96%                 3.16%
standard cells in the final layout      85,730                85,556
SLVT share                              5.84%                 5.62%
======================================  ====================  ====================

The worst items of the slack, electrical and clocks groups are in
``excerpts/21_worst_paths.txt``, the ECO stages' summaries in
``excerpts/21_eco_stages.txt`` and the hold cells by class in
``excerpts/21_hold_cells.txt``.

What stays open
---------------

* Hold cells outside the SRAM inputs: 2.66% after the tree and 2.96% in
  the final layout, against 2% (``excerpts/21_hold_cells.txt``; release
  1.0: 2.73% and 3.16%). The designed tree cut the skew to a third, but the
  hold repair still adds cells on 2,132 functional paths.
* The hold margin left for flat timing at the top is +3.0 ps (capture at FF, run 21), under
  the 4 to 6 ps that flat timing may take (RONDAVEL-MRG integration notes,
  section Hold margin at the top).
* One tree pin is over 60 ps of slew at TT on the final layout
  (``scripts/clock_slew.tcl`` with the views' TT SPEF): the input of
  ``clkcluster_group2_8_0`` at 61.0 ps, on the net of the ``BUFx16f`` tap
  ``clktap_group2_8_0``, which the slew repair has no larger step for; the
  next is a pad's input at 51.4 ps. Sign-off's clock pin slew check reads
  the register and macro clock pins, worst 37.8 ps, and passed.
* No ``make signoff`` has run from a fresh clone of the release commit
  itself: the clone of this run was advanced three times, as said above,
  and its IR check ran again after the fix to ``scripts/power.mk``.
* ``doc/power.rst`` still shows run 10's drop maps and figures; run 21's
  maps were drawn in its build (``ir/ir_*_v*.png``) and not committed.
