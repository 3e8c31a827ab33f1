Run 009: the cluster with the in_ready gate enables, through detailed route
===========================================================================

``make -f flow/cluster.mk cluster-final`` (10 threads) rebuilt the top from
synthesis with the RTL of 1ab7996, the grid halo of 0.3 um around the tiles,
and the tile views of run 003 (copied aside, so that a new tile build could
not change them during the run). Synthesis gave 13,117 cells.

The input skid's gates now take the registered in_ready, not in_valid. After
the tree, setup at SS went from -113.2 ps (first rerun of this revision, with
the entries in eight gated slices) and -141.4 ps (run 007) to +5.2 ps:

::

    stage cts
    slow: setup wns 5.2 ps, tns 0.0 ps; hold wns 20.0 ps, tns 0.0 ps
    fast: setup wns 148.8 ps, tns 0.0 ps; hold wns 6.8 ps, tns 0.0 ps
    slow: dec_clk skew across the cluster 102.2 ps (top 506.8 to 606.6,
          tiles 504.4 to 573.4), top alone 99.7 ps
    stage grt
    slow: setup wns -11.7 ps, tns -11.7 ps; hold wns 21.2 ps, tns 0.0 ps
    fast: setup wns 155.8 ps, tns 0.0 ps; hold wns 1.4 ps, tns 0.0 ps
    slow: dec_clk skew across the cluster 123.1 ps (top 518.8 to 627.4,
          tiles 504.3 to 583.6), top alone 108.6 ps

Global route used 12.5% of the resources with no overflow (M7 0.3%), and
343,676 um of wire.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 007, global route
     - This run, clock tree
     - This run, global route
   * - setup WNS at SS (ps)
     - -212.7
     - +5.2
     - -11.7 (1 endpoint)
   * - hold WNS at FF (ps)
     - -0.3
     - +6.8
     - +1.4
   * - skew across the cluster, SS / FF (ps)
     - 103.4 / 79.7
     - 102.2 / 62.8
     - 123.1 / 77.6
   * - top registers alone, SS (ps)
     - 80
     - 99.7
     - 108.6

The skew across the cluster is over the 100 ps target, and the top's own
registers now spread over about 100 ps, where run 007 had 72 ps after the
tree. The gate groups were evened from 421 to 530 ps down to 449 to 531 ps
(42 delay buffers, 65 gates moved), but global route adds about 20 ps to
the late end. This stays open.

The detailed router (10 threads) took 22.7 minutes for its first pass and
about 20 to 27 for each pass after it:

::

    [INFO DRT-0199]   Number of violations = 6942.
    [INFO DRT-0267] cpu time = 02:54:35, elapsed time = 00:22:43, ... peak = 13098.14 (MB)
    [INFO DRT-0199]   Number of violations = 835.
    [INFO DRT-0267] cpu time = 03:42:38, elapsed time = 00:26:51, ...
    [INFO DRT-0199]   Number of violations = 561.
    [INFO DRT-0267] cpu time = 02:10:19, elapsed time = 00:19:46, ...

The route was stopped in its fourth pass, so this run has no routed
database, no final files and no sign-off. At this rate a full route takes
two hours or more. The markers' kinds and places were not read, since the
router writes its marker report only at the end. The next run should write
the report of an early pass (-droute_end_iter with -output_drc) to find what
the first pass leaves, before the route is started again.

The placement picture (``doc/images/cluster_placed.png``) shows a column of
the top's cells in the 10 um channel between the south row's second and
third tiles, down to the pins on the south edge, beside the tiles' own pin
edges. Whether the router spends its passes there was not checked.

Not run: the cluster's detailed route to the end, finish, GDS, sign-off, and
our own checks and netlist simulations on a routed cluster.

The tiles' grid halo is 0.3 um from this run on. With that halo and the
rows' halo both at 1 um, pdngen had ended the M5 straps 0.6 um short of the
spine's outer rows (y = 95.85 and 148.77 um), whose rails then reached M5 at
only a few places along the spine. With 0.3 um each of those rows meets M5 at
75 via stacks (``3_pdn.odb`` of run 016).
