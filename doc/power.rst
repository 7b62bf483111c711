===========================
RONDAVEL-MRG power and IR
===========================

The block is fed from VDD and VSS bumps over its own area. The chip puts a
bump of each net every 50 um in x and y, and the VSS lattice lies 25 um east
and 25 um north of the VDD lattice. Each bump column stands over a group of
four M9 straps of its own net, and the bump's pad lands on all four. M8 runs
across under M9 with a strap of each net every 8 um, and from there the
current goes down through M7, the M6 and M5 straps and the M2 to M5 via
stacks to the M1 and M2 rails of the cells. The M5 straps also pass over the
macros and drop onto their M4 supply pins. The grid is defined in
``flow/pdn_grid.tcl``, which ``flow/pdn.tcl`` sources in the flow.

=====  ===========  ==========  ================  ======================================
Layer  Direction    Width (um)  Each net every    Notes
=====  ===========  ==========  ================  ======================================
M1     horizontal   0.018       0.54 um           rails on the cell rows, with M2 above
M2     horizontal   0.018       0.54 um           rails, stacked vias up to M5
M5     vertical     0.12        5.4 um            also over the macros to their M4 pins
M6     horizontal   0.288       5.4 um
M7     vertical     0.544       10.8 um
M8     horizontal   1.6         8 um              power only
M9     vertical     1.6         4 straps, 4 um    power only, groups every 50 um under
                                apart             the bump columns, block pins
=====  ===========  ==========  ================  ======================================

M1 to M7 are the same as in the first grid, because signals are routed on
M2 to M7 and every M5 to M7 strap costs tracks. M8 and M9 carry no signals,
so we made them denser there. The vias keep the cut pitches that the kit's
deck needs, {0.34 0.08} um between M6 and M7 and 0.114 um between M8 and
M9. Straps stay at 1.6 um, the width that the ASAP7 notes of ``signoff help
closing`` report as passing the deck on M8 and M9, although the technology
LEF allows 2.0 um on M8.

Sign-off (``signoff``) judges the static drop at the workload's own power
against 2.4% of the supply. The hand-off sheet asks for at most 3% per rail at
1.25 times that power, and at most 3% in scan shift with every scan flop
toggling each cycle. Static drop is linear in the current, so the sign-off bar
is the sheet's 3% divided by 1.25. The other two are the project's own checks in
``scripts/ir_check.tcl``. The supply is 0.7 V, as the TT Liberty files of the
kit give it, and every percentage below is of 0.7 V.


Bump lattice
============

The sheet fixes the pitch, and the phase of the lattice over the block is
ours to choose. We put a VDD bump at (131.544, 76.6) um in block
coordinates, which is the die centre in x and 12.5 um below it in y. The
chip must place the block on its bump lattice with this phase.

The die is 263.088 um wide, 5.26 pitches. With the pattern centred in x,
one net has columns 31.5 um from both die edges and the other 6.5 um. We
gave VDD the centre column, so its outer columns are 27.2 um from the core
edges, close to the 25 um that any point between two columns sees. The die is
178.2 um high, 3.56 pitches. A VDD row through the centre (89.1 um) would
leave VDD rows 39.1 um from both die edges and 34.8 um from the core edges,
and the first grid had exactly that. With the VDD rows 12.5 um lower, each
core edge is within 22.3 um of a row of each net.

=====  ======  ===============================================  ============================
Net    Bumps   Columns x (um)                                   Rows y (um)
=====  ======  ===============================================  ============================
VDD    20      31.544, 81.544, 131.544, 181.544, 231.544        26.6, 76.6, 126.6, 176.6
VSS    24      6.544, 56.544, 106.544, 156.544, 206.544,        1.6, 51.6, 101.6, 151.6
               256.544
=====  ======  ===============================================  ============================

The rows at 1.6 and 176.6 um lie next to the die edge, so half of their pads
hang over the neighbour and only the part over our core feeds our straps.
The neighbour draws from the same bumps, which the chip's own analysis must
count.

``pdngen`` puts the centre line of the first strap of a net at the
``-offset`` from the core edge, and the grid starts with VSS unless told
otherwise. The first grid took its offset for a strap edge and left the VSS
strap on the centre column, with VDD 25 um away.


Bump model
==========

The sheet gives only the pitch. We assume a 16 um square pad. That is about a
third of the pitch, and it leaves 9 um in x and y between a VDD pad and the
nearest VSS pad. It is also the pad size for
which the ASAP7 notes of ``signoff help closing`` give their figures. The pad
lands on every M9 strap of its own net under it, over the pad's whole
length, so a bump is modelled as its contact with those straps and not as a
point.

``scripts/bump_points.py`` reads a database, lays both lattices over the
die and keeps every bump whose pad reaches over the core. For each pad it
tiles the overlap with each own-net M9 strap into squares of the strap
width and writes the centre of each square as a source point. A full pad
over four 1.6 um straps gives 4 x 10 = 40 points, and the edge rows give
fewer because their straps end at the core edge. The script stops with an
error when a pad has no strap of its own net under it or a net has no M9
strap. On the database of the first grid it stopped with all 44 pads
without a strap.

=====  ======  ======  ===========
Net    Bumps   Points  M9 straps
=====  ======  ======  ===========
VDD    20      660     20
VSS    24      726     22
=====  ======  ======  ===========

The VSS groups at the west and east edges have three straps each, because
the fourth would fall outside the core.

The pad edge is ``--pad`` (16 um unless given). The script writes
``signoff/power_sources.toml``, a generated file that holds exactly the
``[power.sources]`` table, and a CSV with each point, its bump and its strap
width, which the project's IR checks read. The sign-off configuration takes
the table through its include list::

    include = ["signoff/rondavel_mrg.limits.toml", "signoff/power_sources.toml"]

``signoff validate`` accepts that form, and it reports a key that two included
files set differently. It does not check the type of the points, so a broken
table will only show when the ``ir`` check runs.


Sizing the mesh
===============

Both checks take M8 and M9 at 0.4 ohm a square (0.25 ohm/um for a 1.6 um
strap) and the kit's figures below M8. The project's ``set_layer_rc`` of
0.01 kohm/um lands in the database as 0.400 ohm a square, and sign-off takes
0.401. At 1.25 times the workload a rail
carries 58.5 mA over the 43,100 um2 of the core, which is 1.36 uA/um2 on
average, and in shift 73 mA.

In the first grid each net had one M9 strap every 50 um and one M8 strap
every 20 um. A VDD column then collects a band 50 um wide (0.068 mA per um of
column), and from a point source the current runs 25 um along M9 to the
midpoint between two bumps. That costs 0.068 x 25^2 / 2 x 0.25 = 5.3 mV. An
M8 strap collects a 20 um band (0.027 mA/um) and carries it 25 um to the
midpoint between columns, which costs 2.1 mV. M7 and M6 run beside both, so
these are upper bounds, but together they are near the 4.0 mV of mean drop
that trial A below showed with the old strap sizes.

A 16 um pad shortens the M9 run to 17 um, and four straps cut its resistance
to 0.0625 ohm/um, so the M9 share falls to about 0.6 mV. With an M8 strap of
each net every 8 um, each strap collects 0.011 mA/um over at most 19 um from
the outer strap of a group, which is about 0.5 mV. Under a pad each M9 strap
also crosses about two M8 straps of its net, with 196 V8 cuts at each
crossing. What is left is local, in the rails and via stacks under the
busiest cells.


SRAM access rates
=================

The sheet gives 2.5 mW for a 64x256 macro and 1.5 mW for a 128x64 macro at one
access a cycle. We scale these by the access rate that each bank sees in the
sustained workload. ``tb/sram_access_probe.sv`` binds a small counter into both
macro models. It counts the cycles with ``ce_in`` high, split by ``we_in``,
inside the bench's own throughput window, which runs from the first accepted
beat of the measured job to its end-of-merge beat. The bench and its checks are
not changed, and the probe is compiled only by ``scripts/workload_activity.py``
(with behavioural models of the five kit cells that the RTL instantiates, in
``tb/kit_cell_models.sv``). The run passes as the bench's own ``workload`` run
does, with 868 records per 1,000 cycles over 2,763 cycles.

=================  =====  ======  =========================
Bank               Reads  Writes  Accesses a cycle
=================  =====  ======  =========================
key bank 0         412    400     0.2939
key bank 1         410    400     0.2932
key bank 2         411    400     0.2935
key bank 3         406    400     0.2917
key bank 4         412    400     0.2939
key bank 5         409    400     0.2928
value bank 0       800    800     0.5791
value bank 1       800    800     0.5791
value bank 2       800    800     0.5791
=================  =====  ======  =========================

Every record is written once and read once in each store. A key bank holds two
runs and a value bank four, so with 12 equal runs a value bank sees twice the
accesses of a key bank. The key banks also serve the tie resolver, which adds
6 to 12 reads a bank here.

``power.macro_mw`` is given per macro type, and sign-off adds it to every
instance of that type, so we use the mean over the banks of a type. The spread
between banks is under 1%.

=================  =====  ======================  ==========================
Macro              Banks  Mean accesses a cycle   ``power.macro_mw``
=================  =====  ======================  ==========================
fakeram7_64x256    6      0.2932 (0.2917 to       2.5 x 0.2932 = 0.733 mW
                          0.2939)
fakeram7_128x64    3      0.5791                  1.5 x 0.5791 = 0.869 mW
=================  =====  ======================  ==========================

The platform's macro Liberty charges 1.345 pJ on every clock edge whatever the
access. Power and IR therefore read the run-time copy that
``scripts/macro_power_view.py`` writes without internal power, and the access
power comes only from ``power.macro_mw``. These figures rest on the sheet's
estimate and on typical-only macro views, so they are estimates.


Workload activity
=================

The same RTL run writes a VCD of the design, and
``scripts/workload_activity.py`` counts each bit's toggles and time high
inside the throughput window. The result is ``build/power/workload_activity.csv``,
in toggles per core cycle. The IR script maps it onto the netlist by name.
A flop that synthesis made from an RTL register bit carries that bit's name
before the ``$`` (``u_egress.count_q[0]$_SDFF_PN0_`` is ``u_egress.count_q[0]``),
and the kit cells (synchronizer flops, clock gates, macros) are found by their
own output pins. On ``6_scan.odb`` this annotates 22,006 outputs of registers,
clock gates and macros and leaves none over, and the mean register activity is
0.070 toggles a cycle. OpenSTA propagates activity from these pins through the
logic between them, and the input ports take their own activity from the run.

The mapping is approximate in three ways. The RTL run has no glitches, the
logic between registers gets a probabilistic estimate instead of simulated
toggles, and the wires are estimated from placement until the routed database
is used. Sign-off measures power on the final netlist with extracted
parasitics, so its figure may differ.


The IR checks
=============

``scripts/ir_check.tcl`` reads the database with the TT Liberty of all three
threshold flavours and the macro copies, the mode's SDC, the platform's
``setRC.tcl`` and a resistance of 0.01 for M8 and M9 on ``set_layer_rc``. The
technology LEF gives M8 and M9 no resistance, and 0.01 is the value that
sign-off uses. Each contact point of ``bump_points.py`` is an ideal source on
the M9 nodes inside its own square of the strap width (the nearest M9 node if
none is inside). The script runs ``analyze_power_grid`` on each net, reads the
voltage at every cell and macro supply pin, and fails when the worst drop of
a rail is over 3%.

In func mode the activity is the workload's, and the SRAM access power is the
``power.macro_mw`` figure above. The solver adds a user power to the power
that OpenSTA gives each instance, so we add 0.25 times each instance's own
power and 1.25 times its SRAM access power. Note that the solver's own
``Total power`` line then shows only part of the figure, and the script prints
the analysed power itself.

In shift mode the shift SDC gives the four shift clocks at 10 ns. Every
register output toggles once each shift cycle with a duty of 0.5, and so does
every chain input. The functional inputs are held. The macros draw only
leakage, because ``test_mode`` forces their chip enables off. With ``scan_en``
held at the port, OpenSTA would see every clock gate output as a constant, so
we hold SE at the scan flops instead. The gates, which SE holds open, then pass
the clock to their registers as the cells do.


Grid trials without placement
=============================

A change above M4 leaves the cells and the M1 and M2 rails as they are, so we
judge a grid on a copy of the placed database. ``scripts/pdn_rebuild.tcl``
removes every supply wire and block pin of VDD and VSS, sources the same
``flow/pdn_grid.tcl`` as the flow and runs ``pdngen``. Rebuilt with the first
grid's definition, the copy of ``6_scan.odb`` had exactly the 106,335 supply
shapes and vias of the original. With the new definition, ``flow/pdn.tcl``
on a copy of ``2_floorplan.odb`` (in ``build/pdn/flowtest/``) and the rebuild
on the placed copy gave the same 107,789 shapes, so the trial and the flow
build the same grid. The run behind the figures below was::

    make -f scripts/power.mk grid bumps ir-func ir-shift THREADS=3 \
        DATABASE=build/pdn/6_scan_grid.odb IR_DIR=build/pdn

``grid`` copies ``build/rondavel_mrg/6_scan.odb`` (the placed and stitched
12-run database, before the clock tree) to ``build/pdn/6_scan.odb`` and
writes ``build/pdn/6_scan_grid.odb``. ``bumps`` writes
``signoff/power_sources.toml`` from it. Without ``DATABASE`` and ``IR_DIR``
the makefile reads ``build/rondavel_mrg/6_scan.odb`` and writes to
``build/power/``.


Figures
=======

All figures are from ``6_scan.odb`` with estimated wires, so they are
estimates. The first row is the grid and single-point bump model that the
flow had before, run on ``build/power/6_scan.odb``, a byte-identical copy. Trial A moved the M9 straps and the bump lattice to the
phase above and modelled the pads, with the old strap sizes. The grid that
the flow now builds adds the M9 groups and the denser M8. We changed the
phase and the pad model in one step, so their shares of the first gain are
not known apart.

=================  ===========  ===========  ===========  ===========
Grid               func VDD     func VSS     shift VDD    shift VSS
=================  ===========  ===========  ===========  ===========
first grid         4.87%        2.10%        4.37%        2.20%
                   34.10 mV     14.72 mV     30.61 mV     15.43 mV
trial A            2.41%        1.32%        1.38%        1.10%
                   16.90 mV     9.23 mV      9.63 mV      7.72 mV
flow grid          1.91%        1.19%        0.48%        0.43%
                   13.40 mV     8.32 mV      3.32 mV      3.03 mV
=================  ===========  ===========  ===========  ===========

Func is analysed at 1.25 x 32.750 = 40.938 mW and shift at 51.239 mW. The
32.750 mW of the workload is 25.745 mW of cells (OpenSTA at TT) and 7.005 mW
of SRAM access. In shift every one of the 20,170 registers toggles each cycle.

The drop maps of the func run show where each step went. With the first grid
the solver's average VDD drop was 16.1 mV, and the
south and west edges were worst. After trial A it was 4.0 mV, spread evenly
with 7 to 8 mV along the west edge, which is the M8 and M9 transport of the
sizing above. With the flow grid it is 1.0 mV, and most of the core is below
3 mV. The worst func pins are then the four clock group muxes, side by side
at (113, 4.6) um next to the clock pins. In the placed database each of them
drives a whole quadrant's clock net, so their current comes through a few um
of rail. The grid above M4 cannot help there, and the neighbouring 10 um
bins are at 1 mV.

That hot spot goes away with the clock tree. We rebuilt the same grid on a
copy of the clock tree trial (``build/rondavel_mrg/7_1_tree.odb``, in
``build/pdn/tree/``) and ran the func check there. The tree adds 5.4 mW of
cells, and at 1.25 x 38.166 = 47.708 mW the worst VDD pin read 5.70 mV
(0.82%) and the worst VSS pin 4.38 mV (0.63%), both near a macro corner at
(49.6, 135.8) um. That tree has not converged, so this is a check of the
trend only.

The pad size is our assumption, so we also ran the func case with an 8 um
pad (``PAD=8``, in ``build/pdn/pad8/``), which lands only on the two middle
straps of each group. VDD then read 13.91 mV (1.99%) and VSS 8.76 mV (1.25%),
and the mean VDD drop rose from 1.0 to 1.5 mV, so the result does not hang
on the pad.

The checks fail where they should. With a single contact point a net
(``build/pdn/fail/``) the shift case read 140.51 mV (20.1%) on VDD and
195.91 mV (28.0%) on VSS and failed.


Grid rules before GDS
=====================

Sign-off's ``drc`` reads the GDS, which the flow does not write yet.
``scripts/grid_rules.py`` checks the supply shapes on M6 to M9 and the via
arrays on V6 to V8 against the technology LEF and the platform's KLayout
deck. It checks the strap widths (at most 2.0 um on M8 and M9), the spacing
of facing straps (1 um on M8 and M9, 0.072 um on M6 and M7), the cut size,
the cut spacing inside each array (45 nm on V6 and V7, 57 nm on V8), the
enclosure of each array by its straps (11 nm on V6 and V7, 20 nm on V8) and
the spacing between arrays. ``make -f scripts/power.mk grid-rules
DATABASE=build/pdn/6_scan_grid.odb`` passed::

    M8: 42 straps, widths [1.6] um, closest pair 2.400 um
    M9: 42 straps, widths [1.6] um, closest pair 2.400 um
    V6: 1536 arrays, 9216 cuts
    V7: 1008 arrays, 148176 cuts
    V8: 882 arrays, 172872 cuts
    GRID RULES PASS: build/pdn/6_scan_grid.odb

Built without the M6 to M7 cut pitch (``PDN_GRID`` names another grid
definition for ``pdn_rebuild.tcl``), the same grid failed with 1,536 V6
arrays at 34 nm. The script does not check end-of-line and corner rules,
minimum area and step, density, the deck's auxiliary rules V6.M7.AUX.2 and
V7.M8.AUX.2 on cut widths, the macro grid on M4 and M5, or the supply vias against signal
wires, which do not exist yet. The ASAP7 notes of ``signoff help closing``
say that V8 arrays at the default cut pitch break its GDS wire rules, and
that too can only be seen on a GDS.


Sign-off
========

We ran sign-off's own check on a scratch copy of the configuration in
``build/pdn/`` whose ``files.odb`` is ``build/pdn/6_scan_grid.odb`` and
whose include list reads the generated sources::

    signoff run build/pdn/signoff_cfg/rondavel_mrg.toml --only ir --out build/pdn/signoff_ir

It did not judge the drop. The ``ir`` check needs the workload's power,
which needs extracted parasitics, and extraction found no routed net in the
placed database (``error run: extraction found no routed net``). Sign-off's
2.4% bar is therefore still open. At the workload's own power the project's
func figure scales to 13.40 / 1.25 = 10.7 mV (1.53%) on the placed database.

On the same configuration ``--only grid,macros`` passed (7 of 7 and 11 of 11
items), so both nets of the rebuilt grid are in one piece and reach every
macro supply pin.


Drop maps of the routed layout
==============================

``make ir-check`` runs both workloads on the final database and draws one map
per rail with ``scripts/ir_map.py``, also when a rail fails. Each 1 um bin
shows its worst cell supply pin, and each macro carries the drop at its own
pin. The script fails on a missing, empty or unreadable voltage file, or when
its worst pin differs from the check's. The figures and maps below are from
run 25 (runs record Release 1.2: rd_valid's port buffer at its pin), on the layout of the mended RTL.
The cell power is OpenSTA's
on the extracted layout, and the SRAM access power rests on the sheet's
per-macro figures at the bench's access rates, so both totals are estimates.

============================  ==========  ===============  ====================================
Workload, rail                Drop        Place (um)       What is there
============================  ==========  ===============  ====================================
merge at 1.25 times, VDD      6.71 mV,    49.7, 173.6      ``clkbuf_macro_0``, the clock buffer
                              0.959%                       of key bank 0, among ``u_key_store``
                                                           cells, 1.4 um from key bank 0
merge at 1.25 times, VSS      5.96 mV,    49.6, 137.2      a placement buffer among
                              0.851%                       ``u_key_store`` cells, 1.3 um from
                                                           key bank 0
shift, VDD                    1.20 mV,    49.7, 48.3       a placement buffer among
                              0.172%                       ``u_tie_resolver`` cells, 1.4 um
                                                           from key bank 3
shift, VSS                    1.18 mV,    49.6, 137.2      the same buffer as merge VSS
                              0.168%
============================  ==========  ===============  ====================================

The merge workload was analysed at 1.25 times 46.345 mW (cells 39.217 mW,
SRAM access 7.128 mW), and shift at 16.264 mW with every scan flop toggling
and no SRAM access. Release 1.1's layout (run 22) had 0.904% and 0.693% at
1.25 times 42.173 mW and 0.171% and 0.154% in shift, with its worst pins
also beside key bank 0 but for shift VSS.

.. image:: images/ir_func_vdd.png
.. image:: images/ir_func_vss.png
.. image:: images/ir_shift_vdd.png
.. image:: images/ir_shift_vss.png
