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
     - ``scripts/reference_pins.tcl`` and ``scripts/flat_timing.tcl`` (sta),
       ``scripts/stitch_spef.py``
     - tile ``u_tile3`` without a SPEF must fail on parasitics and on
       edges, in ``u_tile3`` and no other tile; the register pick without the
       tile's view, and a flat session given a register that the netlist
       lacks, must fail (``own-flat-references-fault``)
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
timed wrongly until the SPEF is read again.

OpenSTA keeps a driver's parasitics on the highest net connected to the
driver's own, which for a net that crosses a tile's edge is the top's net. The
top's network of such a net ends at the tile's pin, so a tile's output would
drive none of the top's wire and a tile's input none of the tile's (run 026:
0.54 fF on ``res_data[36]``, whose top part alone holds 19.9 fF).
``scripts/stitch_spef.py`` therefore writes one network for each such net,
under the top's name, from both SPEF files, and the session reads it last
(1,482 nets across 2,568 tile pins on run 024's files). The tile's port node
and the top's node on the tile's pin are the same hierarchical pin, so the two
parts meet there. The script stops on any line it does not understand.

There is one sta session for each mode (func, shift) and corner (SS, FF), with
the kit's libraries as the flow loads them and the SRAM's typical view. The
kit's clock gates (ICG cells) put the condition ``(ENA) + (!ENA * SE)`` on
their CLK to GCLK fall arc, beside an arc without a condition. With scan_en
held at 1, OpenSTA takes the conditional arc as the one that applies and
disables the other as its default, so no rising edge would pass any gate and
every register behind one would have no clock. Each session therefore reads
the SEQ views as run-time copies without that condition on the timing arc
(``scripts/icg_liberty.py``, read by ``scripts/kit_timing.tcl``); the power
groups keep theirs. The register pick below and the hand-off SDC read the
same copies. A session judges six items:

- parasitics: no driver with loads may lack parasitics
- edges: no load may lie outside its driver's network
- clocks: every register has a data pin with a finite setup or hold slack
- endpoints: OpenSTA's ``check_setup`` counts no register clock pin without
  a clock and no endpoint without a constraint, and gives no line that the
  session does not read
- setup and hold: WNS and TNS, failing on a negative slack

WNS and TNS cover only what is timed, so the clocks and endpoints items keep
a session from passing on registers that it does not time.
``tests/flat_timing/run.sh`` (in CI) runs the items on four cells in the
shift mode at FF: a clock gate with SE on scan_en drives two scan flops
through three buffers, scan_in enters the first flop's SI and the second
drives scan_out. With the copies, hold fails at -61.9 ps on the first flop's
SI; with the views as shipped, hold shows +6.1 ps on the gate's enable alone,
and the clocks item (2 of 2 registers) and the endpoints item (last/SI and
scan_out) fail; with 100 ps of minimum input delay on scan_in and d every
item passes. ``own-flat-icg-fault`` runs the cluster's shift session at FF
with the views as shipped and must fail on the clocks item at the top and in
every tile.

The CTS dummy loads, whose outputs drive nothing, are counted and not judged.

The port budgets count from the mean clock arrival at the registers of the
block that is signed off. Where the tiles are hardened blocks, as in
sign-off's session and in the hand-off SDC, the constraints pick a register
among the top's own registers. In a flat netlist the same pick would take the
mean over every register inside the tiles too, and so time the ports
against another budget. In run 027's flat arrivals that mean lies 22.7 ps
after the top's at SS (20.1 ps at FF), and the flat session picked a register
in ``u_tile3`` and failed setup at SS by 4.8 ps on in_valid. Before each
flat session, ``scripts/reference_pins.tcl`` therefore loads the cluster's
netlist with the tile's timing view and the top's SPEF at the session's corner
and mode, reads the constraints and writes the register picked for each
clock. The flat session reads a copy of the constraints in which each pick is
replaced by that register and the clocks are propagated, and it stops if a
clock is left ideal, a register is missing from the flat netlist or a line
of the register file is not understood.

The pick can differ from sign-off's, because sign-off extracts its own
parasitics. In run 029 at SS, our dec_clk register
(``u_input_stage.g_entry[1].beat_data[145]``) and sign-off's
(``g_bank[0].u_reorder.g_status[13].entry[1]``) lay 0.5 ps apart in the flat
arrivals, and the fab_clk registers were the same.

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
``own-flat-timing``, which judges SS and FF. The shift sessions' arrivals are
not used: with the clock gates read as above, every gate passes its clock in
the shift mode through the arcs of the functional mode, and the arrivals of
both modes were equal to 0.0 ps at SS and FF on the files of releases 1.1 and
1.2 (run 039).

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

``make own-checks`` ran in run 030 on the routed tile and cluster of run 027,
which run 030 did not rebuild, with the peak workload's activity from the
simulation of that cluster's netlist (418 of 1,054,800 pins unannotated,
netlist simulations document, Power ratios). Every check passed. Run 029 gave
the same figures. The tile's ``final.v`` is that of runs 012, 016, 020 and
024. Run 039 ran the four flat sessions again, with every register timed, on
a clean rebuild of the same layout (``make eco``, whose stage figures equal
run 027's): the functional figures were run 030's, and the shift and the
clocks and endpoints rows below are run 039's.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Item
     - Run 030
     - Limit
   * - flat timing, func, SS
     - setup +9.8 ps, inside the tiles (``noise_shift[1]`` into
       ``node[118].u_node.decision``, the tile's own worst path); hold
       +31.8 ps
     - at least 0 ps
   * - flat timing, func, FF
     - setup +181.4 ps, hold +8.2 ps (sign-off's figure)
     - at least 0 ps
   * - flat timing, shift, SS and FF
     - setup +416.5 and +461.3 ps, hold +31.8 and +8.2 ps (run 039 on the
       same files, every register timed; hold at FF on
       ``u_ahb_regs.seed[9]``, behind a clock gate)
     - at least 0 ps
   * - clocks and endpoints, every session (run 039)
     - 25,116 of 25,116 registers with a timed data pin; no clock pin
       without a clock and no unconstrained endpoint
     - none untimed
   * - flat timing, func, TT (printed, not judged)
     - setup +125.5 ps, hold +16.0 ps
     -
   * - parasitics and edges, every session
     - no driver with loads lacks parasitics (2,307 drivers without loads
       not judged), and no load lies outside its driver's network
     - none
   * - skew in each tile, SS, TT and FF
     - 53.3, 44.5 and 39.4 ps
     - 80 ps
   * - skew across the cluster, SS
     - 89.4 ps over 24,914 registers (453.1 to 542.6 ps, both ends in the
       top; tiles 474.3 to 533.2 ps)
     - 100 ps
   * - skew across the cluster, TT
     - 69.2 ps (335.7 to 404.9 ps, the top's span)
     - 100 ps
   * - skew across the cluster, FF
     - 62.2 ps (265.9 to 328.2 ps, the top's span)
     - 100 ps
   * - SRAM clock pins from the registers' mean (info, estimates, since the
       pins' load comes from the bank's typical view)
     - -37.5 and -38.5 ps at SS, -32.1 and -33.5 ps at TT, -29.0 and
       -29.8 ps at FF (banks 0 and 1)
     -
   * - SLVT share
     - 0 of 33,860 cells in each tile, 0 of 18,795 in the top, 0 of 289,675
       in the cluster
     - 25%
   * - layout, tile
     - every target met: utilization 53.3%, die 93.690 um square, 321 pins
       south, clock pin 0.015 um from the centre, signal wires on M1 to M6
     - specification, Floorplan
   * - layout, cluster
     - every target met: 395 pins on their sides, tiles R0 and MX, banks
       facing each other, no cell in a keep-out, channels of 9.99 um, 19
       chains, signal wires up to M7
     - specification, Floorplan
   * - static drop, VDD
     - tile 2.52 mV + top 8.77 mV = 11.29 mV, 1.61% of 0.7 V
     - 3%
   * - static drop, VSS
     - tile 2.15 mV + top 8.96 mV = 11.11 mV, 1.59% of 0.7 V
     - 3%

In run 027 the flat session still took the constraints' own pick, a register
of ``u_tile3``, and failed setup at SS by 4.8 ps on in_valid into
``u_input_stage.count[1]``, where sign-off reads +23.4 ps (run 029 record).
Flat setup at FF read +157.5 ps then.

The drop is taken at 99.31 mW, 1.25 times the workload's 79.44 mW (the top
9.38 mW, the tiles 7.32 to 7.60 mW each, each bank at 5 mW). The tile copy
that draws most is ``u_tile4`` (9.51 mW at 1.25 times). The flat slacks of
paths through the banks and the banks' share of the drop are estimates.

Fault cases
-----------

The lines are from ``make own-checks-fault`` in run 029, which passed (11
minutes). Each fault case fails a check that passed on the clean inputs of
that run.

.. list-table::
   :header-rows: 1

   * - Target
     - Seen (run 029)
   * - ``own-flat-timing-fault``
     - ``FAIL parasitics func slow: 33549 drivers with loads and no
       parasitics (u_tile3 33549)`` and ``FAIL edges func slow: 322 loads
       that their driver's parasitics do not reach (u_tile3 247, top 75)``,
       and in no other tile
   * - ``own-flat-references-fault``
     - ``FAIL references: missing .../missing.lib`` from the register pick
       without the tile's view, and ``FAIL references: dec_clk's register
       pin u_input_stage/no_such_register/CLK is not in the flat netlist``
       before any timing
   * - ``own-skew-fault``
     - ``FAIL tile skew u_tile0 slow: 187.3 ps`` and the same in the other
       seven copies, and with two corners missing ``FAIL inputs: no arrivals
       for the corner(s) typical, fast; read: slow``
   * - ``own-slvt-fault``
     - each tile 100%, the cluster 93.51%
   * - ``own-layout-fault``
     - ``FAIL tile channels: widest channel between tiles of a row
       29.99 um``, with the keep-outs failing too (25,974 standard cells
       within 1 um of a macro), and ``FAIL routed layers: ... above it on M7
       (net busy)`` alone
   * - ``own-ir-fault``
     - both rails fail at ten times the power, 15.81% on VDD and 14.16% on
       VSS

Open items
==========

- The flat session's reference registers come from our own extraction, and
  sign-off extracts its own, so the two can pick different registers near
  the mean (0.5 ps apart at SS and 0.3 ps at FF in run 029).
- Skew across the cluster passes with 10.6 ps to spare at SS (run 030).
  Both ends lie in the top (453.1 and 542.6 ps), which no stage moves.
- The tile's drop is taken for the copy that draws most and its own feed
  points. The other seven copies are not analysed at the tile level.
- The shift mode's clock arrivals are not used for skew.
- The bar of half the pins annotated from the activity file is ours. The
  top's own pins take their activity from the replay in Icarus (netlist
  simulations document, Power ratios).
- The banks are timed on a typical view and drawn at the specification's
  5 mW, so those parts of the flat timing and the drop are estimates
  (integration notes, The SRAM bank).
