Run 018: the ECO's tile alignment by range centre, stopped
==========================================================

``make cluster-final THREADS=6`` at c4a6083, on the routed cluster of run
016 (the ``6_route.odb`` that run 017 also started from). It was stopped
by hand in the ECO's first detailed-route pass, about two minutes in, once
the alignment had been printed.

What changed
------------

The ECO lined up the tiles with the top's registers by the mean arrival in
runs 013 to 017. In run 017 the top's registers spanned 451.4 to 547.5 ps
at SS, 37 ps below their mean and 59 ps above, and the earliest tile
registers arrived at 444.6 ps (our flat check), so the skew across the
cluster read 102.9 ps, where the top alone spans 96.1 ps and the tiles'
registers 68.1 ps. At c4a6083 the ECO instead puts the centre of the tiles'
register range (each tile's clock pin plus the earliest and latest insertion
of its view) on the centre of the top's.

Result
------

::

    eco: 8 tile gates swapped for ICGx3_ASAP7_75t_R, 38 clock sinks over 50 ps at SS buffered
    eco_top_delay: 14.8 ps short at SS
    eco_top_delay: 1 buffers of BUFx2_ASAP7_75t_L, -2.2 ps short at SS
    eco: centre of the top's register range minus the tiles' -14.8 ps at SS before, 2.2 after, 1 buffers

This is the edit that the mean made in run 017: one delay buffer in front
of the top's tree. In run 017 the same edits read, once routed and
extracted, top 451.5 to 548.1 ps and tiles 449.1 to 523.1 ps by their views,
centres 13.7 ps apart. The ECO's estimate is early at the top's latest
registers: these are the sinks behind the clock buffers that the ECO puts
halfway along long leaf wires, and the nets that those buffers split have no
parasitics until the ECO's route.

What it decided
---------------

The run was stopped, since it would have repeated run 017. The alignment
moved into ``flow/ldpc_cluster/tile_alignment.tcl`` and runs in the hold
stage too, on the parasitics extracted after the ECO's route (c9b279c), and
run 019 took that.
