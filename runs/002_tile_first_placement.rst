Run 002: first placement of the tile
====================================

The tile with one buffer, one compare a node and the cfg_* capture register
went through synthesis, floorplan, power grid, scan swap and stitch, global
and detailed placement (``make tile-place``, 6 threads, about 10 minutes).
Timing is at SS with 5% OCV, ideal clocks and the clock gates in, in the
func mode of the tile's SDC (scan_en = 0), read again by openroad on
``4_place.odb`` with placement parasitics.

::

    31892 3.98E+03 cells                      (synthesis)
    core 91.530 x 91.530 um, 8377.7 um2
    cells 33070 (taps 1189), cell area 4257.2 um2, utilization 50.8%
    func:  wns max -6.98   tns max -7.62
    shift: wns max 0.00    tns max 0.00

The two worst paths are the two kinds that the plan expected. The first runs
from the noise_shift register through a four-level buffer tree (about 400 ps)
to the 768 noise selects and on through the node's sum and compare. The second
runs from a syndrome register, whose SDFHx1 drives 17.7 fF at a 280 ps slew,
through the spread to its 16 nodes, the level select and the compare. Neither
has seen timing repair yet: the placement stage runs only repair_design.

Decision on the pre-sum register (R8): it is not needed. The syndromes enter
only a 4:1 select and a 5-bit compare, and the placed tile is within 7 ps of
the period with no timing repair. The outline is fixed without it. The
clock-tree stage confirmed this (setup WNS +5.7 ps at SS after repair).

.. list-table::
   :header-rows: 1

   * - Item
     - run 001 RTL (two buffers, four compares)
     - This run
   * - synthesized cells
     - 35,347
     - 31,892
   * - core side (um)
     - 97.74
     - 91.53
   * - placed WNS, func, SS (ps)
     - -35.6
     - -7.0

Before this run, a placement of an earlier revision of the tile RTL (31,426
cells, 2,579 flops, 3,912.3 um2) was sized to a 90.720 um core and a
92.880 um die. It placed with +8.0 ps of setup at SS (ideal clocks), 50.5%
utilization and 290,088 um of global route (36.6% of the resources, M2
54.7%, M3 58.1%), and ``make tile-place`` took 8.5 minutes at 4 threads
(synthesis 2.1, floorplan and power grid 0.3, global placement 4.8, detailed
placement 1.3). Its worst paths ran from cfg_threshold and cfg_weight through
the flip-level arithmetic (eight cells, about 430 ps) into the ``levels``
register and left 8 ps of the tile's half of the port budget. In another
placement of an earlier revision, without the flow's multicycle on scan_en,
the scan_en fanout (3,364 SE pins, which repair had built as a chain of about
20 buffers, 1.1 ns) was the worst path at -694 ps and drew timing-driven
placement towards itself.
