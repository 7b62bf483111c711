Padding on the routing stage's own global route
===============================================

Run 16 padded the tree on a global route made inside the tree stage, which
the routing stage did not keep. This run tried the other way that its
record names: the tree of run 12 as built (``7_cts.odb`` of run 12's
build, the same bytes as run 15's clean clone) and, in the routing stage
(``flow/global_route.tcl``), padding rounds on its own global route before
its repair, with incremental global routing after each round. It ran at 4
threads in a build of its own, from commit 26ef431 with the change in
``excerpts/17_route_padding.diff`` (``flow/route_balance.tcl``, which
takes the padding procedures of ``flow/cts_balance.tcl`` and names its
cells ``routepad_*``). It was not taken into the flow.

The first form stopped in its first ``insert_buffer`` with a floating
point exception in the detailed placer (``Opendp::pointOffMacro``, called
from ``Resizer::insertBufferPostProcess``): the session had not run the
detailed placer yet. One ``detailed_placement`` over the legal placement
before the rounds, inside an incremental global route, set it up, and the
second form ran.

Result
------

From ``logs/8_1_grt.log`` (``excerpts/17_route_padding.txt``). The targets
are the latest flop clock arrival at SS with the flow's mode constraints,
whose derates they include, so they do not compare with the clock report's
figures, only with each other::

    route padding round 1: target 382.0 ps, ... 538 cells at 21.0 ps
    route padding round 2: target 415.7 ps, ... 431 cells at 21.0 ps

The padding did not converge: after 538 cells at the early branches and an
incremental global route, the latest sink came 33.7 ps later, though the
padding puts no cell on the latest sink's own path. The run was stopped in its third round. The
cause was not traced; one that this run did not check is the detailed
placement after each round, which moves the unlocked tree and logic cells
to make room for the pads, so that the latest branch's wires and the global
route around them change.

What follows
------------

Padding after the tree is built, on either global route, does not hold the
tree's balance here. The next attempt is in the tree itself: a faster
structure for the long ``BUFx16f`` branch nets (runs record Leaves capped
by extent and padding on a global route), with the tree's cells locked
while pads are legalized.
