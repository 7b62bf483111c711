Release build from a clean clone
================================

Release 1.0 is commit a2438c7. This run built it from a clean clone of that
commit: ``git clone`` into an empty folder,
``build/`` a link to an empty folder outside the checkout, then ``make
signoff THREADS=8``, which built every stage from synthesis to the final
database, the GDS and the views and ran ``signoff run --record`` and the
project's checks, and ``make release`` in the same build once ``make
signoff`` had reached its checks. The flow of a2438c7 differs from run 14's
(commit 0d1f8e8) only in the text of one summary line of the clock buffer
stage, which prints its target to 0.1 ps.

For the first 26 minutes the landing checks (``.ci/run``, on a clean clone
of the same commit) shared the machine with it, and between 02:04 and 04:57
the tree experiments of runs 16 and 17 and their timing diagnostics, at 2
to 4 threads each.

``make signoff`` runs its checks one after the other unless make is given
jobs. Once it had built the views and started them (05:50), it was stopped
and started again as ``make -j3 signoff THREADS=8`` in the same build,
which found every stage up to date and ran the checks three at a time, with
``make release`` beside them, as run 14 did.

Stages
------

File times of the build, at 8 threads:

==================================================  ========  ========
Stage                                               Ended     Took
==================================================  ========  ========
synthesis (``1_synth.v``)                           01:45     2 min
floorplan, power grid, global and detailed place    02:01     16 min
scan groups, gate copies, chains (``6_scan.odb``)   02:02     1 min
clock tree, repair and hold (``7_cts.odb``)         02:19     17 min
global route with repair (``8_1_grt.odb``)          02:42     23 min
detailed route (``8_route.odb``)                    03:22     40 min
timing ECO, repair and routing (``8_2_eco.odb``)    04:23     61 min
clock buffer stage (``8_3_eco_clock.odb``)          04:55     32 min
Vt stage (``8_3_eco_vt.odb``)                       05:08     13 min
final database and GDS                              05:14     6 min
views (three extractions, nine Liberty abstracts)   05:50     36 min
==================================================  ========  ========

Same result as run 14
---------------------

Every database from synthesis to the tree (``1_synth.v`` to
``7_cts.odb``) is byte for byte the file of run 12's build, which run 14's
layout comes from. The global-route and detailed-route databases differ in
their bytes, but the routing logs report the same totals (1,091,109 um of
wire and 1,099,489 vias after detailed routing) and the same guides
(``8_route.guide`` byte for byte). The summaries of the three ECO stages
(``reports/8_2_eco_timing.txt``, ``8_3_eco_clock.txt``, ``8_3_eco_vt.txt``)
equal run 12's and run 14's but for paths, run times and the clock buffer
stage's target, which its summary now prints as 59.5 ps, and
``9_final.def`` is byte for byte run 14's. The GDS differs in its header
only, which holds the time it was written (byte 16 on). The abstract LEF
and the nine Liberty abstracts are byte for byte the committed files of
``views/``.

Sign-off
--------

Verdicts, as the runs printed them::

    make signoff (signoff run --record): SIGNOFF PASS rondavel_mrg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make release:                        SIGNOFF PASS rondavel_mrg: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``make -j3 signoff`` took 53 min and ``make release`` 52 min side by side
(05:50 to 06:44). Every item of the slack, electrical and clocks groups
reads as in run 14's report (the excerpt equals one made the same way from
run 14's ``report.json``). The ``signoff run --record`` record
(``runs/signoff.csv``) came out byte for byte the committed one of run 14.

Worst items (``excerpts/15_worst_paths.txt``)::

    setup/func/SS 0.007823 ns (at least 0), u_merge_array.g_run[7].g_entry[1].stored_q[123]$_DFF_P_/QN to u_merge_array.pick_head1_q[3]$_DFF_P_/D
    output_setup/func/SS 0.12513 ns (at least 0), u_reset_sync.u_stage2/QN to rd_ready
    hold/func/FF 0.005011 ns (at least 0), u_ingest.issue_q[9]$_SDFF_PP0_/QN to u_key_store.g_bank[5].wdata_q[9]$_DFF_P_/D
    output_hold/func/FF 0.033976 ns (at least 0), u_egress.out_q[260]$_DFF_P_/QN to wr_data[260]
    hold/shift/FF 0.008042 ns (at least 0), u_value_store.rd_ret$_SDFF_PN0_/QN to u_merge_array.before_q[72]$_DFF_P_/SI
    output_hold/shift/FF 0.077991 ns (at least 0), u_merge_array.credit_run[2]$_DFF_P_/QN to rd_credit_run[2]
    hold/capture/FF 0.005233 ns (at least 0), u_merge_array.g_run[11].g_entry[0].stored_q[72]$_DFF_P_/QN to u_fetch.g_queue[6].stored_q[68]$_DFF_P_/D
    output_hold/capture/FF 0.029238 ns (at least 0), u_egress.out_q[260]$_DFF_P_/QN to wr_data[260]
    slew/func/SS 0 pins over; worst u_key_store.g_row[1].u_row_gate.u_cell_leaf29/SE 0.3197 ns (at most 0.32)
    slew/func/TT 0 pins over; worst u_key_store.g_row[1].u_row_gate.u_cell_leaf29/SE 0.3135 ns (at most 0.32)
    slew/shift/TT 0 pins over; worst u_key_store.g_row[1].u_row_gate.u_cell_leaf29/SE 0.3135 ns (at most 0.32)
    slew/func/TT 59.294 ps (at most 60), u_merge_array.g_run[7].g_entry[1].stored_q[111]$_DFF_P_/CLK; 0 of 20170 pins over
    slew/shift/TT 45.553 ps (at most 60), u_ring.u_request_sync.u_stage1/CLK; 0 of 764 pins over

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, func, extracted
     - SS 286.5 to 373.1 ps, skew 86.7 ps (fail); TT 224.0 to 297.3 ps,
       73.4 ps; FF 189.0 to 259.5 ps, 70.5 ps
   * - clock report, capture, skew between groups
     - 89.6 ps at SS (fail, 80 ps), 73.5 ps at TT, 68.2 ps at FF
   * - SLVT share
     - 5.62% (pass)
   * - floorplan and chain rules
     - pass, every rule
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
       SRAM inputs), 4,387 in the final layout (5.13%, 3.16%)
   * - abstract against the block
     - 45 of 45 figures within 5 ps at SS, TT and FF in every mode (pass)

``make signoff`` fails as a target on the clock report at SS (func and
capture), the project's own check, with run 14's figures; the clock report
excerpt equals run 14's line for line but its title.

Excerpts: ``excerpts/15_worst_paths.txt``, ``15_clock_report.txt`` and
``15_hold_cells.txt``. ``runs/signoff.csv`` is the record that this run's
``make signoff`` wrote.
