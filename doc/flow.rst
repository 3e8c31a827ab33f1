==============
Physical flow
==============

Both levels are synthesized by OpenROAD-flow-scripts (ORFS) and then built by
our own OpenROAD stages, one Tcl script a stage. A stage reads the database of
the stage before it from ``build/<level>/``, writes its own with ``write_db``
and leaves a short report in ``build/<level>/reports/``. Scripts that both
levels use are in ``flow/common/``, each with its interface in its first
lines. Settings are grouped by stage in ``flow/<level>/settings.tcl``, and
the ORFS synthesis settings are in ``flow/<level>/config.mk``.

A stage depends on the SHA-256 of each of its inputs, kept in a stamp under
``build/<level>/stamps/`` that is rewritten only when the hash changes. A new
date alone therefore reruns nothing, and a stage whose input was rebuilt with
the same content is skipped. ``flow/tile.mk`` is an input only of the tile's
synthesis and views, and ``flow/cluster.mk`` only of the cluster's synthesis,
because those recipes pass settings on the command line. A level's settings
file is an input of every stage from the floorplan on, so a change to it
reruns all of them. Every tool run takes its thread count from the make
variable ``THREADS`` (default 4), and each synthesis recipe empties its ORFS
work area (``build/<level>/orfs``) before it starts.

Common settings
===============

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - cell flavours
     - RVT, then LVT (``ASAP7_USE_VT``)
     - Flops, taps and tie cells are RVT, and ABC and repair may use LVT where
       it is faster. No SLVT cell is used.
   * - dont-use list
     - the platform's list (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``) and
       ``DFFHQx4*``
     - Given on make's command line, because the platform's ``config.mk``
       overwrites ``DONT_USE_CELLS``. DFFHQx4 has no scan twin.
   * - corners
     - SS up to placement, SS and FF in one session from the clock tree on
     - Repair keeps setup at SS while it fixes hold at FF.
   * - clock wire estimate
     - M5 (19 ohm/um)
     - The platform estimates clock wires at 51 ohm/um, and the trees are
       routed on M4 and above.
   * - routing adjustment
     - 25% of each routing layer's capacity held back
     - Set in every stage that routes or estimates routes, so that the
       placed congestion report and the later stages see the same capacity.
   * - placement density
     - 0.60
     -
   * - taps
     - TAPCELL_ASAP7_75t_R every 25 um in a row, also the end caps
     - As the platform places them. The early sign-off of the placed tile
       found no cell farther than the kit's 30 um from a tap.
   * - repair margins
     - setup 10 ps and hold 10 ps, except where a stage below says otherwise
     - Flat timing of the cluster reads hold inside a tile 4 to 6 ps worse
       than the tile alone.
   * - fill
     - FILLER and FILLERxp5 of each flavour, no decap cells
     - A gap takes the implant of its neighbours. Decap cells placed after
       routing can break spacing to the wires above them.

Note that repair ends each round at its own figure of 10 ps, while the stage
reports, timed after legalization and on fresh parasitics, read 4 to 5 ps
less. Skew in the stage reports is the spread of the registers' clock latency
at one corner, each register's latency being the mean of its early and late
arrival, so the 5% OCV derates are left out. OpenSTA's own latency report,
which sets the earliest early arrival against the latest late one, is in each
report too and reads higher.

Tile (ldpc_tile)
================

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``tile-synth``
     - ORFS with ``flow/ldpc_tile/config.mk``
     - ``synth.v`` (the netlist that sign-off reads)
   * - ``tile-floorplan``
     - ``flow/ldpc_tile/floorplan.tcl``, ``flow/common/scan_swap.tcl``
     - ``2_floorplan.odb``
   * - ``tile-pdn``
     - ``flow/ldpc_tile/pdn.tcl``
     - ``3_pdn.odb``
   * - ``tile-global-place``
     - ``flow/common/global_place.tcl``, ``flow/common/scan_stitch.tcl``
     - ``4_1_global.odb``
   * - ``tile-place``
     - ``flow/common/detail_place.tcl``, ``flow/common/picture.py``
     - ``4_place.odb``, ``4_place.def``, ``reports/place.png``
   * - ``tile-cts``
     - ``flow/ldpc_tile/cts.tcl``
     - ``5_cts.odb``
   * - ``tile-grt``
     - ``flow/common/global_route.tcl``
     - ``6_1_grt.odb``
   * - ``tile-route``
     - ``flow/common/detail_route.tcl``
     - ``6_route.odb``, ``6_route.spef``
   * - ``tile-final``
     - ``flow/ldpc_tile/eco.tcl``, ``flow/common/eco_pins.tcl``,
       ``flow/common/stream.py``, ``flow/common/route_picture.py``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``, ``reports/final.png``
   * - ``tile-views``
     - ``flow/ldpc_tile/views.tcl``, once for each corner
     - ``views/ldpc_tile.lef``, ``views/ldpc_tile_slow.lib``,
       ``views/ldpc_tile_fast.lib``, ``views/ldpc_tile_typical.lib``
   * - ``tile-floorplan-check``
     - ``scripts/check_floorplan.tcl``
     - nothing, fails on a missed target
   * - ``tile-floorplan-check-fault``
     - ``tests/cases/floorplan_pins_north.tcl``, then the check
     - ``cases/pins_north.odb``, fails unless the check fails

``check-floorplan`` and ``check-floorplan-fault`` run the last two, which
read ``4_place.odb`` unless ``TILE_CHECKED`` names another database. CI takes
the tile through ``tile-place``.

Constraints
-----------

``constraints/ldpc_tile.sdc`` serves both sign-off modes and the flow. It
reads the mode from ``SIGNOFF_MODE`` and takes the flow's own mode when that is
not set.

.. list-table::
   :header-rows: 1

   * - Mode
     - dec_clk period
     - scan_en
     - Port budget outside the tile
   * - func
     - 1000 ps
     - 0 by case analysis
     - 500 ps
   * - shift
     - 10000 ps
     - 1 by case analysis
     - 3000 ps
   * - flow (no ``SIGNOFF_MODE``)
     - 1000 ps
     - free
     - 500 ps

The port budget is half of the period, because every tile port is split half
and half between the tile and the top. It is set as the maximum input and
output delay on every port except dec_clk, tile_id included, with a minimum of
0, against the mean clock arrival of the registers (``at_mean_arrival``).
Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 5 fF. The clock has
30 ps of setup and 8 ps of hold uncertainty, and cells and nets get 5% early
and late derates.

The flow leaves scan_en free so that repair sees the shift paths as well as
the functional ones. In that mode only, paths from scan_en get a multicycle
of ten cycles for setup and nine for hold, which keeps the hold check on the
launch edge. scan_en changes only between shift sequences, at least one shift
period (10 ns) before the next edge, and neither sign-off mode times it at
all. Without the exception, the scan_en fanout was the worst path of the
placed tile and drew timing-driven placement towards itself (run 002). The
scan shift simulation asserts the protocol behind it, and a run fails when a
clock edge comes within 10 ns of a scan_en change (Gate-level simulations of
the netlists, Scan shift).

Synthesis
---------

The tile is synthesized flat at the slow corner (``CORNER = WC``) with the
slang front end and ABC's period at 1000 ps. The stock adder map is left out
(``ADDER_MAP_FILE`` empty) and Yosys's own ABC pass is skipped (``SYNTH_ARGS =
-noabc``), because the kit's FAx1 and HAxp5 cells give slow sums at this
period. With DFFHQx4 barred, flops map to DFFHQNx1, which the floorplan swaps
for SDFHx1.

.. list-table::
   :header-rows: 1

   * - Synthesized tile (runs 002 and 016)
     - Value
   * - cells
     - 31,892 (24,204 RVT, 7,688 LVT, no SLVT)
   * - cell area
     - 3,977.6 um2
   * - flops
     - 2,621 DFFHQNx1 (764.3 um2, 19.2% of the area)
   * - clock gates
     - 11 ICGx1, all from the clock_gate wrapper

Floorplan
---------

The floorplan script links the netlist, checks that every cell is of a listed
flavour, and swaps each DFFHQNx<n> for SDFHx<n> (``flow/common/scan_swap.tcl``).
The swap is done in odb, because OpenROAD's ``scan_replace`` crashes on this
kit. D, CLK and QN keep their nets, SE goes to scan_en and SI is left open
until the chains are stitched. The outline is then sized from the netlist with
the scan flops in place (runs 002 and 016):

- synthesized cell area 3,977.6 um2, plus 2,621 x 0.0729 um2 of scan growth
  (191.1 um2), gives 4,168.7 um2
- at 50% utilization the core needs 8,337.4 um2, a side of 91.31 um, which is
  rounded up to whole rows (0.27 um) to 91.530 um (339 rows)
- a margin of four rows (1.08 um) on every side gives a die of 93.690 um
  square, 8,777.8 um2 against the specification's 8,950 um2

The margin keeps the core's grid off the pin edge, so that no M5 strap
reaches a pin.

All 321 signal pins are on the south edge, which faces the spine in the R0
tile (the south row's copies are mirrored MX, so theirs face north). They are
on M5, the vertical layer, because a pin on a horizontal edge is reached from
that direction, and M4 and M6 are horizontal in this kit. Each pin is
0.024 um wide, on an M5 track, and 0.192 um long (twice M5's minimum area over
its width, rounded up to tracks). From west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Placement
   * - west spread
     - ld_data[95:0], cfg_seed[15:0], cfg_threshold, cfg_weight
     - evenly from the core's west side to the centre group, 0.331 um apart
   * - west of the clock
     - res_data[31:0], res_valid, res_ready, ld_valid, ld_beat, scan_en,
       scan_in[0], scan_out[0], busy
     - packed, three M5 tracks (0.144 um) apart
   * - centre
     - dec_clk
     - the M5 track nearest the middle of the edge, x = 46.860 um
   * - east of the clock
     - dec_rst_n, scan_in[1], scan_out[1], ld_free, res_last, res_status,
       res_data[63:32]
     - packed, three M5 tracks apart
   * - east spread
     - ld_data[191:96], cfg_seed[31:16], cfg_noise_shift, tile_id
     - evenly to the core's east side, 0.338 um apart

The load data and the configuration feed every part of the tile, so they are
spread along the whole edge, in step with the broadcast register that runs
along the spine. The result, control and scan pins sit by the clock pin,
where the top places the column's result register, load strobe and clock
gate.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on every row boundary
     - 0.018 um
     - 0.27 um
   * - M5
     - vertical VDD and VSS straps, 0.072 um apart
     - 0.12 um
     - 5.4 um, from 2.7 um
   * - M6
     - horizontal VDD and VSS straps, 0.096 um apart, also the supply pins
     - 0.288 um
     - 5.4 um, from 2.7 um

The widths are entries of each layer's width table. The strap pitch is twenty
rows, so a rail carries current at most 2.7 um to a strap. At an assumed
30 mW for the tile at 0.7 V, the cells draw about 5.1 uA/um2 of the core,
about 1.4 uA for each micron of rail. A rail segment of 5.4 um fed from both
ends, with about 28 ohm/um for M1 and M2 together, then drops about 0.14 mV,
and the via stacks from M2 to M5 add a few tenths of a millivolt, against the
tile's share of 0.3% (2.1 mV at 0.7 V). The sign-off read a static drop of
1.27 mV at the tile's own workload power (run 016). The M6 straps are the
supply pins, where the cluster's M7 straps land.

Placement
---------

``flow/common/global_place.tcl`` runs timing- and routability-driven global
placement, with signals routed on M2 to M6 and clocks on M4 to M6. M6 is the
tile's top layer in the specification, and M7 over the tiles belongs to the
top. The stage then stitches the scan chains by location
(``flow/common/scan_stitch.tcl``). The flops are split by x into two strips
of equal count, one a chain (1,311 and 1,310 flops). Each chain climbs the
west half of its strip and comes down the east half, snaking through bands
about one flop pitch tall (1.79 um), so that both ends lie near the pin edge.
scan_in[k] drives the first SI, each QN the next SI, and a buffer from the
last QN replaces the constant that the RTL drives on scan_out[k].

The stage fails when ``check_setup`` finds an unconstrained endpoint, an
unclocked register or a port without a delay, when the SDC names anything that
does not exist (OpenSTA only warns, so ``flow/common/load.tcl`` reads its
messages), when a macro lies outside the core or on another macro, and when a
supply pin is on no net or a supply grid is not connected. Cells reach the
rails only once they are legalized, so ``check_power_grid`` checks the grid's
own shapes here and the cells after detailed placement.

Each of these failures was seen once. A first placement had a false path on
scan_en and stopped on 3,364 unconstrained SE pins. With global placement
stubbed out, the stage stopped on an SDC that named ``res_redy``, on a copy of
the tile with one VDD pin cut and no global connection rule left to restore
it, and on a small hand-built database with two overlapping banks. None of
these cases is kept in the repository.

``flow/common/detail_place.tcl`` buffers the ports, repairs slew,
capacitance and fanout, legalizes, mirrors cells to shorten wires, checks
placement and the grid, and reports timing at SS with the OCV derates and
ideal clocks. A global route of the result, for the report only, gives the
congestion. From an empty ``build/``, ``make tile-place`` took about
10 minutes at 6 threads (run 002).

.. list-table::
   :header-rows: 1

   * - Placed tile (runs 002 and 016)
     - Value
   * - setup WNS, TNS at SS (ideal clocks, no timing repair)
     - -7.0 ps, -7.6 ps
   * - utilization (cells and taps over the core)
     - 50.8%
   * - global route usage, overflow
     - 38.5% (M2 57.1%, M3 57.8%), none
   * - wire length (global route)
     - 309,935 um

The two worst paths are the two kinds that the plan expected. One runs from
the noise_shift register through a four-level buffer tree to the 768 noise
selects and on through the node's sum and compare. The other runs from a
syndrome register through the spread to its 16 nodes, the level select and
the compare. The placement stage runs no timing repair, and the clock tree
stage closes both.

Clock tree
----------

``flow/ldpc_tile/cts.tcl`` builds the tree below the dec_clk port, whose gate
sits in the cluster. Each of the tile's eleven clock gates (ICGx1 through the
``clock_gate`` wrapper: four buffer beats, decisions, syndromes, noise,
configuration, capture, snapshot and result beats) gets a subtree of its own
registers. The tree builder treats the gates as macros and gives them a tree
of their own, and the other 19 registers (control and port logic) hang on the
trunk. Root, branch and leaf buffers are all BUFx12 in LVT. In trials of the
tree alone on the placed tile (SS only, no repair), LVT buffers gave a mean
insertion delay of 281 ps and a skew of 48 ps, against 347 ps and 52 ps with
RVT buffers and balanced levels (run 003).

Once the tree stands, ``::clock_tree_built`` is set and the SDC is read again,
so that the port budgets count from the mean arrival of the registers (a
reference pin from ``at_mean_arrival``). Setup and hold are then repaired
with the common 10 ps margins, and the cells are legalized and mirrored.

Routing
-------

``flow/common/global_route.tcl`` routes signals on M2 to M6 and clocks on M4
to M6 with the common 25% adjustment, and the router stops with an error on
any overflow. With global-route parasitics the stage then repairs slew and
capacitance, setup with a 10 ps margin and hold with a 10 ps margin,
legalizes the new cells and routes their nets again incrementally.

The kit's technology LEF has no antenna rules (no ANTENNA statement in it or
in the cell LEFs), so ``check_antennas`` has nothing to check and no diodes
are inserted. The check stays in the global-route and detailed-route stages
and reports 0 nets.

``flow/common/detail_route.tcl`` runs the detailed router on the same
layers and fails on an unrouted net. It writes the router's markers to
``reports/route_drc.rpt`` and counts them in ``reports/route.txt``, and it
writes the database before extraction, which drops the router's patches from
the session. The stage report is timed on a SPEF extracted with the
platform's rules and read back once for each corner, because a SPEF read once
annotates one corner only.

The routed tile misses setup at SS by a few picoseconds (-6.8 ps in runs 003
and 016) on the update path. Its worst path starts at a syndrome register
whose SDFHx1 drives 23 loads at a slew of 277 ps. Repair cannot size it,
because the dont-use entry ``SDF*`` that keeps scan flops out of synthesis and
repair also keeps the swapped SDFH flops from being resized. The ECO stage
closes this.

ECO
---

The routed tile is closed by a scripted ECO (``flow/ldpc_tile/eco.tcl``),
which also fills it and writes the final database, so ``make tile-final``
and everything that reads ``final.odb`` get the ECO's result. The stage reads
``6_route.odb`` with ``6_route.spef`` at both corners and then:

- swaps each SDFHx1 whose output slew is over 150 ps and whose worst setup
  slack is under 20 ps for SDFHx2, which has the same pins, by name, because
  ``SDF*`` stays on the dont-use list (one flop, ``u_checks.syndrome[13]``,
  in every run of the stage)
- repairs slew with a 10% margin, which buffers the scan_en branches whose
  last SE pins were over the sign-off limit of 320 ps, then setup with the
  10 ps margin
- repairs hold with a margin of 15 ps
- legalizes with every unchanged cell locked and every new or resized cell
  kept one site clear of its neighbours, to give the router room at the pins
  next to them (run 006)
- routes the changes incrementally by the rule in ECO routing below
- fills every gap in the rows, connects the supply pins of the new cells, and
  checks placement and both grids

The hold margin is above the common 10 ps because sign-off read the routed
tile 2.4 ps worse at FF than the flow (run 003) and the cluster's flat timing
reads hold inside a tile another 4 to 6 ps worse. With 15 ps, the flow read
+14.0 ps and sign-off +12.8 ps at FF (run 012).

The stage writes ``final.odb``, ``final.def``, the netlist ``final.v``
without fill and tap cells, and the extracted ``final.spef``, and reports at
both corners in ``reports/final.txt``, with the ECO's counts and the router's
markers (``reports/eco_drc.rpt``) at its end. In run 012 it took 28 minutes at
7 threads, 22.5 of them in the router.

Finish and streaming
--------------------

``flow/common/stream.py`` streams ``final.def`` to ``final.gds`` with KLayout,
using the layer map of the platform's ``asap7.lyt`` and the kit's GDS for
every cell, each placed as an instance. The ``.lyt`` names its LEF files
relative to the folder of the DEF, and a DEF read from elsewhere would lose
its vias with only a warning, so the script gives the LEF files with their
full paths. It fails on a cell without layout. ``flow/common/route_picture.py``
draws M2 to M6 of the GDS into ``reports/final.png``.

Views
-----

``flow/ldpc_tile/views.tcl`` writes the views that the cluster reads, one
OpenROAD session for each corner, because with several corners loaded the
fast view gets the slow clock-to-output and hides hold misses at the top.
Each session reads ``final.odb`` with the built tree and ``final.spef``, and a
copy of the flow's SDC without its ``set_driving_cell`` line
(``views/ldpc_tile_<corner>.sdc``), so the inputs are ideal. The SDC's driving
cell would otherwise be counted into every arc of the model, and a later
``set_drive 0`` does not remove it (run 003). The flow's mode leaves scan_en
free, so the views keep both the functional and the shift arcs. For CI,
``make ci-tile-views`` writes the same views from the placed tile, before any
clock tree, with placement parasitics.

``write_timing_model`` builds each clock-to-output arc from the latest arrival
at the output, also in the fast view, which the cluster reads for hold. So
``flow/common/hold_view.tcl`` moves each clock-to-output table of the fast view
by the earliest minus the latest arrival at that output, measured in the same
session without derates or port load, as the model is. It first checks that
the table read at the port's own load equals the latest arrival within 1 ps,
and stops otherwise. On run 024's tile the latest arrival was 4.8 to 8.5 ps
after the earliest over the 75 outputs (run 026). The slow view keeps the
latest arrival for setup. Setup at FF on a path from a tile then reads the
earliest arrival, up to 8.5 ps optimistic, where its slack is over 150 ps.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/ldpc_tile/views/``
   * - abstract (from the slow session)
     - ``ldpc_tile.lef``
   * - timing, SS
     - ``ldpc_tile_slow.lib``
   * - timing, FF
     - ``ldpc_tile_fast.lib``
   * - timing, TT
     - ``ldpc_tile_typical.lib``

The views give the tile's own insertion delay at its clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``: 217.3 to 277.5 ps at SS,
158.7 to 207.1 ps at TT and 125.8 to 167.9 ps at FF (run 012, the same in
run 016).

Results
-------

Timing is the flow's own (flow mode of the SDC, both corners in one session).
The stages up to the route are those of runs 003 and 016, which gave the same
figures, and the final database is that of runs 012, 016 and 020.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS
     - Hold WNS at FF
     - Skew SS, FF
     - Insertion SS (mean)
     - Utilization
   * - ``4_place.odb`` (ideal clocks)
     - -7.0 ps, -7.6 ps
     - \-
     - \-
     - \-
     - 50.8%
   * - ``5_cts.odb``
     - +5.7 ps, 0
     - +4.9 ps
     - 47.8, 35.0 ps
     - 251 to 299 ps (277)
     - 52.9%
   * - ``6_1_grt.odb``
     - +2.9 ps, 0
     - +4.6 ps
     - 47.5, 36.8 ps
     - 258 to 306 ps (288)
     - 53.0%
   * - ``6_route.odb`` (extracted)
     - -6.8 ps, -10.2 ps
     - +3.6 ps
     - 52.2, 38.3 ps
     - 244 to 296 ps (275)
     - 53.0%
   * - ``final.odb`` (extracted, after the ECO)
     - +9.8 ps, 0
     - +14.0 ps
     - 52.5, 38.6 ps
     - 245 to 297 ps (276)
     - 53.3%

The clock tree stage added 984 hold buffers and 29 setup buffers, and global
routing 34 hold buffers and 6 slew buffers. Most hold endpoints were scan
inputs (QN to SI of the next flop) and the captures of ld_data and the
configuration ports, whose minimum input delay is 0 against the mean clock
arrival. The ECO resized one scan flop, added 14 slew buffers and 314 hold
buffers for 342 endpoints, and resized 16 cells and cloned one for setup
(run 012). Sign-off of ``final.*`` gave setup +9.8 ps at SS and hold +12.8 ps
at FF (runs 012, 016 and 020).

Open items
----------

- No recorded run before run 024 has routed the tile's ECO by the rule of
  ECO routing. Its run time and markers with the rule are those of run 024.
- Skew inside the tile is 52 ps at SS in the flow's report and 55.0 ps in our
  flat check (run 022), over the aim of about 40 ps and within the limit of
  80 ps.
- The abstract LEF lists the implant layers (LVTN, LVTP) among its
  obstructions, as ``write_abstract_lef -bloat_occupied_layers`` writes them.
  That command obstructs each layer only as far as the block's shapes reach,
  which left a 1.057 um strip along the cluster's north edge open, so
  ``make handoff`` widens each layer's one rectangle to the die and the
  read-back fails on any routing layer not obstructed over the whole outline.
- The flow-only multicycle on scan_en rests on the scan protocol. The scan
  shift simulation asserts the protocol of that bench only, not of a tester.
- Repair builds the scan_en fanout as a chain of about a dozen buffers,
  which reach the last SE pin about 1.2 ns after the port in the placed tile.
  That is harmless at the shift period but is not a tree.

Cluster (ldpc_cluster)
======================

Stages
------

The cluster's stages read the kit through ``flow/common/load.tcl``, report
through ``flow/common/report.tcl`` and ``flow/common/corner_report.tcl``, and
read the tile's views and the SRAM's LEF and Liberty as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``cluster-synth``
     - ORFS with ``flow/ldpc_cluster/config.mk``
     - ``synth.v`` (the netlist that sign-off reads)
   * - ``cluster-floorplan``
     - ``flow/ldpc_cluster/floorplan.tcl``
     - ``2_floorplan.odb``
   * - ``cluster-pdn``
     - ``flow/ldpc_cluster/pdn.tcl``, ``flow/ldpc_cluster/bumps.tcl``
     - ``3_pdn.odb``
   * - ``cluster-bumps``
     - ``flow/ldpc_cluster/bump_sources.tcl``
     - ``reports/power_sources.toml``
   * - ``cluster-global-place``
     - ``flow/ldpc_cluster/global_place.tcl``,
       ``flow/ldpc_cluster/scan_stitch.tcl``
     - ``4_1_global.odb``
   * - ``cluster-place``
     - ``flow/ldpc_cluster/detail_place.tcl``, ``flow/ldpc_cluster/picture.py``
     - ``4_place.odb``, ``4_place.def``, ``reports/place.png``
   * - ``cluster-cts``
     - ``flow/ldpc_cluster/cts.tcl``
     - ``5_cts.odb``
   * - ``cluster-grt``
     - ``flow/ldpc_cluster/global_route.tcl``
     - ``6_1_grt.odb``
   * - ``cluster-route``
     - ``flow/ldpc_cluster/detail_route.tcl``
     - ``6_route.odb``, ``6_route.spef``
   * - ``cluster-eco``
     - ``flow/ldpc_cluster/eco.tcl``, ``flow/ldpc_cluster/tile_alignment.tcl``,
       ``flow/ldpc_cluster/eco_route.tcl``, ``flow/common/eco_pins.tcl``
     - ``6_eco.odb``, ``6_eco.spef``
   * - ``cluster-eco-hold``
     - ``flow/ldpc_cluster/eco_hold.tcl``, ``flow/ldpc_cluster/tile_alignment.tcl``,
       ``flow/ldpc_cluster/gate_alignment.tcl``,
       ``flow/ldpc_cluster/eco_route.tcl``, ``flow/common/eco_pins.tcl``
     - ``6_eco_hold.odb``, ``6_eco_hold.spef``
   * - ``cluster-final``
     - ``flow/ldpc_cluster/finish.tcl``, ``flow/ldpc_cluster/stream.py``,
       ``flow/common/route_picture.py``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``, ``reports/final.png``

Stamps, thread counts and the ORFS work area work as for the tile, under
``build/ldpc_cluster/``. Synthesis depends on the tile's views
(``build/ldpc_tile/views/ldpc_tile.lef`` and ``ldpc_tile_slow.lib``), so a
``make cluster-place`` on a fresh machine first builds the tile to its views.
The make variables ``CLUSTER_TILE_LEF`` and ``CLUSTER_TILE_LIB`` name other
views, ``CLUSTER_TILE_FAST_LIB`` the fast one and ``CLUSTER_TILE_GDS`` the
tile's layout. To rebuild the cluster alone, on the tile's views as they
stand, run ``make -f flow/cluster.mk cluster-final``. CI synthesizes the
cluster against the views of the placed tile and runs the early sign-off on
that netlist (``make cluster-early``).

The stages from the clock tree on read the kit's SS and FF libraries, the
tile's slow and fast views and the bank's one typical view, which serves both
corners, through ``flow/ldpc_cluster/macros.tcl``. The stages up to placement
read the macro views each for itself, and ``flow/ldpc_cluster/detail_place.tcl``
differs from ``flow/common/detail_place.tcl`` in that read, the cell
padding, the lifted scan_en case, the second repair round and the grid check
without terminals.

Constraints
-----------

``constraints/ldpc_cluster.sdc`` serves both sign-off modes and the flow. It
reads the mode from ``SIGNOFF_MODE``. The flow sets none and gets the
functional mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - dec_clk
     - fab_clk
     - scan_en
   * - func
     - 1000 ps
     - 2500 ps
     - 0 by case analysis
   * - shift
     - 10000 ps
     - 10000 ps
     - 1 by case analysis

Port budgets are the maximum input and output delays outside the block, with
a minimum of 0, against the mean clock arrival of the registers
(``at_mean_arrival``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - in_valid, in_data, in_ready
     - dec_clk
     - 500 ps
     - 3000 ps
   * - out_valid, out_data, out_last, out_status, out_ready
     - dec_clk
     - 400 ps
     - 3000 ps
   * - ahb_*
     - fab_clk
     - 1100 ps
     - 3000 ps
   * - fab_rst_n, scan_in[18], scan_out[18]
     - fab_clk
     - 500 ps
     - 3000 ps
   * - scan_in[17:0], scan_out[17:0]
     - dec_clk
     - 500 ps
     - 3000 ps

Inputs, clocks included, are driven by BUFx4_ASAP7_75t_R and outputs load
5 fF. Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Cells and
nets get 5% early and late derates, and the SRAM, which has only a typical
view, 10% on its own delays.

The exceptions, each with its reason in the file:

- dec_rst_n is asynchronous and enters through the reset synchronizer. It
  gets a zero input delay as a launch point, a ``set_max_delay`` of 500 ps
  with ``-ignore_clock_latency``, and no hold check. Its input delay is set
  against dec_clk without a reference pin, because the reference pin's
  latency stays in the arrival under ``-ignore_clock_latency`` and would
  count the built tree against the bound (run 007).
- Paths between dec_clk and fab_clk pass through the two handshake loops and
  the synchronizer of fab_rst_n. Each direction gets a ``set_max_delay`` of
  1000 ps with ``-ignore_clock_latency`` and no hold check. There are no
  clock groups and no full false paths.
- In the functional mode only, setup to scan_out is not timed, since
  scan_out carries the chains only while scan_en is high. Its hold is timed
  in both modes (run 004).

The sign-off of run 022 counted 9 exceptions over 567 endpoints, each with
its reason.

Synthesis
---------

The top is synthesized flat at the slow corner with the slang front end and
the tile's settings (no adder map, ``SYNTH_ARGS = -noabc``, RVT then LVT,
DFFHQx4 barred). ABC's period is given in ``config.mk``, because ORFS cannot
read it from an SDC that sets the period by mode. The tile is a black box
from its Liberty view and the SRAM one from the platform's. The tile's own
RTL stays out of the file list, because given both, slang passes the tile's
genvars to the black box as parameters and elaboration stops.

.. list-table::
   :header-rows: 1

   * - Synthesized top (run 016, the same netlist in run 022)
     - Value
   * - cells, macros aside
     - 13,107 (12,192 RVT, 915 LVT, no SLVT)
   * - cell area, macros aside
     - 2,018.6 um2
   * - flops
     - 4,146 DFFHQNx1 (1,210 um2)
   * - clock gates
     - 198 ICGx1, all from the clock_gate wrapper

Floorplan
---------

The floorplan links the netlist, swaps the flops for scan flops with the
tile's script (``flow/common/scan_swap.tcl``), and finds the eight tiles and
two banks by master. Tile and bank numbers come from their instance names.
The outline follows from the LEF sizes of the tile (93.690 um square) and the
bank (33.250 x 46.800 um), as ``reports/floorplan.txt`` prints them (run 016):

- Tile origins sit on a grid of 1.728 um, the least common multiple of the
  site width (0.054 um) and the M5 and M7 track pitches (0.048 and 0.064 um),
  so that every tile pin lands on a track of the top.
- The column pitch is the tile width plus the 10 um allowed between tiles,
  rounded down to that grid. 93.690 + 10 um gives 103.680 um, a gap of
  9.990 um.
- The spine is the bank height plus 15 rows (4.05 um) above and below,
  rounded up to whole rows, 55.080 um (204 rows).
- The core is three column pitches and one tile wide (404.730 um), and two
  tiles and the spine high (242.460 um).
- One grid step (1.728 um) east and west and four rows (1.08 um) north and
  south give a die of 408.186 x 244.620 um, 99,850.5 um2 against the
  specification's 101,500 um2.

Even tiles form the north row at R0, with their pins on the south edge. Odd
tiles form the south row, mirrored MX, with their pins facing north. Tile
``2c + r`` stands in column ``c`` from the west. Bank 1 stands against the
east edge of the core at R0, with its pins facing west. Bank 0 is mirrored
(MY) west of it, with its pins facing east across the channel between them.
Both stand in the middle of the spine, on the row grid.

The channel between the banks is sized for what it holds. The collectors and
the output stage are found by name, and the logic in front of their registers
by tracing back to the next register (4,687 cells, 741.6 um2 in run 016).
Five BUFx2 of hold repair for each signal input of the two banks add
192.5 um2. At 50% over the bank height this gives 39.92 um, rounded up to
whole sites, 39.960 um, and the bank pair fills the east 26% of the die. A
first sizing by the cells on the bank pins alone gave 20.4 um, and the global
route then overflowed around the banks (run 004).

Rows are cut 1 um around every macro (``macro_halo``), and taps stand 25 um
apart in every row.

Each tile's clock gate (``u_tile_gate0`` to ``u_tile_gate7``) is placed in
the row next to its tile's clock pin, beyond the keep-out and centred on the
pin, and the registers that drive its enable in the row behind it, so that
the gated branch stays short. Both are fixed (FIRM) before placement. The
search steps along the row to the nearest free sites, since a tap may stand
there.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Placement
   * - in_valid, in_ready, in_data (194)
     - west
     - M4
     - evenly over the spine's height
   * - out_valid, out_ready, out_last, out_status, out_data (72)
     - east
     - M6
     - evenly over bank 1's height, above its obstruction (M1 to M4)
   * - scan_in, ahb_*, fab_rst_n, fab_clk, dec_clk, dec_rst_n, scan_en,
       scan_out (129)
     - south
     - M5 and M7
     - evenly over the central channel of the south row, alternating in the
       ratio of the two layers' track pitches (74 on M5, 55 on M7), clocks
       near the middle

M6 is the one horizontal layer above the SRAM's obstruction, so out_* can
leave over bank 1 only on it. Every pin is on a track of its layer and four
minimum widths deep. The floorplan stops when a port has no pin, when a group
needs more than half the tracks of its range, or when it does not find eight
tiles, two banks and eight tile gates.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails on every row boundary
     - 0.018 um
     - 0.27 um
   * - M5, M6
     - VDD and VSS straps in the spine and the channels, 0.072 and 0.096 um
       apart
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M7
     - vertical VDD and VSS straps over the whole core, 5 um apart
     - 0.544 um
     - 10 um
   * - M8
     - horizontal VDD and VSS straps, 5 um apart
     - 1.6 um
     - 10 um
   * - M9
     - vertical VDD and VSS straps, 5 um apart
     - 1.6 um
     - 10 um

The M7 straps cross the tiles' M6 supply pins, where a macro grid on the
tiles joins them. A macro grid on the banks joins their M4 supply pins to the
M5 straps that run over them. The tiles' macro grid has a halo of 0.3 um,
inside the 1 um halo of the rows. With both at 1 um, pdngen ended the M5
straps 0.6 um short of the spine's outer rows, whose rails then reached M5 at
only a few places along the spine (run 009). The vias from M6 to M7 use a cut
pitch of 0.078 um and those from M8 to M9 one of 0.114 um, because pdngen's
own arrays break the kit's cut spacing there. The stage checks both grids
without terminals, because the grid is fed at the bumps, which are no pins of
the block.

The bumps form an array at 50 um pitch centred on the die, VDD where the
column and row numbers add up even and VSS elsewhere. On this die that is
8 x 4 bumps, the first at (29.093, 47.310) um, 16 a rail, or one bump of
each rail per 6,241 um2. The M7 to M9 straps are aligned to the bumps, with a
VDD strap a quarter pitch (2.5 um) before and a VSS strap a quarter pitch
after each bump's centre line. With the strap pitch a fifth of the bump
pitch, a 16 um pad then covers two straps of either rail. The pad size is our
assumption, since the specification gives only the pitch. ``make
cluster-bumps`` writes the feed points for sign-off to
``build/ldpc_cluster/reports/power_sources.toml``: points 4 um apart along
each M9 strap of the bump's rail under its pad, four a strap, two straps a
bump, 128 for each rail.

Placement
---------

``flow/ldpc_cluster/global_place.tcl`` checks the macros, runs timing- and
routability-driven global placement, with signals on M2 to M7 and clocks on
M4 to M7, and then stitches the top's own chains
(``flow/ldpc_cluster/scan_stitch.tcl``). Every cell keeps one free site on
each side (``cell_padding``) in global placement and in every legalization of
the later stages, for the router's pin access among the dense cells by the
banks. Run 013, the first with the padding, finished its detailed route in
60 minutes, where run 009 had needed 69 minutes for three passes.

A chain holds one clock domain, found by tracing each flop's clock pin
through the clock gates to its port, so no lockup latch is needed. Chain 16
takes the west half of the dec_clk flops, chain 17 the east half (1,973
each in run 016), and chain 18 the 200 fab_clk flops. A chain runs away from
the scan pins through the upper half of its flops and comes back through the
lower half, in bands about one flop pitch wide, so both of its ends lie on
the side of the pins. No chain ends on a synchronizer's first stage, which
would carry an unsynchronized value straight to a port. The buffer through
which the RTL drives scan_out low takes the last flop instead. Chains 0 to 15
run through the tiles and are joined to the ports in the RTL.

The stage fails when ``check_setup`` reports anything, when the SDC names
anything that does not exist, when a macro is not fixed, lies outside the
core or off the manufacturing grid, or overlaps another macro, and when a
supply pin is on no supply net or a supply net is not one connected grid. We
saw each failure once, on the power-grid database of run 004 or a copy of it
(none of these cases is kept in the repository):

- An SDC that named ``out_redy`` stopped at the constraints, on
  ``STA-0366 port 'out_redy' not found``.
- An SDC without the input delay of dec_rst_n stopped at ``check_setup``,
  with one input without a delay and one unconstrained endpoint
  (``u_reset_sync.stage1$_DFF_P_/D``).
- A copy with bank 1 moved onto tile 7 stopped at the macro check, on its
  overlap with bank 0.
- A copy with the VDD pin of ``u_reset_sync.stage1`` cut and the global
  connection rules cleared stopped at the supply check, on 2,563 pins: the
  cut pin and those of the 1,281 buffers that timing-driven placement had
  added with no rule left to connect them.

``flow/ldpc_cluster/detail_place.tcl`` buffers the ports and then repairs
slew, capacitance and fanout and legalizes, twice, because legalization can
move cells tens of microns and one round once left slew violations behind
(run 004). The SDC holds scan_en at 0 and repair leaves a constant net
alone, so the case is lifted for the repair and set again for timing.
Without this, the scan enable reached its 4,351 pins unbuffered (run 004). The stage then mirrors cells, checks placement and the grid, and
reports timing at SS with the OCV derates and ideal clocks. A global route
of the result, for its report only, gives the congestion.

.. list-table::
   :header-rows: 1

   * - Placed cluster (run 016)
     - Value
   * - setup WNS at SS (ideal clocks)
     - +13.6 ps
   * - global route usage, overflow
     - 11.8% (M2 17.8%, M4 17.1%, M7 0.3%), none
   * - wire length (global route)
     - 324,719 um
   * - utilization (cells, taps and macros over the core)
     - 77.5%

``reports/place.png`` shows the placement: tiles and banks grey, cells blue,
pins green (M4), light blue (M6) and orange (M5 and M7).

Clock tree
----------

dec_clk reaches four kinds of sink: the gates of the top's register groups
and its ungated registers, the eight tile gates (``u_tile_gate0`` to
``u_tile_gate7``, each driving one tile's clock pin), and the clock pins of
the two banks. A tile clocks its registers a whole tile insertion after its
pin, which its view gives as 217.3 to 277.5 ps at SS, so the tile pins must
be clocked about 250 ps ahead of the top's registers. As we read its source
(``computeInsertionDelay``), OpenROAD's tree builder takes a macro pin's
insertion delay from such a view only for a pin that is a sink of a net that
it builds. No log line of ours shows that. Each tile pin hangs alone behind
its gate, and the builder skips a net with one sink, as its log shows for the
top's own gate of that kind (``[WARNING CTS-0041] Net "u_ahb_regs.control_clk"
has 1 sinks. Skipping...``).
``flow/ldpc_cluster/cts.tcl`` therefore takes the tile into account itself:

1. The bank clock pins and the tile gates' clock pins are taken off the
   dec_clk port before the tree is built.
2. The tree builder builds the trees of both clocks below their ports, with
   LVT BUFx12 buffers as in the tile.
3. The eight tile gates get a trunk of their own from the dec_clk port: a
   root buffer by the port, one at the centre of the gates and one at the
   centre of each half, each driving the four gates of its half. The gates
   stand in pairs about the spine's centre line, so the branches are of equal
   length. A second run of the tree builder in the same session stops in its
   characterization (CTS-0065), so the script places the trunk.
4. The gated groups are evened out. A group whose mean register latency is
   more than the tolerance (10 ps) early gets one delay buffer in front of its
   gate for each 17.5 ps step, in two rounds, because a delay buffer ahead of
   a gate's light clock pin gives less than a step in a chain. A late gate is
   moved up its chain of clock buffers to the net that arrives earlier by
   about its excess, and fed from there through a new clock buffer (BUFx12)
   shared by at most eight such gates, grouped by place. The new buffer's
   delay, taken as 25 ps at SS, is counted when the net is chosen. In run
   009, 32 gates hung on the upstream net itself loaded it to 99 fF and
   became the late end of the top's window (run 013). A move can leave the
   builder's leaf and delay buffers behind it with no load, each still a
   load on the net above. Every buffer whose output net has no load is then
   removed, up the chain (32 on run 024's placement, run 026). The builder's
   dummy loads have no output net and stay.
5. A leaf net of the register tree whose loads are all registers, and whose
   registers arrive on average more than 30 ps (the 20 ps allowance plus the
   tolerance) ahead of the top's mean, gets delay buffers ahead of its loads.
   In run 009, 21 registers on three such leaves near the root were the
   early end of the window (run 013).
6. The branch that arrives early, here the top's tree, gets delay buffers at
   the port until the mean latency of the top's registers is within the
   tolerance of the tile pins' mean arrival plus the tile's mean insertion
   (the midpoint of its view), at SS. From the third step on, a step is also
   taken only while the shortfall is over half the last step, and there are
   at most 40. The first step also takes the port's other loads off the input
   driver, so it is not counted as the size of a step (run 007).
7. Each bank gets a clock buffer at its clock pin, fed from the nearest net
   of the ungated tree, and delay buffers until it is clocked 20 ps ahead of
   the top's mean, so that its inputs need fewer hold buffers. A bank clocked
   after the registers that write it needed hold buffers on every input
   (run 007).

The delay buffer is LVT BUFx2, whose step in a chain is 17.5 ps at SS, and
the tolerance of 10 ps is about half a step, so a group ends within about
half a step of its target.

Once the tree stands, ``::clock_tree_built`` is set and the SDC is read
again, so that the port budgets count from the mean arrival of the top's
registers. Slew and capacitance are repaired first, because the tree builder
clones gates and their enable nets grow long. Setup is then repaired with a
margin of 10 ps and hold with a margin of 10 ps. The scan_en case is lifted
for the repair of slew and hold, so that the scan enable and the shift paths
through SI are repaired too, and set again for setup. Note that the bank
clock is on the ungated tree, ahead of every gate, as the RTL has it.

In run 016 the stage evened 181 gate groups from 385.0 to 495.9 ps to 421.1
to 475.5 ps (20 delay buffers, 131 late gates behind 24 new clock buffers, as
in run 013), delayed no leaf net, put three delay buffers in front of the
top's tree (130.4 ps short at first, 4.6 ps after), gave bank 0 four delay
buffers and bank 1 two, and added 2,656 hold buffers for 1,603 endpoints.

Every stage from here on appends the latency of each sink group to its
report (``cluster_clock_report`` in ``flow/ldpc_cluster/clock_report.tcl``).
The tile registers' window is the tile pin's arrival plus the view's earliest
and latest insertion, which carry the 5% derates, so it is a little wider than
the tile's own figure. The skew across the cluster is the spread of the
union of the top's registers and that window. Our flat check reads every
tile register through the tile's SPEF, and its figures are the ones that
count (Own checks, Skew).

Routing
-------

``flow/ldpc_cluster/global_route.tcl`` routes signals on M2 to M7 and clocks
on M4 to M7 with the common 25% adjustment. M8 and M9 carry only the grid.
The tiles block M1 to M6 over their whole area, so signals cross them on M7
only. The router stops with an error on any overflow. With global-route
parasitics the stage then repairs slew and capacitance, setup with a 10 ps
margin and hold with a 10 ps margin (slew and hold with the scan_en case
lifted, as in the clock tree stage), legalizes the new cells and routes their
nets again.

``flow/ldpc_cluster/detail_route.tcl`` runs the detailed router on the same
layers and fails on an unrouted net. As in the tile, it writes the router's
markers to ``reports/route_drc.rpt``, counts them in ``reports/route.txt``,
writes the database before extraction, and times the report on a SPEF
extracted with the platform's rules and read back for each corner.

The extracted top clock is about 80 ps faster than the global-route estimate
and the tiles' about 25 ps, so after the route the top's registers come about
35 ps ahead of the tiles' by their views (runs 013 and 016). The ECO and the
hold stage line them up again.

ECO
---

``flow/ldpc_cluster/eco.tcl`` (``make cluster-eco``, part of ``make
cluster-final``) works on ``6_route.odb`` with the parasitics that the route
stage extracted, read at both corners:

1. Clock slew. Sign-off holds every clock sink to 60 ps of slew at TT. The
   eight tile gates are swapped for ICGx3_ASAP7_75t_R, a stronger gate with
   the same pins, by name, because ICG* stays on the dont-use list. Each
   clock sink, tile pins included, still over 50 ps at SS then gets a clock
   buffer of its own, halfway along the wire from its driver. These slews are
   set by the wire, and TT reads almost the same as SS, so 50 ps at SS leaves
   10 ps to the limit. After the route of run 013, 19 sinks were over the
   limit. A buffer beside its sink, as first tried, put the whole wire's delay
   ahead of it, and those sinks came up to 60 ps behind the rest of the top
   (run 016). Halfway, each half of the wire has about a quarter of the whole
   wire's delay.
2. The tiles are lined up with the top's registers again, on routed
   parasitics (``flow/ldpc_cluster/tile_alignment.tcl``). The branch that
   arrives early, the top's tree or the tile trunk, gets delay buffers
   (BUFx2) at the dec_clk port while the shortfall is over half the last step
   (8.75 ps for the first), at most ten. If that branch is still early, one
   clock buffer (BUFx12) follows as a finer step, kept only if it brings the
   centres closer still. The
   alignment puts the centre of the tiles' register range on the centre of
   the top's. A tile's range is its clock pin's arrival plus the earliest and
   latest insertion of its view. As long as every tile register lies inside
   the top's range, the skew across the cluster is the top's own span, which
   is wider than the tiles'. Lining up the means left the earliest tile
   registers ahead of the top's, because the top's range is lopsided
   (run 018). A net that a buffer splits loses its extracted parasitics and
   counts as a wire without load, which is close to true for the short nets
   by the port.
3. Slew is repaired with a 10% margin, setup with a 10 ps margin, and hold
   with a 10 ps margin, slew and hold with the scan_en case lifted so that
   shift paths are repaired too. After the route of run 013 one output
   buffer's input was over the slew limit in sign-off, and four shift paths
   (QN to SI) missed hold at FF by up to 2.4 ps.
4. Cells that the ECO left alone are locked, and the new and resized ones are
   legalized with the cell padding. The changes are then routed by the rule
   in ECO routing below (``flow/ldpc_cluster/eco_route.tcl``, which the hold
   stage shares).

The stage writes ``6_eco.odb`` and reports in ``reports/eco.txt``, from
parasitics extracted once more, with the router's markers. In run 022 it made
the edits of runs 017 to 020: 8 gates swapped, 38 sink buffers, one delay
buffer in front of the top's tree (centres 14.8 ps apart before, 2.2 ps
after), 3 slew buffers and 111 hold buffers for 108 endpoints, 153 cells
added and 9 resized or moved.

Hold stage
----------

The ECO repairs hold before its route, when every net that its clock buffers
split has no parasitics and counts as a wire without load. The real wires
make those sinks' clocks later than the repair saw, and later than the ECO's
tile alignment saw (run 018). ``flow/ldpc_cluster/eco_hold.tcl`` (``make
cluster-eco-hold``) therefore reads ``6_eco.odb`` with ``6_eco.spef`` at both
corners and then:

1. lines the tiles up once more as in step 2 of the ECO
2. delays a top gate group that comes out ahead of every other register
   (``flow/ldpc_cluster/gate_alignment.tcl``, below)
3. lines the tiles up again on the top's new range
4. repairs slew on the routed wires (``flow/ldpc_cluster/routed_slew.tcl``,
   below)
5. repairs hold with the 10 ps margin and the scan_en case lifted
6. legalizes and routes the changes as the ECO does

It writes ``6_eco_hold.odb`` and ``reports/eco_hold.txt``, and finish reads
``6_eco_hold.odb``.

The clock tree stage lines the gate groups up on parasitics estimated from
placement, and once routed one group can arrive ahead of every other register
of the cluster. The group with the earliest register is delayed, one delay
buffer in front of its gate's clock pin for each step, while all its
registers lie before every other register, tile registers included, and its
earliest is more than half a step (8.75 ps) ahead of them. No step is taken
while the worst setup slack of the paths that its registers launch is under
the setup margin plus one step (27.5 ps), and there are at most four steps. Only a group that lies wholly before the rest is moved, so that no
other group is passed over. The registers that it captures into arrive later,
and hold is repaired after this step. Before this step, the 192 registers
behind the clone of the dispatch's broadcast gate alone made the low end of
the skew across the cluster (run 021).

The ECO's ``repair_design`` judges slew on estimated wires and its clock-sink
step runs before its route, and the ECO routes again only the nets it
changes. So a net whose routed wire sets its slew can stay over a limit. On
the parasitics of the ECO's route, the stage swaps every buffer whose output
is within 30 ps of the 320 ps limit at SS for BUFx6f of its flavour, reports
any other driver over that and stops on one over the limit, and gives the
clock sinks over 60 ps at SS one clock buffer a net, halfway from the driver
to their centre. Sign-off holds clock pins to 60 ps at TT, where these wires
read about 6% less than at SS. In the first pass of run 024 two buffers into
four and three tiles' pins (0.329 and 0.322 ns at SS) and three result-row
clock pins (60.7 ps at TT) failed sign-off. The step's first version used the
ECO's 50 ps target, which put a second buffer in front of a register that the
ECO had already buffered, and the flat skew across the cluster rose to
101.0 ps at SS (run 024).

In run 022 the stage put one delay buffer in front of the tile trunk (centres
13.8 ps apart, then 5.9 ps the other way) and one in front of the broadcast
gate's clone (14.9 ps ahead, worst launch slack 126.5 ps). The next group
overlapped the others, and the second alignment found the centres 1.6 ps
apart, where the fine step would have left 20.1 ps the other way and was not
kept. It added 55 hold buffers for 47 endpoints at FF (worst -11.6 ps).

Finish and streaming
--------------------

``flow/ldpc_cluster/finish.tcl`` reads ``6_eco_hold.odb``, fills the rows as
the tile does, connects the supply pins of the new cells, checks placement,
and checks both grids without terminals. It writes ``final.odb``,
``final.def``, ``final.v`` without fill and tap cells, and the extracted
``final.spef``.

``flow/ldpc_cluster/stream.py`` streams ``final.def`` as
``flow/common/stream.py`` does, with the kit's GDS and the tile's
(``build/ldpc_tile/final.gds``). The tile's GDS holds the kit cells that the
tile uses as well, so every GDS is read with KLayout's ``SkipNewCell``, with
the cells drawn from LEF first marked as ghost cells that a read fills.
KLayout's default read adds to a cell of the same name, which would give
those kit cells every shape twice. The kit ships no layout of
fakeram7_64x256, only its LEF, so the bank stays an empty cell of the GDS
(``--black-box``), which sign-off treats as a black box, as it does in a stock
ORFS block. Every LEF is given to the reader with its full path, because the
reader looks for a relative path in the DEF's folder, and a tile LEF not
found there turns the mirrored tiles into dummy macros placed one tile height
too low (run 008). ``flow/common/route_picture.py`` draws M2 to M6 into
``reports/final.png``.

Results
-------

Timing is the flow's own, with both corners in one session. The skew is the
flow's estimate across all dec_clk registers of the cluster, the tiles' by
their views. Every row is from the clean rebuild of run 024.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Skew SS
     - Top registers SS
     - Tile registers SS (views)
   * - ``5_cts.odb``
     - +11.3 ps
     - +8.9 ps
     - 84.0 ps
     - 497.1 to 568.9 ps
     - 484.9 to 552.6 ps
   * - ``6_1_grt.odb``
     - -8.1 ps (TNS -9.3)
     - +6.1 ps
     - 94.6 ps
     - 508.2 to 589.4 ps
     - 494.8 to 563.6 ps
   * - ``6_route.odb`` (extracted)
     - +12.9 ps
     - +1.3 ps
     - 85.4 ps
     - 449.4 to 520.9 ps
     - 471.6 to 534.7 ps
   * - ``6_eco.odb`` (extracted)
     - +13.6 ps
     - -6.3 ps (TNS -11.9)
     - 89.6 ps
     - 449.5 to 539.1 ps
     - 451.7 to 515.6 ps
   * - ``6_eco_hold.odb``, ``final.odb`` (extracted)
     - +13.4 ps
     - +9.5 ps
     - 81.5 ps
     - 466.8 to 548.3 ps
     - 470.0 to 533.8 ps

Global routing had no overflow (12.7% of the resources, M2 18.8%, M7 0.4%,
349,041 um of wire), and the detailed router's passes left 7,362, 800, 454, 1
and 0 markers. The ECO's route left 1,993, 1,051, 1,023, 20, 4, 4 and 0
markers, and the hold stage's 1,197, 674, 664, 21, 2, 2 and 0. The ECO added
161 cells (6 slew buffers, 117 hold buffers for 115 endpoints) and routed 199
nets again, 47 of them for pins at risk. The hold stage added 64 cells (61
hold buffers for 90 endpoints, worst -6.3 ps at FF), swapped four buffers for
BUFx6f, put one clock buffer in front of three result-row clock pins, and
routed 111 nets again. Sign-off of ``final.*`` gave SIGNOFF PASS,
with setup +13.4 ps at SS and hold +7.7 ps at FF. Our flat check read the
skew across the cluster as 83.5 ps at SS, and its hold at FF failed by 5.9 ps
on paths from the tiles' result registers into the result rows (Own checks,
run 024).

At 8 threads, the route stage took 39 minutes, the ECO 40 and the hold stage
about 40 (run 024). In run 022 both ECO stages routed the whole block again
and took 54 and 40 minutes, and finish with stream took 4. Synthesis to the
detailed route took 51 minutes beside other runs (run 020). The tile's ECO
took 15 minutes with the same rule (run 024).

Open items
----------

- Each stage of both levels reads the SDC as it loads its database, before
  any parasitics, so the port budgets' reference register is the one nearest
  the mean arrival without wires. A probe on run 027's routed databases, the
  ECO stages' input, read the SDC once before and once after their SPEF
  (run 029). In the cluster the flow's registers (``u_mbist.pending`` on
  dec_clk, ``u_status_crossing.dest_data[17]`` on fab_clk) sat 10.7 and
  7.3 ps after the mean with wires at SS and 3.3 and 4.3 ps at FF, where the
  SDC read after the SPEF picks registers within 0.2 ps of it. In the tile the
  flow's register sat 0.6 ps after the mean at SS and 2.1 ps at FF. With the
  global route's estimates of run 027 the cluster's offset was about 70 ps.
  The flow therefore repairs the cluster's ports against a reference up to
  that far from sign-off's, and reads input hold and output setup better by
  as much. Reading the SDC after the parasitics in each stage would change
  every stage from global route on, so both levels would need a new build,
  and has not been done. Sign-off picks its own register and passes.
- The tiles are lined up with the top at SS only. Our flat check reads
  62.2 ps across the cluster at FF (run 030).
- The skew across the cluster (89.4 ps at SS in our flat check, run 030) runs
  between two groups of top registers, from the ld_data broadcast row of
  ``u_dispatch`` (453.1 ps) to bank 0's result row bus registers
  (542.6 ps). The tile registers lie between them (474.3 to 533.2 ps).
- The ld_data broadcast runs from one register row at the west edge to all
  eight tiles, up to about 350 um through an inverter and six buffers
  (run 004). Registers for the east columns would shorten it, but they need
  an RTL change after the freeze.

ECO routing
===========

Both levels route an ECO incrementally. Nets on new, resized or moved cells
lose their wiring and are routed again, and all other nets keep their wiring
and their guides. Up to run 022 the tile's ECO also routed the nets of one
named flop again, the one of runs 005 and 006, and the cluster routed the
whole block again in each of its two ECO stages. That was about 19,600 nets
each time, and the detailed route took 49 and 35 minutes of the stages' 54
and 40 (run 022). With the rule below, only the nets on changed cells (299
and 114 in run 022) and the nets that the rule finds are routed again.

One behaviour of the router needs a rule of its own. The detailed router cuts
wires at the edges of its routing windows, which lie on the global-routing
cell grid (0.57 um at both levels), and the database keeps such a cut as a
wire point on the grid line. Where that point lies on a pin's own shape and
the pin's access point lies off the line, a later route that opens a window
with its edge on the line takes the point for a connection to the pin. It
then finds none of the pin's access points inside the window and stops. These
are the router's own lines from the tile's ECO run without the rule
(run 023):

::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_result.res_data\[26\]$_DFF_P_/SI does not have access point

In that case the M2 shape of the SDFHx1's SI pin reaches 2 nm past the grid
line at x = 45.030 um, the net's M2 wire has a point on that line, and the
pin's only access point lies at x = 44.937 um. The third pass shifts its
windows so that one begins on that line. The ECO had not touched the cell or
its net, but the new cells nearby left markers in that window, which made the
router open it. The router's code counts a point on a window's edge as inside
the window, so the flow cannot remove the cause, and it routes the affected
nets again instead. The probe that showed this, and our reading of the
router's published sources, are in the record of run 023.

The rule runs after legalization (``eco_pins_at_risk`` in
``flow/common/eco_pins.tcl``). Every net that keeps its wiring, and has a wire
point on a grid line lying on one of its pins while the pin's access point
lies off that line, is routed again too. Block pins are judged the same way.
The database keeps no access point for a macro's pins, so a wire point on a
grid line on such a pin counts as well. The query fails on a cell orientation
that it does not handle.

On the routed databases of run 022 the query takes about 3 s in the tile and
2 s in the cluster. It finds 8 nets in the tile and 45 in the cluster, among
them all three pins on which the router stopped in earlier runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Runs stopped on it
   * - tile
     - ``u_result.res_data[26]$_DFF_P_/SI``
     - 005, 006
   * - cluster
     - ``g_bank[0].u_result_row.g_column[2].g_stage.stage_data[24]$_DFF_P_/SE``
     - 014
   * - cluster
     - ``u_config_crossing.dest_data[0]$_SDFF_PP0_/D``
     - 015

Run times and marker counts before and after the change are in the record of
run 024.

Floorplan check
===============

``scripts/check_floorplan.tcl`` reads a database of either level and that
level's settings, and fails with one line for each missed target. CI runs it
on the placed tile (``make check-floorplan``), and ``make own-layout`` runs
it on the routed levels (Own checks, Layout targets). It takes the targets
from the specification:

.. list-table::
   :header-rows: 1

   * - Target
     - Tile
     - Cluster
   * - routing layers in the flow's settings, and signal wires of a routed
       database
     - M6
     - M7
   * - utilization (cells, taps and macros over the core)
     - 48% to 55%, sized for 50%
     - not held, printed
   * - outline
     - die and core square
     - not held
   * - pin sides
     - every signal pin south, dec_clk within one track of the edge's centre,
       supply pins on M6, no pin above M6
     - in_* west, out_* east on M6, ahb_*, clocks, resets and scan south
   * - macros
     - none
     - north tiles R0, south tiles MX, the west bank's pins facing east and
       the east bank's facing west, no cell within the settings'
       ``macro_halo``, tiles of a row at most 10 um apart
   * - scan
     - 2 chains, every flop on one
     - 19 chains through the tiles, and before stitching every flop a scan
       flop with SE on scan_en

The utilization band allows for the buffers of placement and repair above the
50% that the outline is sized for. The cluster's settings file must give
``max_routing_layer``, ``scan_chains`` and ``macro_halo``.

``make tile-floorplan-check-fault`` moves every signal pin of the placed tile
to the north edge (``tests/cases/floorplan_pins_north.tcl``) and passes only
when the check then fails on exactly one target, the pin sides:

::

    FAIL  pin sides: 321 of 321 signal pins off their side:
        busy on {north}, wanted south

The cluster targets were first seen to fail on a small database built by hand
outside the repository (eight tile abstracts, two banks and four cells). Four
cells placed in a channel broke the keep-outs, and with the south tiles at R0
and both banks facing east the check also failed on those two targets. The
cluster's kept fault case is that of ``own-layout`` (a tile moved 20 um).

ECO 1 on the released cluster
=============================

ECO 1 adds ITERATION_COUNT (interface specification, Register bus) to the
released cluster without a new build of it. The frozen sources stay as they
are, so ``make signoff`` still builds release 1.1. ``eco/iteration_count.patch``
holds the change to the interface specification, the RTL, the reference model
and the bench, and ``flow/eco1.mk`` applies it to a copy in ``build/eco1/src``.
``make eco`` runs these stages on the final database of ``make signoff``
(building it first where it is missing), each saving a database in
``build/eco1/ldpc_cluster``:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Stage
     - Script
     - Work
   * - synthesis
     - ``flow/cluster.mk``
     - the patched copy through the cluster's own synthesis
       (``build/eco1/synth.v``), the reference of equivalence
   * - edit
     - ``flow/eco1/edits.py``, ``flow/eco1/edit.tcl``
     - the new cells, supply connections, placement among locked released
       cells, scan, repair of the new nets
   * - route
     - ``flow/eco1/route.tcl``
     - the changed and new nets routed again, extraction
   * - hold
     - ``flow/eco1/hold.tcl``
     - hold and slew on the extracted wires, and the changes routed
   * - finish
     - ``flow/eco1/finish.tcl``
     - fill, outputs, extraction, GDS and picture

Every ECO stage reads its database and parasitics first and the constraints
after them (``flow/eco1/load.tcl``), so that the port budgets count from the
register that sign-off picks on the extracted wires.

The new registers are the patched synthesis's registers that the released
netlist lacks: 32 counter registers, 32 hold registers of the status
crossing and 32 copy registers. Their fan-in logic is copied from the patched
synthesis up to registers, ports and constants, which are found in the
released database by name, and synthesis buffers are left out. The decode of
0x2C and its read data are written by hand as gates in front of the three
phase registers and the 32 read data output buffers, because copying those
cones from the patched synthesis would leave the released decode and read
multiplexer in place without loads. The polarity of each register that these
gates read is taken from its data input under reset, since the scan flops
have QN only. Each new register is clocked from the leaf net of the released
register of the same bit (frame count, hold or copy bit k), so no gate stage
enters the tree (design review E1), and the other new cells start at the
mean of the new cells they join.

Released cells are locked while the new cells are legalized, and released
nets are not touched by repair. A released driver more than 20 um from a new
cell that it now drives gets a buffer of its own beside it, so that repair
can buffer the new net behind it. Without those the four out_status
registers, about 100 um east of the counter, drove it at up to 437 ps of
slew at SS on the extracted wires, against the limit of 320 ps. Filler comes out in the edit stage and goes
back in the finish stage, so gaps that no new cell took get the same filler.
The 64 new dec_clk registers end chains 16 and 17 and the 32 fab_clk
registers end chain 18, each group on the chain whose last register is
nearest, after the buffers that led to the chain's output buffer.

Global routing follows only the connections made after its incremental
start, so the edit stage opens that window before its first edit and closes
it with the global route of the changed nets, as the cluster's own ECO
does. The route stage then runs the detailed router alone. Two first tries
ran the edits in one session and the global route in the next. In the
first, the scan stitch also joined each group to the chain's last register
itself, which left the buffers that led to three chains' output buffers
without loads, and the router stopped on their outputs (DRT-0222, a pin
that no guide visits). In the second, with the groups after those buffers,
the router converged to no markers but left the new nets unrouted, since
they had no guides.

ECO 2 on ECO 1's cluster: the clock tree's neighbour tracks
===========================================================

ECO 1's incremental route put the new read-data net ``eco1_h295`` on the M5
track beside the tile clock trunk's first net (``tile_clock_root_net``) for
about 30 um. In ECO 1's extraction that adds 3.36 fF of coupling to the
net's 13.0 fF, and the tile clock pins arrive 8.3 ps later at SS than in
release 1.1 (run 035). ECO 2 repairs that in metal alone, on ECO 1's final
database, since the block has been handed to integration. ``make eco2`` runs
these stages (building ECO 1 first where it is missing), each saving its
result in ``build/eco2/ldpc_cluster``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Stage
     - Script
     - Work
   * - find
     - ``flow/eco2/wires.tcl``, ``flow/eco2/find.py``,
       ``flow/eco2/coupling.py``
     - the routing of every net in release 1.1's and ECO 1's final
       databases; the nets that ECO 1 routed again; their coupling to the
       clock tree's nets in ECO 1's extraction; the nets above the threshold
       (``nets.txt``)
   * - route
     - ``flow/eco2/route.tcl``, ``flow/eco2/shapes.py``,
       ``flow/eco2/blockages.py``
     - the nets at risk added (ECO routing), their wires removed, the
       incremental global route, blockages on the clock tree's neighbour
       tracks along their guides, the detailed route, the blockages removed
       (``1_route.odb``)
   * - extract
     - ``flow/eco2/extract.tcl``
     - the final database, netlist and parasitics, and the report at SS and
       FF
   * - stream
     - ``flow/ldpc_cluster/stream.py``, ``flow/common/route_picture.py``
     - GDS and picture

The route stage stops if any cell was added, removed, moved, resized or
changed its status, filler included, or if the routing of any clock tree net
differs from ECO 1's; it compares every cell and every net's routing before
and after.

Only the routed nets may change. The router routes again any net whose
wiring takes part in a violation, and in run 037's fifth try, with every
other net left as it was, it changed the routing of 192 clock tree nets
(103 of them on M4 and above) and of 37 other signal nets, one of which
(``eco1_q38``) then ran beside the clock trunk's first net at 1.27 fF. ECO
1's route did the same: 229 clock tree nets differ between release 1.1 and
ECO 1. For the route, every net that is not routed therefore has its wire
encoded again, op for op, with every path FIXED, which the router keeps as
it is (``flow/eco2/fix_wires.tcl``); after the route each is encoded again
as ROUTED, its type in ECO 1's database. The decoder gives a patch's
offsets only through output arguments, which Tcl cannot take, so they come
from ECO 1's DEF in the wire's order; on ECO 1's final database the
re-encoding left the routing digest of all 20,012 such nets as it was. Two
earlier tries made those nets special nets with special wires of the same
shapes: the router read their global-route guides as nets to route
(DRT-0218), and with the guides removed it routed to no marker but stopped
before writing its routes, finding no access point for the special nets'
pins (DRT-0300). The stage stops if any net that was not routed changes.

Which nets
----------

ECO 1's records name the 484 nets that its edit changed (``eco_nets.txt``)
but not the nets that it routed again for their pins at risk. The find stage
therefore compares the routing of every net in release 1.1's final database
with ECO 1's (a digest of each wire's points, vias and layers,
``flow/eco2/digest.tcl``): a net that is new or whose routing differs was
routed again by ECO 1. ECO 1's own list must lie within that set, or the
stage stops. The clock tree's nets are the nets of type CLOCK in the
database. Coupling is read from the parasitics of ECO 1's final database (the
flow's one extraction, which every corner reads): the capacitors between a
net and a clock tree net, each counted once.

The threshold comes from the arrival that the tile clock pins may lose. The
target allows them 1 ps against release 1.1 at each corner. In run 035 the
trunk's first net grew by 3.4 fF and the pins arrived 8.3 ps later at SS:
2.4 ps for each fF on that net. It drives all eight tile clock pins through
the longest wires of the tree, so no clock net moves the pins more for each
fF. The 1 ps thus allows 0.41 fF on that net. In ECO 1's extraction three
nets that ECO 1 routed couple to it (``eco1_h295`` 3.36 fF, ``net4123``
0.76 fF, ``eco1_n109`` 0.47 fF), so each may bring a third of that, 0.14 fF;
the threshold is 0.1 fF (``flow/eco2/settings.mk``). Three nets at the
threshold on that net cost 0.7 ps.

Closing the neighbour tracks
----------------------------

The tracks are closed by blockages, made for the route alone and removed
after it, not by a spacing rule on the clock nets. A non-default spacing
rule on a clock net applies to every wire beside it, the released wires on
its neighbour tracks too; the router would take those for violations and
repair them by routing released nets, or the clock nets, again. Blockages
stand only where a track is free and bind only the nets being routed.

How far: the extraction rules' coupling to a neighbour ends at 0.24 um edge
to edge on M4 and M5 and at 0.288 um on M6 and M7. Closing only the nearest
track would leave the next one at 45% of the coupling for each um on M5
(0.051 against 0.113 fF/um), so a 30 um run such as ``eco1_h295``'s would
still couple 1.5 fF. Every track whose wire would lie closer to a clock
wire than that reach is closed: five tracks on each side on M4 to M7.

Where: on the clock tree's routing layers, M4 to M7 (``min_clock_layer`` to
``max_routing_layer``); below M4 the tree has only its via stacks to the
sinks, and the routed nets' pin access stays as ECO 1's. Blockages are cut
back so that the router sees no violation against a wire that stays
(``flow/eco2/blockages.py``): from the clock wire by the spacing that its
net's rule asks for (double spacing for the tree's nets with a non-default
rule), from every other shape by the layer's spacing (0.072 um beside a
shape wider than a wire) and two pitches along the track, from the
neighbour tracks of every line end, where the end-of-line keep-out reaches,
and from the routed nets' pins by 0.5 um. They stand only within 1 um of the
routed nets' global-route guides, where the detailed router may go. The
global route itself is that of ECO 1 (the same layers and adjustment) and
does not see the blockages, which take a few tracks of a routing cell.

Rule for later ECOs
-------------------

Every ECO route closes the clock tree's neighbour tracks to the nets that it
routes, as ECO 2's route stage does (``flow/eco2/shapes.py`` and
``flow/eco2/blockages.py`` between the global and the detailed route), so
that no ECO loads the released tree. Our coupling check (``make
eco2-coupling``) then finds no net that an ECO routed above the threshold to
a clock tree net in the final extraction.
