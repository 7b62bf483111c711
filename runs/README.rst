Runs
====

Each row is one run of the flow or of the bench that decided something. Timing is
at SS for setup and FF for hold, with ideal clocks before the tree. A dash means
the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis <01_first_synthesis.rst>`_, 16 runs
     - 59ad9ba
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,652
   * - `First synthesis <01_first_synthesis.rst>`_, 12 runs
     - 59ad9ba
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21,056
   * - `Placement at 16 runs <02_placement_16_runs.rst>`_
     - 9384f3a
     - detailed placement
     - -1.1
     - -1.1
     - -14.9
     - \-
     - \-
     - 29,237
   * - `Placement at 12 runs <03_placement_12_runs.rst>`_
     - 3e23044
     - detailed placement
     - +6.7
     - 0
     - -14.9
     - \-
     - \-
     - 23,090

   * - `Scan groups and chains <04_scan_groups_and_chains.rst>`_
     - 10d327c
     - scan stitching
     - \-
     - \-
     - -14.5 (shift, FF)
     - \-
     - \-
     - 23,090

   * - `First clock tree trial <05_first_clock_tree_trial.rst>`_
     - 13f8148
     - clock tree, stopped in repair
     - -104.5
     - not read
     - -292.5
     - \-
     - \-
     - \-

   * - `Clock tree balancing <06_clock_tree_balancing.rst>`_
     - 9ce1062
     - clock tree and post-tree repair
     - -85.7
     - -85.7
     - -6.2
     - \-
     - \-
     - \-
   * - `First routed layout <07_first_routed_layout.rst>`_
     - c3161a3
     - detailed route and routing ECO
     - -1.3 (global route)
     - -1.3
     - +4.0
     - 0
     - 1 router marker
     - 15,519
   * - `Whole sign-off <08_whole_signoff.rst>`_
     - f8c6c4d
     - final database, GDS, views, make signoff
     - -63.1
     - -484
     - -9.2 (func), -184.9 (shift)
     - 0
     - 1 router marker, deck clean
     - 15,519
   * - `Gate copies and hold by mode <09_gate_copies_and_mode_hold.rst>`_
     - d7af774
     - global route, stopped (overflow in the ring block)
     - +3.1 (after the tree)
     - 0
     - +8.8
     - 131 edges after 5 passes
     - \-
     - \-
   * - `Routed sign-off with the new tree <10_routed_signoff.rst>`_
     - 528ee6e
     - final database, GDS, views, signoff run and own checks
     - -33.4
     - -559
     - -3.8 (func), -7.0 (capture)
     - 0
     - 0 router markers, deck clean
     - 14,553
   * - `Timing ECO <11_timing_eco.rst>`_, clean clone
     - bb420df to route, a24b996 from the final stage
     - detailed route, final database, GDS, views, make signoff and make release; the timing ECO (+10.5 before its routing) did not route clean
     - -22.4
     - -279
     - -2.3 (func), -5.9 (capture)
     - 0
     - 0 router markers
     - \-
   * - `Timing ECO with leaf splits, every net routed again <12_eco_leaf_splits.rst>`_, clean clone
     - f1253ab to route and first ECO, f2ddd83 second ECO
     - detailed route (as run 11), first ECO with 102 leaf splits (routed clean, hold -50.3 at FF), second ECO without splits routed clean; final database, GDS, views, make signoff (OPEN on slack, clocks, electrical) and make release
     - -17.1
     - -116
     - +1.0 (capture), +2.4 (func)
     - 0
     - 0 router markers, deck clean
     - \-
   * - `Second ECO round: clock buffers and Vt swaps <13_eco_clock_buffers_vt.rst>`_, the build of run 12
     - a3ffb6d (ECO stages), 04ace9b (views and open items)
     - clock buffer stage (changed nets routed again) and Vt stage on run 12's routed ECO result; final database, GDS, views, make signoff (PASS) and make release
     - +7.8
     - 0
     - +5.0 (func and capture at FF)
     - 0
     - 0 router markers, deck clean
     - \-
   * - `Clock buffers for the pins over the limit only <14_clock_buffer_target.rst>`_, a second build from run 12's routed ECO result
     - 0d1f8e8
     - clock buffer stage with the target at the sign-off limit, Vt stage; final database, GDS, views, make signoff (PASS) and make release
     - +7.8
     - 0
     - +5.0 (func at FF)
     - 0
     - 0 router markers, deck clean
     - \-
   * - `Release build from a clean clone <15_release_clean_clone.rst>`_, release 1.0
     - a2438c7
     - every stage from a clean clone to the final database, GDS and views; make signoff (PASS) and make release; the final layout is run 14's byte for byte
     - +7.8
     - 0
     - +5.0 (func at FF)
     - 0
     - 0 router markers, deck clean
     - \-
   * - `Leaves capped by extent and padding on a global route <16_leaf_extent_route_padding.rst>`_, tree stage only, not taken into the flow
     - a2438c7 with ``excerpts/16_tree_experiment.diff``
     - global route
     - +41.2 (global-route estimate)
     - 0
     - +8.5 (func at FF, global-route estimate)
     - 0
     - \-
     - \-
   * - `Padding on the routing stage's own global route <17_route_stage_padding.rst>`_, routing stage only, not taken into the flow
     - 26ef431 with ``excerpts/17_route_padding.diff``
     - global route, stopped in its third padding round (not converging)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Designed upper tree: H-tree trials <18_designed_upper_tree.rst>`_, trial A through detailed routing
     - the commit that lands the record, with the settings in its table
     - detailed route (trial A), tree stage (trials B to H)
     - +15.8 (global route)
     - 0.0
     - +10.5 (global route)
     - 0
     - 0
     - \-
   * - `Balance on the global route <19_route_balance.rst>`_, tree stage and routing stage's global route
     - the commit that lands the record, with the settings in its table
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Clock balance with the hold cells in place <20_balance_after_hold.rst>`_, trial P through the timing ECO
     - 503cb8c (uncommitted forms for trials N and O)
     - timing ECO; stopped in the clock buffer stage's routing
     - -6.4 (ECO's extraction, func SS)
     - -6.4
     - -6.0 (capture SS)
     - 0
     - 0 (ECO stage)
     - \-
   * - `Release 1.1 build: the designed tree through sign-off <21_release_1_1.rst>`_, clean clone
     - 5cdca46, 3bedfe5 from the tree step, b2d2aef views, 25c2619 IR check
     - final database, GDS, views, make signoff (SIGNOFF PASS; IR check again after 25c2619)
     - +11.0
     - 0
     - +3.0 (capture FF), +4.3 (func FF)
     - 0
     - 0 router markers, deck clean
     - 14,766
   * - `Release 1.1 from a fresh clone <22_release_1_1_fresh_clone.rst>`_
     - d90b8f6
     - final database, GDS, views, make -j4 signoff (SIGNOFF PASS, every project check passed)
     - +11.0
     - 0
     - +3.0 (capture FF), +4.3 (func FF)
     - 0
     - 0 router markers, deck clean
     - 14,766
   * - `Release 1.2 mends <23_release_1_2_mends.rst>`_
     - d335551, 725b4a3
     - bench, ring status simulation, shift group check; layout to the timing ECO's repairs (8_2_eco_placed)
     - +14.4
     - 0
     - +5.0
     - 0
     - 0 after detailed route
     - \-
   * - `Release 1.2 build <24_release_1_2_build.rst>`_
     - 725b4a3 to 0e157f1
     - final database, GDS, views, make -j4 signoff (SIGNOFF PASS; every project check passed but the abstract check, rd_valid up to 10.4 ps)
     - +9.9
     - 0
     - +2.7 (capture FF), +4.3 (func FF)
     - 0
     - 0 router markers, deck clean
     - 15,101
   * - `Release 1.2: rd_valid's port buffer at its pin <25_port_buffer.rst>`_
     - 24737be, 198599f
     - port buffer stage, views, make -j4 signoff (SIGNOFF PASS; every project check passed, the abstract check 45 of 45 within 5 ps)
     - +9.9
     - 0
     - +2.7 (capture FF), +4.3 (func FF)
     - 0
     - 0 router markers, deck clean
     - 15,101

The bench figures come from ``signoff run signoff/rondavel_mrg.toml --only
lock,design,bench,coverage,mutants`` at 12 runs (commit 59ad9ba): workload 868
records per 1,000 cycles, workload with 12-cycle credits 865, tie-rich case 33.
``shift_paths_excerpt.txt`` holds the shift-mode timing report before the
tree. ``signoff.csv`` is written by ``signoff run --record`` in the whole run
of record 24, the release 1.2 build. ``excerpts/`` holds the worst paths, clock report, congestion
summary and hold-cell classes of runs 10, 11 and 12, and the worst items,
clock report, hold-cell classes and ECO stage summaries of runs 13 and 14,
the worst items, clock report and hold-cell classes of run 15, and the
changes, tree-stage reports and clock net timings of runs 16 and 17, and
the step lines, clock figures and ECO summaries of run 20, the hold
endpoints by kind of path of record 22 (``22_hold_causes.txt``), and the
worst items, clock report, clock slew, ECO stage summaries, hold-cell
classes and abstract check of run 24.
