Runs 014 and 015: the cluster's ECO stage, stopped in its router (DRT-1231)
===========================================================================

``make -f flow/cluster.mk cluster-eco THREADS=8`` ran
``flow/ldpc_cluster/eco.tcl`` on ``6_route.odb`` of run 013 and its
extracted parasitics (scripts of d9f269b). It has no result: the cluster's
final files are still those of run 013.

Three earlier starts of the stage were ended on purpose or failed before
routing, and each gave one change to the script:

- the first was stopped when the sign-off of run 013 showed the output
  buffer's slew miss, which the stage did not repair then (repair_design was
  added);
- the second was stopped when the same sign-off showed 19 clock sinks over
  the clock slew limit (the tile gate swap and the sink buffers were added);
- the third stopped in legalization, ``[WARNING DPL-0011] Padding check
  failed (6)`` on six swapped tile gates, with the padding on every cell (the
  padding is now kept on the moving cells alone, as in the tile's ECO).

The fourth made these edits (``build/ldpc_cluster/eco.log``):

::

    eco: 8 tile gates swapped for ICGx3_ASAP7_75t_R, 38 clock sinks over 50 ps at SS buffered
    eco_top_delay: 15.6 ps short at SS
    eco_top_delay: 1 delay buffers, -1.5 ps short at SS
    [INFO RSZ-0038] Inserted 3 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 111 hold buffers.
    eco: 153 cells added, 9 resized or moved, 299 nets rerouted

The router's first two passes left 1,467 and 951 markers, at about 20
minutes a pass with 8 threads beside a sign-off run and a CI trial. In the
third pass it stopped:

::

    [ERROR DRT-1231] Pin g_bank\[0\].u_result_row.g_column\[2\].g_stage.stage_data\[24\]$_DFF_P_/SE does not have access point

The ECO had not touched that flop, as in the tile's first ECO runs. The
stage now removes the wiring of that flop's signal nets as well, as the
tile's ECO does for its own flop (run 015, below). Another untouched
pin may lose its access in the next run, and the route's slow convergence
(951 markers after two passes, against 736 for the whole route of run 013)
was not traced to its place, since the router writes its report only at the
end.

Not run: the ECO's route to the end, finish and GDS after it, and a second
whole sign-off of the cluster.

Second run (run 015)
--------------------

``make -f flow/cluster.mk cluster-eco THREADS=6`` ran the stage again with
that flop's nets rerouted (scripts of b7650d8), beside our own simulations
and checks. It made the same edits (153 cells added, 9 resized or moved,
303 nets rerouted, 299 of them on changed cells). The router's first two
passes left 1,499 and 953 markers, and in the third pass it stopped on
another pin that the ECO had not touched:

::

    [ERROR DRT-1231] Pin u_config_crossing.dest_data\[0\]$_SDFF_PP0_/D does not have access point

So naming pins one run at a time does not close this. The next try should
find the cause before the route: for example the pin access of cells next
to the 38 sink buffers and the hold buffers, which stand among the locked
cells with no padding of their own neighbours, or a route of every signal
net from its guides, which the sign-off command's help (closing) reports as
clean for a block. Neither was tried here.
