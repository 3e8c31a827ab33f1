Run 007: first clock tree of the cluster
========================================

The placed cluster of ``make cluster-place`` (this revision's RTL, views of
the routed tile of run 003) went through the new clock tree stage
(``flow/ldpc_cluster/cts.tcl``, 5 threads, about 4 minutes a run) several
times while the stage was written. Figures are the flow's own, both corners
in one session, skew across every dec_clk register of the cluster with the
tiles' registers placed by their views.

The tile gates hang alone in front of their tile pins, so the tree builder
skips those nets and never sees the tile's insertion delay in the view. Left
on the port, the gates would be balanced against the top's registers and the
tiles clocked about 270 ps late. The stage takes the gates and the banks off
the port, builds the top's trees, gives the gates a trunk of their own and
then delays whichever side is early. On the first complete run the top's
side was early:

::

    top_delay: 128.4 ps short at SS
    top_delay: 1 delay buffers, 40.7 ps short at SS
    top_delay: 2 delay buffers, 23.0 ps short at SS
    top_delay: 3 delay buffers, 5.6 ps short at SS

The first step gains 88 ps because it also takes the port's other loads off
the input driver, so the stop rule ignores the first step's size.

Three faults were found on the way:

- The SRAM clock pins, hung on the nearest leaf of the ungated register tree
  (74 and 114 um away), were clocked well after the collectors. Hold repair
  inserted 4,376 buffers, most on the banks' ``wd_in``, and stopped with
  ``[ERROR RSZ-0060] Max buffer count reached`` with those inputs still at
  -136 ps. Each bank now gets a buffer at its pin, delayed to
  20 ps ahead of the top's mean.
- dec_rst_n missed its 500 ps ``set_max_delay`` by 119 ps, because its input
  delay counted from the reference pin of ``at_mean_arrival`` and
  ``-ignore_clock_latency`` left that pin's 571 ps latency in the arrival.
  The input delay of dec_rst_n is now set against dec_clk alone (+438 ps).
  ``signoff run --early`` on the new ``5_cts.odb`` then passed sdc,
  constrained and exceptions.
- The tree builder clones gates, and an enable net grown long reached an
  ICG's enable with 573 ps of slew. Slew and capacitance are repaired before timing.

The top's own registers spread over 107 ps at SS, against the aim of about
40 ps: small status groups behind the builder's chains of delay buffers came
late, and the groups of 192 registers early. Delay buffers ahead of early
gates, and late gates moved up their chains, took it to 72 ps.

.. list-table::
   :header-rows: 1

   * - Item (clock tree stage)
     - First complete run
     - With the gate groups evened out
   * - top registers at SS
     - 502 to 609 ps
     - 521 to 593 ps
   * - skew across the cluster, SS
     - 106.9 ps
     - 87.0 ps
   * - skew across the cluster, FF
     - 63.1 ps
     - 62.4 ps
   * - top mean minus tile mean, SS / FF
     - -7.6 / -8.4 ps
     - 0.4 / -4.4 ps
   * - setup WNS at SS
     - -156.5 ps
     - -141.4 ps
   * - hold WNS at FF
     - +8.3 ps
     - +8.6 ps
   * - hold buffers
     - 2,886
     - 3,196

The setup miss in both columns is in_valid into the enables of the input
skid's two gates, whose 192-register subtrees clock them 150 to 200 ps ahead
of their registers. Two trials failed and are not in the flow: a budget of
700 ps on in_valid during placement left the path where it was, and moving
the cells between the port and the gates next to the gates before the tree
moved the miss to in_valid's paths into the spine (-42.6 ps) and widened the
skew to 106 ps. The path stays open.

Not checked here: flat timing with the tiles' netlists, and the figures on
new tile views. The stage was run by its script, not by make.

After the tree with the gate groups evened out, the tile pins arrived at 268
to 275 ps at SS and 161 to 167 ps at FF, the banks at 528 to 531 ps and 307 to
311 ps, and the fab_clk registers at 171 to 192 ps and 95 to 107 ps. Global
routing of that tree had no overflow (12.4% of the resources, M2 18.8%, M7
0.4%) at 341,253 um of wire.

Own checks
----------

Our own checks first ran on this run's cluster, before any cluster was
routed, with the routed tile of run 003 (``final.odb``, ``final.v`` and
``final.spef``, database SHA-256 ``c3690e35...``). They took two databases
of the cluster, each copied with the stand-ins that ``make
own-placed-inputs`` wrote from it:

- placed: ``4_place.odb`` (SHA-256 ``f5778957...``). The top has no clock
  tree, and the placement estimate leaves its clock nets without
  parasitics.
- with the clock tree: ``5_cts.odb`` (SHA-256 ``9cf17a20...``), with
  ``OWN_PLACED_TREE_BUILT=1``, so the stand-ins estimate the clock nets
  too. Its top registers, 501.8 to 608.7 ps at SS, match the first complete
  run above.

The activity was a stand-in with no simulation behind it
(``OWN_ACTIVITY=standin``), in which OpenSTA propagates 0.5 toggles a cycle
from every input. The figures exercised the checks and are not sign-off
figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Placed cluster
     - Cluster with clock tree
   * - parasitics
     - missing on 190 top clock nets
     - complete
   * - setup, func SS
     - -809.2 ps
     - -127.1 ps (TNS -336.3 ps)
   * - hold, func SS
     - -1,225.2 ps
     - -39.3 ps (TNS -2,826 ps)
   * - setup, func FF
     - -100.4 ps
     - +74.4 ps
   * - hold, func FF
     - -465.0 ps
     - -22.4 ps (TNS -2,816 ps)
   * - setup, shift SS and FF
     - +496.3 ps, +472.8 ps
     - +438.2 ps, +470.0 ps
   * - hold, shift SS and FF
     - -268.4 ps, -97.9 ps
     - +53.4 ps, +11.9 ps
   * - skew in each tile, SS and FF
     - 54.7 ps, 41.1 ps
     - 54.8 ps, 41.1 ps
   * - skew across the cluster, SS
     - 765.7 ps
     - 144.1 ps (tiles 464.5 to 526.6 ps, top 501.8 to 608.7 ps)
   * - skew across the cluster, FF
     - 338.8 ps
     - 81.5 ps
   * - SRAM clock pins from the registers' mean, SS
     - -384.4 ps
     - +20.7 ps (bank 0), +4.2 ps (bank 1)
   * - SLVT share
     - 0 of 33,531 cells in each tile, 0 of 14,203 in the top, 0 of
       282,451 in the cluster
     - 0 of 18,533 in the top, 0 of 286,781 in the cluster
   * - layout, tile
     - every target met: utilization 53.0%, die 93.690 um square, 321 pins
       south, signal wires on M1 to M6
     - the same
   * - layout, cluster
     - every target met but the routed layers, as the database is not routed
     - the same
   * - static drop, VDD (tile + top)
     - 9.08 + 317.0 mV, 46.6% of 0.7 V
     - 9.66 + 356.0 mV, 52.2% of 0.7 V
   * - static drop, VSS (tile + top)
     - 7.69 + 71.8 mV, 11.4% of 0.7 V
     - 8.00 + 73.5 mV, 11.6% of 0.7 V

A timing session took 5 to 7 minutes, 3.5 to 5 of them reading the eight
tile SPEFs, and the four sessions with the skew check took 9.3 minutes at
three at a time. The SLVT and layout checks took half a minute each, and the
drop check about 15 minutes, 10 of them for the power. ``make -j3
own-checks`` on the cluster with its clock tree took 24.6 minutes in all.

On the placed cluster the misses come from the missing tree, where dec_clk
reaches 250 loads unbuffered with a slew of 1.6 ns at SS. With the tree
built:

- The worst setup paths ran from in_valid to the enables of the input
  stage's clock gates (-127.1 ps). The tile's own update path followed at
  -6.8 ps in every copy, as in the tile's own report.
- The worst hold paths ran from a tile's res_data register to the capture
  register of its row in the top (-39.3 ps at SS, -22.4 ps at FF). Only a
  flat run sees them, because the tile's registers were clocked up to
  144 ps before the top's at SS.
- The tile's skew, 54.8 ps at SS, was 2.6 ps above the tile's own report
  (52.2 ps), since the tile's clock comes with the slew of the top's gate.

With the stand-in activity the placed cluster drew 614 mW (each tile 69 to
73 mW, the top 32 mW, the SRAMs 10 mW), 768 mW at 1.25 times, about
7.7 W/mm2 of die, so the drop figures say nothing about the design. In both
databases the top's worst VDD drop sat in the spine's lowest row
(y = 95.85 um), whose rails met the M5 straps at 7 via stacks over 405 um,
where a row in the middle of the spine met them at 62. Its north twin
(y = 148.77 um) had the same 7. This is a weakness of the grid whatever the
activity, and run 009 records the change to the tiles' grid halo that
followed.

Two notes on the drop check stand beside these runs, without the database
they came from. Doubling the power doubled the tile's worst drop (7.26 to
14.5 mV), as a resistive grid fed at fixed voltages should. Before the drop
sessions zeroed every activity, the analysis added OpenSTA's own power to
the power that was set, and the tile's drop read 235 mV in place of 9 mV.

Every fault target passed, on the routed tile with the placed cluster and
again with the cluster with its clock tree (6.1 minutes for all five at
three at a time). The lines are from the placed cluster:

.. list-table::
   :header-rows: 1

   * - Target
     - Seen
     - Time
   * - ``own-flat-timing-fault``
     - ``FAIL parasitics func slow: 33411 drivers with loads and no
       parasitics (top 191, u_tile3 33220)``
     - 5.5 min
   * - ``own-skew-fault``
     - ``FAIL tile skew u_tile0 slow: 186.4 ps`` and the same in the other
       seven copies
     - 5.5 min
   * - ``own-slvt-fault``
     - each tile 100%, the cluster 94.97%, the top 0% and passing
     - 0.5 min
   * - ``own-layout-fault``
     - ``FAIL tile channels: widest channel between tiles of a row 29.99 um``,
       with the keep-outs failing too (704 cells inside the moved tile's
       halo), and ``FAIL routed layers: ... above it on M7 (net busy)`` alone
     - 0.7 min
   * - ``own-ir-fault``
     - both rails fail at ten times the power
     - 5 min

On the cluster with its clock tree the parasitics item and the tile skew
passed without the fault (0 drivers, 54.8 ps) and failed with it (33,220
drivers in ``u_tile3``, 186.4 ps), so those two fault cases were seen to
turn a pass into a failure. The drop check failed on these inputs without
any fault too, so its fault case showed only that the check names the
planted cause, and it had to run again once the clean check passed. Run 022
did so (Own checks, Fault cases).
