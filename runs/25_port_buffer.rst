Release 1.2: rd_valid's port buffer at its pin, views and sign-off
===================================================================

This run mends the one project check that run 24 failed (runs record
Release 1.2 build: the mended RTL through sign-off, section Project
checks): the abstract check, which held ``rd_valid`` up to 10.4 ps off the
block because the port's only buffer stood 65 um from its pin. It ran in
the clean clone and build folder of runs 23 and 24, advanced from 0e157f1
to 24737be (the port buffer stage) and then to 198599f (this run's views),
each time with ``make -q`` showing every stage before the new one up to
date. Nothing before the Vt stage's result (``8_3_eco_vt.odb``) was built
again.

Cause and mend
--------------

The timing abstract gives the top a port's net inside the block as a
lumped pin capacitance. ``rd_valid`` drives one cell, the buffer
``wire1487`` (``BUFx12f_ASAP7_75t_SL``), which the placement stage's
electrical repair left 65.6 um from the pin (centre to pin, Manhattan),
about halfway to its logic. The abstract gave the pin 12.04 fF and
scalar constraints taken at the port, while the block times the
distributed wire. The tree stage (``flow/cts.tcl``) moves the port
buffers of the south pins to their pins, and no other edge's.

``flow/eco_port_buffers.tcl`` (commit 24737be) is a stage after the Vt
stage, and the port-net stage now reads its result (``8_3_eco_ports.odb``).
Every signal port whose net reaches a single cell, a placed buffer more
than ``PORT_BUFFER_UM`` (15 um, above the 11.4 um of the farthest port cell
that run 24 left in place) from the pin, has that buffer moved to the core
corner nearest the pin and legalized with every other cell locked. The
wires of the buffer's two nets, and of every net with an M1 or M2 global
route over the buffer's new place, are destroyed; those nets are routed
incrementally, and every signal net would be routed again if markers
remained. The stage extracts its result, times it in every scene and
lists the moved ports' worst paths.

Stage
-----

``make eco THREADS=12`` built ``8_3_eco_ports.odb`` alone
(``excerpts/25_eco_ports.txt``):

==========================================  ==============================
Step                                        Result
==========================================  ==============================
move (07:20 to 07:21)                       one buffer: ``wire1487`` from
                                            (65.02, 6.48) to (4.43, 5.94)
                                            um, 5.2 um from its pin;
                                            legalizer displacement 0.5 um,
                                            no locked cell moved
wires destroyed                             2 changed nets, 13 nets over
                                            the new place
incremental detailed route (to 07:43)       15 nets; 44 markers after the
                                            first pass, 4 after the
                                            second and the third, 0 after
                                            the fourth; no antenna
                                            violation
extraction and timing (to 07:50)            see below
==========================================  ==============================

The first check step stopped at its listing of the moved ports' paths
(it gave a scene name to ``get_property``). After the fix, the extraction
and check steps ran again by hand on the kept routed result (07:51 to
08:02), and the routed result was renamed to ``8_3_eco_ports.odb`` as the
stage does. The fix changed only that listing; the move and routing steps
are those of the committed script.

Timing of the stage's extraction against the Vt stage's, its input:

==================  ==================  ==================
Scene               Vt stage            port buffer stage
==================  ==================  ==================
func setup SS       +9.9 ps             +9.9 ps
func hold SS        +17.4 ps            +14.1 ps
func hold FF        +4.3 ps             +3.8 ps
shift hold FF       +4.3 ps             +4.3 ps
capture hold FF     +3.2 ps             +3.2 ps
==================  ==================  ==================

The new worst func hold at SS and at FF is ``rd_valid`` itself, into
``u_ingest.rd_ready_q`` (+3.8 ps at FF): with the buffer at the pin the
port's input reaches its logic earlier. ``rd_valid``'s setup is +84.7 ps
at SS.

Views
-----

``make -j4 views THREADS=12`` (08:06 to 08:19) wrote the final database,
the SPEF at SS, TT and FF, the nine Liberty abstracts (one corner a
session) and the LEF. The ``rd_valid`` pin capacitance is 2.66 fF at SS
(run 24: 12.04 fF). The LEF and the chain file are byte for byte run 24's;
the nine Liberty files are committed in 198599f.

``make abstract-check`` on these views, run alone before the sign-off run
(about 08:20 to 08:49), passed 45 of 45 figures within 5 ps.

Sign-off
--------

``make -j4 signoff THREADS=12`` on 198599f (08:54 to 10:04) built the GDS,
ran ``signoff run signoff/rondavel_mrg.toml --record -j 12`` and every
project check, and ended without a failure. The sign-off run printed::

    SIGNOFF PASS rondavel_mrg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

(``signoff.csv``; the slack, electrical and clock items in
``excerpts/25_worst_paths.txt``). Against run 24:

=====================================  =====================  =====================
Figure                                 run 25                 run 24
=====================================  =====================  =====================
setup, func SS                         +9.9 ps                +9.9 ps
hold at FF, func, shift, capture       +4.3, +5.8, +2.7 ps    +4.3, +5.8, +2.7 ps
hold at SS, func, shift, capture       +14.2, +23.5, +8.8 ps  +17.5, +23.5, +7.9 ps
hold at TT, func                       +8.5 ps                +12.2 ps
setup in shift and capture, SS         +4,710 and +4,365 ps   +4,710 and +4,364 ps
worst slew at SS                       319.6 ps (320)         319.6 ps
register clock pin slew at TT          48.6 ps (60)           48.6 ps
power, workload at TT                  38.615 mW              38.615 mW
IR, sign-off's check                   VDD 0.643%, VSS        the same
                                       0.494% (2.4%)
synthesized cells                      74,231                 74,231
=====================================  =====================  =====================

The worst func hold at SS (+14.2 ps) and at TT (+8.5 ps) is now
``rd_valid`` into ``u_ingest.rd_ready_q``; at FF sign-off reads
``u_fetch`` at +4.3 ps as in run 24, while the stage's own extraction read
``rd_valid`` at +3.8 ps. The worst hold of the block stays +2.7 ps
(``wr_ready`` into ``u_egress.count_q[2]``, capture at FF).

Project checks
--------------

Every project check passed:

* **the abstract check, 45 of 45 figures within 5 ps**
  (``excerpts/25_abstract_check.txt``). The worst figures are ring_si's
  input hold in func, -2.77 ps at SS, -1.72 ps at TT and -1.05 ps at FF.
  ``rd_valid`` is no longer the worst of any figure (run 24: -10.37 ps at
  SS);
* the clock report in func, shift and capture at SS, TT and FF: ``clk`` in
  func 308.9 to 346.6 ps with 37.6 ps of skew at SS, 240.5 to 273.6 ps
  (33.1 ps) at TT, 204.7 to 236.1 ps (31.4 ps) at FF; the capture groups
  41.5, 39.4 and 38.9 ps apart;
* the SLVT share, 7.05%;
* the floorplan and chain rules, 30 of 30; the shift simulation of the
  final netlist (20,162 flop states and 3,134 ``scan_out`` bits, no
  mismatch) and the shift-capture-shift simulation;
* the four-state simulation, the key-bank row check (11 runs) and the ring
  status simulation (76,005 updates, no torn write);
* the shift group check on the delivered ``shift.sdc``, 12 pairs as
  expected;
* the IR check: at 1.25 times the workload VDD 0.959% and VSS 0.851%, in
  shift VDD 0.172% and VSS 0.168%;
* the ``scan_en`` check in shift and capture at SS and FF;
* the hold-cell count: 2.98% outside the SRAM inputs after the tree and
  3.31% (4,733 cells) in the final layout, as in run 24, since the stage
  adds no cell.

``scripts/clock_slew.tcl`` was not run again: the stage moved no clock
cell and destroyed no clock wire.

What stays open
---------------

* Hold cells outside the SRAM inputs: 3.31% in the final layout against
  2% (``signoff/pending``).
* The hold margin left for flat timing at the top: +2.7 ps (capture at
  FF), under the 4 to 6 ps that flat timing may take.
* The mutant check's one survivor, the falling-edge clock on the first
  stage of the ring's core-reset synchronizer.
* This layout was built in steps over runs 23 to 25 in one build folder,
  not by one command from a fresh clone, so no check was made that a fresh
  clone rebuilds the same layout.
