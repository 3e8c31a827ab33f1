Run 026: why flat hold at FF read 13.6 ps worse than sign-off
==============================================================

Probes on the files of run 024 (tile and cluster ``final.odb``, ``final.v``,
``final.spef`` and the tile's views), in scratch folders, at 3 to 6 threads.
Run 024's flat timing check failed hold at FF by 5.9 ps on five paths from a
tile's result register into the top's capture register, where sign-off, which
times the tiles by their views, read +7.7 ps. Two causes were found, one in
the tile's fast view and one in our own flat check. Neither probe changed a
layout.

The fast view's clock-to-output
-------------------------------

The tile's fast view gives ``res_data[36]`` a clock-to-output of 206.7 ps at
its smallest load. In a session on the routed tile at FF with the view's
constraints (no driving cell, derates and port load set aside as
``write_timing_model`` does), the arrival at that port is 196.6 ps at the
earliest (rising) and 204.8 ps at the latest. In OpenSTA's published sources
(``search/MakeTimingModel.cc``, ``findClkedOutputPaths``) the arc is built
from ``delays.value(output_rf, min_max_)`` with ``min_max_`` set to max, so
every clock-to-output arc of a view is the latest arrival. The top reads the
same arc for hold, so the fast view gave hold from the tile's latest clock
branch and latest register. Over the tile's 75 outputs the latest arrival
was 4.8 to 8.5 ps after the earliest (mean 7.8 ps).

Fix (834972b): ``flow/common/hold_view.tcl`` moves each clock-to-output table
of a fast view by the earliest minus the latest arrival at that output,
measured in the session that wrote the view, after checking that the
table read at the port's own load equals the latest arrival within 1 ps. It
serves the tile's fast view (``flow/ldpc_tile/views.tcl``) and the cluster's
hand-off view at FF (``flow/handoff/views.tcl``). On run 024's tile it moved
150 tables (75 outputs, rising and falling). A session of the cluster at FF
with the moved view read the worst hold endpoint as ``g_bank[0]``'s result
row, column 1, ``capture_data[30]``, at +9.1 ps (+9.5 ps with the old view,
on another endpoint).

The flat check's parasitics at the tile's edge
----------------------------------------------

In run 024's flat report the worst path's last tile cell, ``output4607``
(BUFx2), drove 0.54 fF with no wire delay into the capture register, while the
top's D_NET of that net (``g_bank[0].row_data[36]``) holds 19.9 fF. The
session with the tile as a view read 14.3 ps of wire from the tile's pin to
that register. In OpenSTA's published sources
(``Parasitics::findParasiticNet``) a driver's parasitics are kept on the
highest net connected to the driver's own, which for a tile's output is the
top's net. The top's network holds the tile's pin, not the driver inside the
tile, so none of the driver's loads is reached and the wire counts nothing.
A tile's input likewise ends at the tile's pin. The check counted these
loads (2,576 in every session) and did not judge them.

A first try named each joined D_NET after the tile's own net. It read
without a warning, but the driver still saw 0.60 fF, and the new edges item
failed on 600 loads, the top's loads of the tiles' outputs. Named after the
top's net, the driver saw an effective 11.7 fF on ``res_data[36]``.

Fix (fb41d9f): ``scripts/stitch_spef.py`` writes one D_NET for each net that
crosses a tile's edge, under the top's name, with the nodes of both parts
under their full hierarchical names; the tile's port node and the top's node
on the tile's pin are the same hierarchical pin. ``scripts/flat_timing.tcl``
reads it last. On run 024's files it joined 1,482 nets across 2,568 tile
pins in 11 s. A new edges item fails on any load that its driver's network
does not reach.

.. list-table:: Flat timing on run 024's files
   :header-rows: 1

   * - Session
     - Run 024 (edges apart)
     - Edges joined (fb41d9f)
   * - func, FF, hold
     - -5.9 ps (TNS -10.4 ps)
     - +7.7 ps (``u_tile2``'s ``res_data[30]`` into its capture register)
   * - func, FF, setup
     - +214.4 ps
     - +170.6 ps
   * - func, SS, hold (fault case's session, ``u_tile3`` without SPEF)
     - +3.4 ps
     - +4.0 ps
   * - func, SS, setup (same session)
     - +9.8 ps
     - +9.8 ps
   * - loads not reached
     - 2,576, not judged
     - 0

The fault case with ``u_tile3`` left without its SPEF failed on 33,549
drivers in ``u_tile3`` and on 322 loads (247 in ``u_tile3``, 75 in the top,
those of ``u_tile3``'s outputs), and on no other tile.

Unloaded clock buffers
----------------------

Run 024's cluster had 29 buffers whose output net had no load in
``final.odb`` (34 counted at ``5_cts.odb``). The clock tree stage's gate moves
left them: a late gate moved up its chain leaves the builder's leaf and delay
buffers behind it. The stage now removes, after the moves, every buffer whose
output net has no load, up the chain (834972b). A probe of the stage on run
024's ``4_place.odb`` with the moved fast view removed 32 buffers and left
none:

.. list-table:: Clock tree stage on run 024's placement
   :header-rows: 1

   * - Figure
     - Run 024
     - Probe
   * - gate group means at SS after the moves
     - 423.1 to 489.4 ps
     - 423.1 to 477.5 ps
   * - cells, cell area
     - 24,791, 76,487.1 um2
     - 24,689, 76,474.5 um2
   * - setup WNS SS, hold WNS FF (estimated wires)
     - +11.3 ps, +8.9 ps
     - +11.1 ps, +8.9 ps
   * - register insertion at SS
     - 171.4 to 568.9 ps
     - 171.4 to 555.2 ps
   * - buffers without a load
     - 34
     - 0

What it decided
---------------

Both fixes went into the next clean run (run 027). The hold stage now
repairs the tiles' outputs against their earliest clock-to-output, and our
flat check judges the same wires as sign-off.
