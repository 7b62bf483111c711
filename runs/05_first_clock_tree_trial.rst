First clock tree trial
======================

A first clock-tree stage (``flow/cts.tcl``, ``make cts``) was tried on the
stitched 12-run database. It moves the four group muxes to the core centre,
puts a SLVT trunk buffer at the ``clk`` pin, builds the tree with SLVT root
and tree buffers and clock wires estimated on M5, hangs each macro on its own
copy of a nearby leaf buffer, and then repairs setup and hold at both corners.
The stage did not finish: setup repair printed no second line after more than
three minutes and the run was stopped at 470 s, so there is no ``7_cts.odb``.
This stage is not part of ``make test``.

``scripts/clock_report.tcl`` on a copy cut off right after the tree (no repair),
late rising arrival from the ``clk`` port with the 5% derate, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min
     - Insertion max
     - Skew
     - Macro clock pins
   * - SS
     - 423.0
     - 520.8
     - 97.8
     - 489.8 to 520.8
   * - FF
     - 269.9
     - 358.9
     - 89.0
     - 326.8 to 358.9

Both miss the 350 ps and 80 ps targets, and even the earliest flop is over the
cap at SS. The tree builder inserted 137 delay buffers to pad every branch to
the slowest gated one (mux, tree, clock gate, leaf tree)::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 137 delay buffers

The report script fails, as it should, on ``6_scan.odb``, which has no tree
(max 4,167 ps).

Timing seen before repair: the merge loop falls from +6.7 ps with ideal clocks to
-104.5 ps at SS (``u_merge_array.pick_head1_q[43]``). Hold at FF shows -292.5 ps
at the scan inputs of the chain heads, because the func SDC gives ``scan_in`` a
zero minimum delay against ``clk`` with no reference pin while the tree adds
300 ps, although the scan inputs are deselected in functional mode.

Next: a placed trunk of our own with the nets below it passed to the tree
builder, clock gates at one depth under the group trees, fewer and faster leaf
levels, each macro on a leaf net of its own near its pin, a reference pin or a
written hold exception for ``scan_in`` in func, and one corner a session when
reading the port paths.
