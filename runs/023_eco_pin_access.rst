Run 023: why the ECO route lost a pin's access point
====================================================

A probe of the tile's ECO stage on the routed tile of runs 016 to 022
(``build/ldpc_tile/6_route.odb``, the same netlist and route as run 020),
with the script of 2e43138 less the lines that route the nets of
``u_result.res_data[26]`` again, and one ``write_db`` added after
legalization. It ran at 7 threads beside a clean build, in a scratch build
folder. The aim was to find why the router stops on a pin that the ECO did
not touch (DRT-1231), as it had in runs 005 and 006 (tile) and 014 and 015
(cluster).

What the run showed
-------------------

The ECO made the edits of run 020 (329 cells added, 15 resized or moved,
689 nets routed again). The router stopped at the start of its third pass,
13 minutes into the stage, on the pin of runs 005 and 006:

::

    [INFO DRT-0199]   Number of violations = 1854.
    [INFO DRT-0199]   Number of violations = 218.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_result.res_data\[26\]$_DFF_P_/SI does not have access point

On the database written after legalization the flop and its net are as the
route stage left them. The SI pin of the SDFHx1 has an M2 shape from
x = 44.909 to 45.032 um, its one access point is at (44.937, 1.197) um on
M2, and the access points stored by the route stage and those computed again
in the probe's session are the same for every pin of an untouched net
(``pin_access`` on the saved database changed the preferred access point of
674 pins, all of them on nets without wiring). The net's M2 wire is stored
as two pieces that meet at x = 45.030 um, on the pin's shape, which is a
line of the global-routing grid (0.57 um). The neighbours nearest to the
flop are the clock trunk's delay buffers on either side and hold buffers of
the route stage in the row above. None of them moved.

Cause
-----

We read the router's worker set-up in OpenROAD's published sources
(``FlexDR_init.cpp``), which may differ in detail from the installed
build. A routing window clips every wire at its
edges and keeps an end that lies exactly on an edge as a cut end. It then
takes every cut end on a pin's shape for a connection to that pin, and
stops with DRT-1231 when none of the pin's access points lies inside the
window. The window grid of the third pass has an edge at x = 45.030 um, so
the window east of it holds the wire's cut end on the pin's shape but not
the access point 93 nm to the west. In our reading the route stage left the
cut where one of its own windows had an edge, and no later pass of that
route had a marker in the window east of it, so it never opened that
window. In the ECO the new cells nearby leave markers there. The cause is
in the router, and the flow can only route such nets again.

Rule
----

``flow/common/eco_pins.tcl`` finds, after legalization, every net that
keeps its wiring and has a wire point on a grid line that lies on one of
its pins while the pin's access point lies off that line. Both levels'
ECO stages route these nets again together with the nets of changed cells;
the tile's stage no longer names a flop, and the cluster's no longer routes
every net of the block again. On the routed databases of run 022:

.. list-table::
   :header-rows: 1

   * - Level
     - Wire points on grid lines
     - Nets found
     - Time
     - Pins of earlier stops among them
   * - tile
     - 2,705
     - 8
     - 3.4 s
     - res_data[26] SI (runs 005, 006)
   * - cluster
     - 2,538 (48 on macro pins)
     - 45
     - 1.7 s
     - stage_data[24] SE (run 014), dest_data[0] D (run 015)

The macro pins have no stored access point, so each wire point on a grid
line on one of them counts. Run times and router markers of both ECO
stages with the rule are in run 024. Before it (run 020, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets routed again
     - Markers after each pass
     - Time
   * - tile ECO
     - 693 (689 on changed cells and the flop's 4)
     - 1,890, 224, 170, 7, 14, 3, 0
     - 18 min
   * - cluster ECO
     - 19,562 (every net)
     - 7,231, 761, 393, 7, 2, 2, 5, 0
     - 56 min
   * - cluster hold stage
     - 19,715 (every net)
     - 7,188, 849, 500, 15, 2, 2, 0
     - 49 min

Not checked
-----------

The probe did not route the tile with the rule; run 024 does so from a
clean checkout. We did not read the access points of macro pins, which the
database does not keep, and we did not try a wire point strictly inside a
window, which the router keeps as an extended end and does not take for a
connection.
