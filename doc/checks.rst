===========
Own checks
===========

The sign-off command judges each level on its own. Five scripts of ours
cover the targets of the specification (Budgets, Floorplan) that it does not
measure: timing across the hierarchy, clock skew inside a tile and across the
cluster, the SLVT share, the layout targets of the routed levels, and the
static drop of the tile and the top added together. ``make own-checks`` runs
all five, whatever each gives, and fails if any failed. ``make
own-checks-fault`` runs each on a bad input and passes only when the check
fails for that reason. Each check prints one ``PASS`` or ``FAIL`` line an
item with its figure, and fails on a miss, on a missing input, on a line it
cannot read and on a tool error. Its files go to ``build/checks/own/<check>/``.

Inputs
======

The checks take the routed levels unless make names others. The tile's final
files are those that its ECO stage writes.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``OWN_TILE_DATABASE``, ``OWN_TILE_NETLIST``, ``OWN_TILE_SPEF``
     - ``build/ldpc_tile/final.odb``, ``final.v``, ``final.spef``
   * - ``OWN_CLUSTER_DATABASE``, ``OWN_CLUSTER_NETLIST``, ``OWN_CLUSTER_SPEF``
     - ``build/ldpc_cluster/final.odb``, ``final.v``, ``final.spef``
   * - ``OWN_ACTIVITY``
     - ``build/checks/own/gls/activity/workload.saif`` (or ``.vcd``), the
       peak workload's simulation of the final netlist
   * - ``OWN_ACTIVITY_SCOPE``
     - ``ldpc_cluster_tb/dut``

No input is a make prerequisite, so a check never starts a flow stage. A
missing file fails the check. Before the cluster is routed, ``make
own-placed-inputs`` writes stand-ins from ``OWN_PLACED_DATABASE`` into
``OWN_PLACED_OUT`` (by default ``build/checks/own/placed/``): the netlist
and parasitics estimated from placement, with ``OWN_PLACED_TREE_BUILT=1``
for a database that has its clock tree.

The flow writes one SPEF a level, extracted once with the platform's rules
(the kit has one set), and it is read at both corners.

Checks
======

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fault case (``-fault`` target)
   * - ``own-flat-timing``
     - ``scripts/flat_timing.tcl`` (sta)
     - tile ``u_tile3`` without a SPEF must fail on parasitics, in
       ``u_tile3`` and nowhere else
   * - ``own-skew``
     - ``scripts/check_skew.tcl``
     - a tile netlist whose first leaf clock buffer is a delay cell
       (HB4xp67) must fail the tile skew of all eight copies; the same
       arrivals alone, with the typical and fast corners missing, must fail
       on its inputs
   * - ``own-slvt``
     - ``scripts/check_slvt.tcl`` (sta)
     - a tile netlist with every cell swapped for its SLVT twin must fail the
       eight tiles and the cluster, and nothing else
   * - ``own-layout``
     - ``scripts/check_floorplan.tcl`` (openroad)
     - a cluster with ``u_tile2`` moved 20 um east must fail the channel
       between tiles, and a tile with a 5 um wire on M7 must fail only on
       its routed layers (``tests/cases/layout_*.tcl``)
   * - ``own-ir``
     - ``scripts/ir_power.tcl`` (sta), ``scripts/ir_drop.tcl`` (openroad),
       ``scripts/check_ir.tcl``
     - the power of the last ``own-ir`` scaled by ten must fail both rails

Flat timing
-----------

Both netlists are read and ``ldpc_cluster`` is linked. Each tile copy gets
the tile's SPEF with ``read_spef -path``, the top gets its own, and the
cluster's constraints are read with the tree built. The top's SPEF is read
again after the constraints, because a ``set_load`` read after a SPEF is
timed wrongly until the SPEF is read again. There is one sta session for each
mode (func, shift) and corner (SS, FF), with the kit's libraries as the flow
loads them and the SRAM's typical view. A session judges three items:

- parasitics: no driver with loads may lack parasitics
- setup and hold: WNS and TNS, failing on a negative slack

OpenSTA's annotation report lists every tile input as a load that the top's
network does not reach (about 2,600). Those loads, and the CTS dummy loads
whose outputs drive nothing, are counted and not judged. Note that in the flat
session the mean clock arrival that the constraints' port budgets count from
is that of every register of the cluster, the tiles' included.

Skew
----

The functional sessions at the three corners of the sign-off (SS, TT, FF)
write the clock latency of every dec_clk register and SRAM clock pin, taken midway between its early and late
rising arrival so that the OCV derates cancel. We compute the skew from these
arrivals, since ``report_clock_skew`` has been seen to misread. Each tile
must spread by at most 80 ps and all dec_clk registers of the cluster, tile
and top together, by at most 100 ps. The SRAM clock pins are listed with
their offset from the mean and are not judged. Each of the three corners
must come in exactly one arrivals file, or the check fails on its inputs.
The typical session is run for its arrivals; its setup and hold items are
printed in its log and are not part of ``own-flat-timing``, which judges SS
and FF. The shift sessions are not used, because their clock paths are
those of the functional mode with every gate open.

The constraints set no ``set_max_transition -clock_path``, so no clock-path
slew limit applies, and the check prints that line. It fails if either
constraints file ever gains one.

SLVT share
----------

Cells of the final netlists are counted by flavour after linking in sta, so
every cell must be a known kit cell. Taps, fill and the SRAM banks are left
out, and the final netlists hold no taps or fill. The share must be at most
25% for each tile copy, for the top's own cells, and for the cluster with
every tile counted eight times.

Layout targets
--------------

The floorplan check now also reads routed databases. Fill cells are left out
of the utilization, and on a routed database no signal wire or via may reach
above the level's top layer (M6 for the tile, M7 for the top, so M8 and M9
carry only the supply). With ``CHECK_ROUTED=1``, which ``own-layout`` sets,
a database without routed wires fails. The tile is held to 48% to 55% of its
core, squareness, its pin side and the clock pin at the centre, and the
cluster to its pin sides, tile and bank orientation, keep-outs and channels
of at most 10 um between tiles. The specification gives the top no
utilization target, so the cluster's is printed as an ``info`` line (cells
and macros over the core, and standard cells over the core outside the
macros) and not judged. The existing targets ``tile-floorplan-check`` and
its fault case are unchanged.

Static drop
-----------

Power is taken by instance in sta at the typical corner (0.7 V), from the
flat netlist with both levels' parasitics and the peak workload's activity.
At least half of the pins must take their activity from the file, because a
scope that matches nothing would leave every pin at OpenSTA's default.
Each SRAM is taken at 5 mW. ``scripts/ir_drop.tcl`` sets every instance's
power times 1.25 and runs ``analyze_power_grid`` on each rail:

- the top on the cluster database, the tiles and banks as blocks drawing
  their total, fed at the bump points of the sign-off configuration
  (``[power] sources``, generated by ``flow/ldpc_cluster/bump_sources.tcl``)
- the tile that draws most, on the tile's database, fed where the cluster's
  M7 straps land on its M6 supply pins (the M6 to M7 vias over that tile in
  the cluster database, turned into the tile's frame)

The sum of the two worst drops on each rail must be under 3% of 0.7 V
(21 mV). Scaling the power scales the currents, and the drop of a resistive
grid fed at fixed voltages is linear in them. We saw it so: doubling the
power doubled the tile's worst drop (7.26 to 14.5 mV). M8 and M9 have no
resistance in the platform, which stops the analysis (PSM-0021), so they get
8.4e-3 and 8.9e-3, the values that the sign-off command's notes (closing,
asap7) give for the extraction rules. We have not checked them against the
rules file.
The analysis adds OpenSTA's own power to the power that is set, so every
activity in the drop sessions is zeroed and only leakage, a few microwatts a
tile, is counted twice. Without that, the tile's drop read 235 mV in place
of 9 mV.

Runs
====

No routed cluster exists yet, so the checks ran on two earlier databases of
the cluster. Their figures exercise the checks and are not sign-off figures.

- tile: ``build/ldpc_tile/final.odb``, ``final.v`` and ``final.spef`` of the
  first routed run (database SHA-256 ``c3690e35...``), in every run below
- placed cluster: ``build/ldpc_cluster/4_place.odb`` (SHA-256
  ``f5778957...``), copied to ``build/checks/own/placed/`` with the
  stand-ins that ``own-placed-inputs`` wrote from it. The top has no clock
  tree, and the placement estimate leaves its clock nets without
  parasitics.
- cluster with its clock tree: ``build/ldpc_cluster/5_cts.odb`` (SHA-256
  ``9cf17a20...``), copied to ``build/checks/own/cts/`` with stand-ins
  written by ``own-placed-inputs OWN_PLACED_TREE_BUILT=1``, which estimate
  the clock nets too
- activity: a stand-in with no simulation behind it (``OWN_ACTIVITY=standin``),
  in which OpenSTA propagates 0.5 toggles a cycle from every input

Flat timing and skew
--------------------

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

A session took 5 to 7 minutes, 3.5 to 5 of them reading the eight tile
SPEFs, and the four sessions with the skew check took 9.3 minutes at three
at a time.

On the placed cluster the misses come from the missing tree, where dec_clk
reaches 250 loads unbuffered with a slew of 1.6 ns at SS. With the tree
built:

- The worst setup paths run from in_valid to the enables of the input
  stage's clock gates (-127.1 ps). The tile's own update path follows at
  -6.8 ps in every copy, as in the tile's own report.
- The worst hold paths run from a tile's res_data register to the capture
  register of its row in the top (-39.3 ps at SS, -22.4 ps at FF). Only a
  flat run sees them, because the tile's registers are clocked up to 144 ps
  before the top's at SS.
- The tile's skew, 54.8 ps at SS, is 2.6 ps above the tile's own report
  (52.2 ps), since the tile's clock comes with the slew of the top's gate.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Placed cluster
     - Cluster with clock tree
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

The SLVT and layout checks take half a minute each, and the drop check about
15 minutes, 10 of them for the power. ``make -j3 own-checks`` on the cluster
with its clock tree took 24.6 minutes in all.

With the stand-in activity the placed cluster draws 614 mW (each tile 69 to 73
mW, the top 32 mW, the SRAMs 10 mW), 768 mW at 1.25 times, about 7.7 W/mm2 of
die. In both databases the top's worst VDD drop sits in the spine's lowest row
(y = 95.85 um), whose rails meet the M5 straps at 7 via stacks over 405 um,
where a row in the middle of the spine meets them at 62. Its north twin (y =
148.77 um) has the same 7. This is a weakness of the cluster's grid whatever
the activity, and it stands among the open items below.

Fault cases
-----------

Every fault case passed, on the routed tile with the placed cluster and again
with the cluster with its clock tree (6.1 minutes for all five at three at a
time). The lines below are from the first:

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

On the cluster with its clock tree the parasitics item and the tile skew pass
without the fault (0 drivers, 54.8 ps) and fail with it (33,220 drivers in
``u_tile3``, 186.4 ps), so those two fault cases are seen to turn a pass into
a failure. The drop check fails on these inputs without any fault too, so its
fault case shows only that the check names the planted cause, and it must be
run again once the clean check passes.

Routed cluster (run 013)
========================

``make own-checks`` ran on the routed tile of run 012 and the routed cluster
of run 013 (before any cluster ECO), with the workload's activity from the
simulation of that cluster's netlist (991,432 pins annotated):

- Flat timing: parasitics, setup (+8.4 ps at SS, +204.8 ps at FF, and both
  corners of the shift mode) and hold in the shift mode pass; hold at FF in
  the functional mode fails at -2.4 ps (TNS -6.5 ps), on the four shift
  paths (QN to SI) that the cluster's sign-off reports too.
- Skew: 55.0 ps at SS and 41.4 ps at FF inside each tile; 84.6 ps at SS and
  62.2 ps at FF across the cluster over all 24,916 registers (top 432.8 to
  510.9 ps, tiles to 517.4 ps at SS). The flow's own report, which takes a
  tile's registers from its view, read 109.5 ps at SS on the same layout:
  the flat tile registers arrive about 22 ps earlier than the view's
  midpoint.
- SLVT share 0% in each tile and the top; every layout target met.
- Static drop at 1.25 times the workload's power (120.4 mW with tiles and
  SRAMs as blocks): tile 2.52 mV plus top 15.90 mV, 2.63% of 0.7 V, on VDD,
  and 2.15 plus 16.20 mV, 2.62%, on VSS, under 3%.

The fault cases were not run again on these inputs.

Routed cluster after its ECO (run 017)
======================================

``make own-flat-timing own-skew``, ``make own-slvt own-layout`` and ``make
own-ir`` ran on the routed tile of run 016 and the cluster of run 017 after
its ECO and hold stages, with the workload's activity from the simulation
of that cluster's netlist:

- Flat timing: every item passes in both modes and at both corners. Hold
  is +7.5 ps at SS and +1.3 ps at FF in the functional mode, +52.2 and
  +12.4 ps in the shift mode, and setup +9.8 ps at SS.
- Skew: 55.0 ps at SS and 41.4 ps at FF inside each tile. Across the
  cluster 102.9 ps at SS (444.6 to 547.5 ps, the top 451.4 to 547.5 ps),
  which misses 100 ps, and 65.1 ps at FF.
- SLVT share 0% in each tile and the top; every layout target met.
- Static drop at 1.25 times the workload's power (the top 26.6 mW at
  OpenSTA's default activity, each tile 7.3 to 7.6 mW from the dump): tile
  2.52 mV plus top 16.00 mV, 2.65% of 0.7 V, on VDD, and 2.15 plus
  16.20 mV, 2.62%, on VSS, under 3%.

Routed cluster of run 019
=========================

``make own-checks`` ran on the routed tile of run 016 and the cluster of
run 019, whose ECO and hold stages line the tiles up by the centre of their
register range, with the workload's activity from the simulation of that
cluster's netlist, now with the top's own pins annotated from the replay
(netlist simulations document, Power ratios; 413 of 1,054,852 pins
unannotated, all outputs of the clock tree's dummy loads):

- Flat timing: every item passes in both modes and at both corners. Hold
  is +28.2 ps at SS and +3.5 ps at FF in the functional mode, +52.2 and
  +11.8 ps in the shift mode, and setup +9.8 ps at SS.
- Skew: 55.0 ps at SS and 41.4 ps at FF inside each tile. Across the
  cluster 96.3 ps at SS (450.0 to 546.3 ps, all of it the top's; the tiles'
  registers 465.6 to 533.3 ps) and 63.6 ps at FF. Both pass.
- Skew at TT (run 021, the same databases, after the check gained the
  typical corner): 46.3 ps inside each tile and 74.4 ps across the cluster
  (334.3 to 408.6 ps, all of it the top's); the typical session's own items
  gave setup +138.1 ps and hold +16.9 ps. The cluster's layout check now
  also prints its utilization, which has no target: 78.0% of the core with
  the macros, and standard cells on 12.8% of the core outside them.
- SLVT share 0% in each tile and the top; every layout target met.
- Static drop at 1.25 times the workload's power (the top 9.71 mW from its
  simulated activity, each tile 7.3 to 7.6 mW): tile 2.52 mV plus top
  9.18 mV, 1.67% of 0.7 V, on VDD, and 2.15 plus 9.47 mV, 1.66%, on VSS,
  under 3%.

Routed cluster of run 022
=========================

``make own-checks`` and ``make own-checks-fault`` ran on the routed tile of
run 016 and the cluster of run 022, whose hold stage delays the broadcast
gate's clone, with the workload's activity from the simulation of that
cluster's netlist (413 of 1,054,886 pins unannotated):

- Flat timing: every item passes in both modes at SS and FF. Hold is
  +29.1 ps at SS and +4.0 ps at FF in the functional mode (from scan_in[2]
  into a tile's scan input, as in run 019), +51.8 and +13.4 ps in the
  shift mode, and setup +9.8 ps at SS (inside the tile).
- Skew at SS, TT and FF: 55.0, 46.3 and 41.4 ps inside each tile; 80.9,
  65.9 and 59.6 ps across the cluster, all of it the top's span (464.7 to
  545.6 ps at SS; the tiles' registers 466.7 to 533.5 ps).
- SLVT share 0% in each tile and the top; every layout target met.
- Static drop at 1.25 times the workload's power: tile 2.52 mV plus top
  9.18 mV, 1.67% of 0.7 V, on VDD, and 2.15 plus 9.46 mV, 1.66%, on VSS.

``make own-checks-fault`` on the same inputs: every fault case failed as it
should, the new one too (``FAIL  inputs: no arrivals for the corner(s)
typical, fast; read: slow``).

Open items
==========

- Skew across the cluster passes on run 022 with 19.1 ps to spare at SS.
  It is the top's own span, whose high end is a few registers on the
  ungated tree (the reset synchronizer's first stage at 545.6 ps, the
  result rows' bus registers), which no stage moves earlier.
- The drop figures of the earlier sections use the stand-in activity. Those
  of runs 013 and 017 rest on simulated activity for the tiles alone, and
  those of run 019 for tiles and top.
- The top's clock nets have no parasitics in the placed stand-in, so the
  parasitics item fails there by construction.
- OpenSTA's annotation report lists every tile input as a load that the
  top's network does not reach, so the tile-side wire of each input (from
  the tile's pin to its first cell) is probably left out of its delay. We
  have not measured how much.
- The tile's drop is taken for the copy that draws most and its own feed
  points. The other seven copies are not analysed at the tile level.
- The shift mode's clock arrivals are not used for skew.
- The scan of routed wires in the layout check has run on the routed tile
  and on the routed clusters of runs 013, 017 and 019.
- The bar of half the pins annotated from the activity file is ours. Up to
  run 017 the top's own pins (63,410) had no activity from the simulation,
  and the top's part of the drop rested on OpenSTA's default (26.6 mW
  against the 9.71 mW simulated in run 019). From run 019 on they come from
  the replay in Icarus (netlist simulations document, Power ratios).
