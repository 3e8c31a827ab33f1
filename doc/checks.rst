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
for a database that has its clock tree. The top's clock nets have no
parasitics in a stand-in from a database without its tree, so the parasitics
item of flat timing fails there by construction. ``OWN_ACTIVITY=standin``
takes OpenSTA's propagated default activity in place of a simulation, and
serves development only.

The flow writes one SPEF a level, extracted once with the platform's rules
(the kit has one set), and it is read at every corner.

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
       (HB4xp67) must fail the tile skew of all eight copies, and the same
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

The banks are timed on their one typical view, with the constraints' 10%
derates on their own delays at both corners. A slack on a path into or out of
a bank is therefore an estimate.

Skew
----

The functional sessions at the three corners of the sign-off (SS, TT, FF)
write the clock latency of every dec_clk register and SRAM clock pin, taken
midway between its early and late rising arrival so that the OCV derates
cancel. We compute the skew from these arrivals, since ``report_clock_skew``
has been seen to misread. Each tile must spread by at most 80 ps and all
dec_clk registers of the cluster, tile and top together, by at most 100 ps.
The SRAM clock pins are listed with their offset from the mean and are not
judged. Each of the three corners must come in exactly one arrivals file, or
the check fails on its inputs. The typical session is run for its arrivals.
Its setup and hold items are printed in its log and are not part of
``own-flat-timing``, which judges SS and FF. The shift sessions are not used,
because their clock paths are those of the functional mode with every gate
open.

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

The layout check is the floorplan check (``scripts/check_floorplan.tcl``)
run on the routed databases. Fill cells are left out of the utilization, and
no signal wire or via may reach above the level's top layer (M6 for the tile,
M7 for the top, so M8 and M9 carry only the supply). With
``CHECK_ROUTED=1``, which ``own-layout`` sets, a database without routed
wires fails. The tile is held to 48% to 55% of its core, squareness, its pin
side and the clock pin at the centre, and the cluster to its pin sides, tile
and bank orientation, keep-outs and channels of at most 10 um between tiles.
The specification gives the top no utilization target, so the cluster's is
printed as an ``info`` line (cells and macros over the core, and standard
cells over the core outside the macros) and not judged.

Static drop
-----------

Power is taken by instance in sta at the typical corner (0.7 V), from the
flat netlist with both levels' parasitics and the peak workload's activity.
At least half of the pins must take their activity from the file, because a
scope that matches nothing would leave every pin at OpenSTA's default. Each
SRAM is taken at the specification's 5 mW, so the banks' part of the drop is
an estimate. ``scripts/ir_drop.tcl`` sets every instance's power times 1.25
and runs ``analyze_power_grid`` on each rail:

- the top on the cluster database, the tiles and banks as blocks drawing
  their total, fed at the bump points of the sign-off configuration
  (``[power] sources``, generated by ``flow/ldpc_cluster/bump_sources.tcl``)
- the tile that draws most, on the tile's database, fed where the cluster's
  M7 straps land on its M6 supply pins (the M6 to M7 vias over that tile in
  the cluster database, turned into the tile's frame)

The sum of the two worst drops on each rail must be under 3% of 0.7 V
(21 mV). Scaling the power scales the currents, and the drop of a resistive
grid fed at fixed voltages is linear in them. M8 and M9 have no resistance in
the platform, which stops the analysis (PSM-0021), so they get 8.4e-3 and
8.9e-3, the values that the sign-off command's notes (closing, asap7) give
for the extraction rules. We have not checked them against the rules file.
The analysis adds OpenSTA's own power to the power that is set, so every
activity in the drop sessions is zeroed and only leakage, a few microwatts a
tile, is counted twice.

Results
=======

``make own-checks`` and ``make own-checks-fault`` ran on the routed tile of
run 016 (whose ``final.v`` is that of runs 012 and 020) and the routed
cluster of run 022, with the peak workload's activity from the simulation of
that cluster's netlist (413 of 1,054,886 pins unannotated, netlist
simulations document, Power ratios). Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Item
     - Run 022
     - Limit
   * - flat timing, func, SS
     - setup +9.8 ps (inside the tile), hold +29.1 ps
     - at least 0 ps
   * - flat timing, func, FF
     - setup +201.4 ps, hold +4.0 ps (scan_in[2] into a tile's scan input)
     - at least 0 ps
   * - flat timing, shift, SS and FF
     - setup +424.3 and +464.1 ps, hold +51.8 and +13.4 ps
     - at least 0 ps
   * - flat timing, func, TT (printed, not judged)
     - setup +136.7 ps, hold +16.5 ps
     -
   * - parasitics, every session
     - no driver with loads lacks parasitics (2,336 drivers without loads
       and 2,576 port loads across the tile edge not judged)
     - none
   * - skew in each tile, SS, TT and FF
     - 55.0, 46.3 and 41.4 ps
     - 80 ps
   * - skew across the cluster, SS
     - 80.9 ps over 24,916 registers (464.7 to 545.6 ps, all of it the
       top's span, with the tiles' registers at 466.7 to 533.5 ps)
     - 100 ps
   * - skew across the cluster, TT
     - 65.9 ps (342.1 to 408.1 ps, the top's span, with the tiles'
       registers at 347.9 to 405.8 ps)
     - 100 ps
   * - skew across the cluster, FF
     - 59.6 ps (272.6 to 332.2 ps, with the top at 272.6 to 331.3 ps and
       the tiles' registers at 280.0 to 332.2 ps)
     - 100 ps
   * - SRAM clock pins from the registers' mean (info, estimates, since the
       pins' load comes from the bank's typical view)
     - -28.4 and -24.4 ps at SS, -27.6 and -23.7 ps at TT, -27.4 and
       -23.3 ps at FF (banks 0 and 1)
     -
   * - SLVT share
     - 0 of 33,860 cells in each tile, 0 of 18,838 in the top, 0 of 289,718
       in the cluster
     - 25%
   * - layout, tile
     - every target met: utilization 53.3%, die 93.690 um square, 321 pins
       south, clock pin 0.015 um from the centre, signal wires on M1 to M6
     - specification, Floorplan
   * - layout, cluster
     - every target met: 395 pins on their sides, tiles R0 and MX, banks
       facing each other, no cell in a keep-out, channels of 9.99 um, 19
       chains, signal wires up to M7. Utilization (info) 78.0% of the core
       with the macros, standard cells on 12.8% of the core outside them.
     - specification, Floorplan
   * - static drop, VDD
     - tile 2.52 mV + top 9.18 mV = 11.70 mV, 1.67% of 0.7 V
     - 3%
   * - static drop, VSS
     - tile 2.15 mV + top 9.46 mV = 11.61 mV, 1.66% of 0.7 V
     - 3%

The drop is taken at 99.72 mW, 1.25 times the workload's 79.77 mW (the top
9.71 mW, the tiles 7.32 to 7.60 mW each, each bank at 5 mW). The tile copy
that draws most is ``u_tile4``. The flat slacks of paths through the banks and
the banks' share of the drop are estimates.

Fault cases
-----------

Every check passes on the clean inputs of run 022, so each fault case below
turns a pass into a failure. The lines are from ``make own-checks-fault`` on
those inputs.

.. list-table::
   :header-rows: 1

   * - Target
     - Seen (run 022)
   * - ``own-flat-timing-fault``
     - ``FAIL parasitics func slow: 33549 drivers with loads and no
       parasitics (u_tile3 33549)``, and in no other tile
   * - ``own-skew-fault``
     - ``FAIL tile skew u_tile0 slow: 187.3 ps`` and the same in the other
       seven copies, and with two corners missing ``FAIL inputs: no arrivals
       for the corner(s) typical, fast; read: slow``
   * - ``own-slvt-fault``
     - each tile 100%, the cluster 93.50%, the top 0% and passing
   * - ``own-layout-fault``
     - ``FAIL tile channels: widest channel between tiles of a row
       29.99 um``, with the keep-outs failing too (25,958 standard cells
       within 1 um of a macro), and ``FAIL routed layers: ... above it on M7
       (net busy)`` alone
   * - ``own-ir-fault``
     - both rails fail at ten times the power, 15.07% on VDD and 14.87% on
       VSS

Open items
==========

- Skew across the cluster passes with 19.1 ps to spare at SS. It is the
  top's own span, whose high end is a few registers on the ungated tree (the
  reset synchronizer's first stage at 545.6 ps, the result rows' bus
  registers), which no stage moves earlier.
- Flat hold at FF has 4.0 ps, on the path from scan_in[2] into a tile's scan
  input.
- OpenSTA's annotation report lists every tile input as a load that the
  top's network does not reach, so the tile-side wire of each input (from
  the tile's pin to its first cell) is probably left out of its delay. We
  have not measured how much.
- The tile's drop is taken for the copy that draws most and its own feed
  points. The other seven copies are not analysed at the tile level.
- The shift mode's clock arrivals are not used for skew.
- The bar of half the pins annotated from the activity file is ours. The
  top's own pins take their activity from the replay in Icarus (netlist
  simulations document, Power ratios).
- The banks are timed on a typical view and drawn at the specification's
  5 mW, so those parts of the flat timing and the drop are estimates
  (integration notes, The SRAM bank).
