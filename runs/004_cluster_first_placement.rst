Run 004: first placement of the cluster
=======================================

The cluster top was synthesized with the tile as a black box (views of the
routed tile of run 003), floorplanned as two rows of four tiles around the
spine with the SRAM pair in the east, given its power grid and bump feed
points, and placed (``make cluster-place``, 6 threads, about 15 minutes).
Timing is at SS with 5% OCV and ideal clocks, the tiles timed by their slow
view.

::

    12993 4.03E+04 cells                      (synthesis, tiles and SRAMs as black boxes)
    die 408.186 x 244.620 um, core 404.730 x 242.460 um
    cells 20285 (taps 6205), cell area 75995.3 um2, utilization 77.4% (macros included)
    Total          4314710        506467           11.74%             0 /  0 /  0   (trial global route)

The first placement met every path but eight, all from the tiles' last chain
flops to scan_out[15:0], at -89.6 ps (TNS -399 ps). The tile's view gives
196 to 256 ps from its clock pin to scan_out, which includes the tile's own
clock insertion of about 275 ps, while the top's registers sit at an ideal
0 ps, and about 250 um of wire follows to the south pins. In functional mode
scan_out carries nothing (the interface specification now says so), so its
setup is timed only in shift, at 10 ns with a 3 ns budget; its hold is still
timed in both modes. The rerun met every path.

.. list-table::
   :header-rows: 1

   * - Item
     - First placement
     - After the scan_out exception
   * - WNS at SS (ps)
     - -89.6
     - +80.8
   * - TNS at SS (ps)
     - -399.0
     - 0
   * - worst other path (ps)
     - +48.5 (collector into bank 0 write data)
     - \-

Not yet run on the cluster: the clock tree, hold, the shift mode after the
tree, routing and IR drop on the placed grid. The next paths to watch are the
ld_data broadcast (one register at the west edge drives all eight tiles over
up to 350 um, +86 ps in the first run) and the input stage (+71 ps).

Placements made while the stage was written, before this run, set three of
its choices. With the channel between the banks sized by the cells on the
bank pins alone (20.4 um, with an earlier view of the tile), part of the
output stage sat west of bank 0, that bank's read data crossed it on M6, and
the global route overflowed 6,093 times around the banks. Without the scan_en
case lifted for repair, the scan enable reached its 4,351 pins unbuffered,
with 78 ns of slew at the output stage. One round of repair and legalization
moved some cells by up to 41 um and left 2 slew violations, so repair now
runs twice. With the views of the placed tile, which had no clock tree, the
ld_data broadcast (an inverter and six buffers from the west edge) was the
worst path at +15 ps. A ``make cluster-place cluster-bumps`` at 4 threads
from an empty folder took 11.9 minutes (synthesis 2.0, floorplan 0.2, power
grid 2.0, global placement 4.9, detailed placement 2.7).
