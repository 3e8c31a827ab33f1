==============
Physical flow
==============

Each level is synthesized by OpenROAD-flow-scripts (ORFS) and then built by
our own OpenROAD stages, one Tcl script a stage. A stage reads the database of
the stage before it from ``build/<level>/`` and writes its own with
``write_db``, together with a short report in ``build/<level>/reports/``.
Stages that both levels can use live in ``flow/common/``, each with its
interface in its first line.

Tile (ldpc_tile)
================

Stages
------

The tile's settings, grouped by stage, are in ``flow/ldpc_tile/settings.tcl``,
and its ORFS synthesis settings in ``flow/ldpc_tile/config.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``tile-synth``
     - ORFS with ``flow/ldpc_tile/config.mk``
     - ``synth.v`` (the netlist that sign-off reads)
   * - ``tile-floorplan``
     - ``flow/ldpc_tile/floorplan.tcl``
     - ``2_floorplan.odb``
   * - ``tile-pdn``
     - ``flow/ldpc_tile/pdn.tcl``
     - ``3_pdn.odb``
   * - ``tile-global-place``
     - ``flow/common/global_place.tcl``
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
     - ``flow/ldpc_tile/eco.tcl``, ``flow/common/stream.py``,
       ``flow/common/route_picture.py``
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

A stage depends on the SHA-256 of each of its inputs, kept in a stamp under
``build/ldpc_tile/stamps/`` that is rewritten only when the hash changes. A new
date alone therefore reruns nothing, and a stage whose input was rebuilt with
the same content is skipped. ``flow/tile.mk`` itself is an input only of
synthesis and of the views, whose recipes pass settings on the command line.
A new target in it therefore reruns synthesis, which gives the same netlist,
and the views, but no other stage. Every tool run takes its thread count from
the make variable ``THREADS`` (default 4). The synthesis recipe empties the ORFS
work area (``build/ldpc_tile/orfs``) before it starts. The targets
``check-floorplan`` and ``check-floorplan-fault`` include the tile's two
checks, which read ``4_place.odb`` unless ``TILE_CHECKED`` names another
database.

From an empty ``build/`` at 4 threads, ``make tile-place`` took 8.5 minutes:
synthesis 2.1, floorplan and power grid 0.3, global placement with its checks
and report 4.8, detailed placement with its reports and picture 1.3.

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

The port budget is half of the period, since every tile port is split half
and half between the tile and the top. It is set as the maximum input and
output delay on every port except dec_clk, tile_id included, with a minimum of
0, against the mean clock arrival of the registers (``at_mean_arrival``).
Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 5 fF. The clock has
30 ps of setup and 8 ps of hold uncertainty, and cells and nets get 5% early
and late derates.

The flow leaves scan_en free so that repair sees the shift paths as well as
the functional ones. In that mode only, paths from scan_en get a multicycle
of ten cycles for setup (nine for hold, which keeps the hold check on the
launch edge). The reason is that scan_en changes only between shift
sequences, at least one shift period (10 ns) before the next edge, and neither
sign-off mode times it at all. In a placement of an earlier revision of the
tile RTL without this exception, the scan_en fanout (3,364 SE pins, which
repair had built as a chain of about 20 buffers, 1.1 ns) was the worst path at
-694 ps and drew timing-driven placement towards itself. This exception has
no testbench assertion yet (see the open items below).

Synthesis
---------

The tile is synthesized flat at the slow corner (``CORNER = WC``) with the
slang front end. The stock adder map is left out (``ADDER_MAP_FILE`` empty)
and Yosys's own ABC pass is skipped (``SYNTH_ARGS = -noabc``), because the kit's
FAx1 and HAxp5 cells give slow sums at this period. ``ASAP7_USE_VT`` is RVT
then LVT, so flops, taps and tie cells are RVT and ABC may use LVT where it is
faster. DFFHQx4 is added to ``DONT_USE_CELLS`` on make's command line, since
the platform overwrites that variable and DFFHQx4 has no scan twin. Flops then
map to DFFHQNx1, which the floorplan swaps for SDFHx1.

.. list-table::
   :header-rows: 1

   * - Synthesized tile
     - Value
   * - cells
     - 31,426 (24,112 RVT, 7,314 LVT, no SLVT)
   * - cell area
     - 3,912.3 um2
   * - flops
     - 2,579 DFFHQNx1 (19.2% of the area)
   * - clock gates
     - 10 ICGx1, all from the clock_gate wrapper

These and the figures below come from the ``make tile-place`` run above, on
the tile RTL of this revision.

Floorplan
---------

The floorplan script links the netlist, checks that every cell is of a listed
flavour, and swaps each DFFHQNx<n> for SDFHx<n> (``flow/common/scan_swap.tcl``).
The swap is done in odb, because OpenROAD's ``scan_replace`` crashes on this
kit. D, CLK and QN keep their nets, SE goes to scan_en and SI is left open
until the chains are stitched. The outline is then sized from the netlist with
the scan flops in place:

- synthesized cell area 3,912.3 um2, plus 2,579 x 0.0729 um2 of scan growth,
  gives 4,100.3 um2
- at 50% utilization the core needs 8,200.6 um2, a side of 90.56 um, which is
  rounded up to whole rows (0.27 um) to 90.720 um (336 rows)
- a margin of four rows (1.08 um) on every side gives a die of 92.880 um
  square

The margin keeps the core's grid off the pin edge, so that no M5 strap
reaches a pin. The plan's estimate of about 75 um assumed 25,000 cells. Taps
(TAPCELL_ASAP7_75t_R, also the end caps) stand 25 um apart in every row, as
the platform places them. The early sign-off run on the placed tile found no
cell farther than the kit's 30 um from a tap.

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
     - evenly from the core's west side to the centre group, 0.328 um apart
   * - west of the clock
     - res_data[31:0], res_valid, res_ready, ld_valid, ld_beat, scan_en,
       scan_in[0], scan_out[0], busy
     - packed, three M5 tracks (0.144 um) apart
   * - centre
     - dec_clk
     - the M5 track nearest the middle of the edge (0.012 um off)
   * - east of the clock
     - dec_rst_n, scan_in[1], scan_out[1], ld_free, res_last, res_status,
       res_data[63:32]
     - packed, three M5 tracks apart
   * - east spread
     - ld_data[191:96], cfg_seed[31:16], cfg_noise_shift, tile_id
     - evenly to the core's east side, 0.335 um apart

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
     - 5.4 um
   * - M6
     - horizontal VDD and VSS straps, 0.096 um apart, also the supply pins
     - 0.288 um
     - 5.4 um

The widths are entries of each layer's width table. The strap pitch is twenty
rows, so a rail carries current at most 2.7 um to a strap. At an assumed
30 mW for the tile at 0.7 V, the cells draw about 5.2 uA/um2 of the core,
about 1.4 uA for each micron of rail. A rail segment of 5.4 um fed from both
ends, with about 28 ohm/um for M1 and M2 together, then drops about 0.14 mV,
and the via stacks from M2 to M5 add a few tenths of a millivolt, against the
tile's share of 0.3% (2.1 mV at 0.7 V). These are estimates, and the static
drop is measured at sign-off. The M6 straps are the supply pins, where the
cluster's M7 straps land.

Placement
---------

``flow/common/global_place.tcl`` runs timing- and routability-driven global
placement at a target density of 0.60, with signals routed on M2 to M6 and
clocks on M4 to M6. It then stitches the scan chains by location
(``flow/common/scan_stitch.tcl``). The flops are split by x into two strips
of equal count, one a chain. Each chain climbs the west half of its strip
and comes down the east half, snaking through bands about one flop pitch
tall, so that both ends lie near the pin edge. scan_in[k] drives the first
SI, each QN the next SI, and a buffer from the last QN replaces the constant
that the RTL drives on scan_out[k].

The stage fails when ``check_setup`` finds an unconstrained endpoint, an
unclocked register or a port without a delay, when the SDC names anything that
does not exist (OpenSTA only warns, so its messages are read), when a macro
lies outside the core or on another macro, and when a supply pin is on no net
or a supply grid is not connected. Cells reach the rails only once they are
legalized, so ``check_power_grid`` checks the grid's own shapes there and the
cells after detailed placement.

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
congestion.

.. list-table::
   :header-rows: 1

   * - Placed tile
     - Value
   * - setup WNS, TNS at SS (ideal clocks)
     - +8.0 ps, 0 ps
   * - utilization (cells and taps over the core)
     - 50.5%
   * - global route usage, overflow
     - 36.6% (M2 54.7%, M3 58.1%), none
   * - wire length (global route)
     - 290,088 um

The worst paths run from cfg_threshold and cfg_weight through the flip-level
arithmetic (eight cells, about 430 ps) into the ``levels`` register, so they
use the tile's whole half of the port budget. The worst register-to-register
path starts at the ``noise_shift`` register and fans out to all 256 variable
nodes through four buffer stages before the node's sum and compares.

Clock tree
----------

From the clock tree on, every stage loads the slow (SS) and the fast (FF)
corner in one session, so that repair keeps setup at SS while it fixes hold
at FF. Clock wires are still estimated on M5.

``flow/ldpc_tile/cts.tcl`` builds the tree below the dec_clk port, whose gate
sits in the cluster. Each of the tile's eleven clock gates (ICGx1 through the
``clock_gate`` wrapper: four buffer beats, decisions, syndromes, noise,
configuration, capture, snapshot and result beats) gets a subtree of its own
registers. The tree builder treats the gates as macros and gives them a tree
of their own, and the other 19 registers (control and port logic) hang on the
trunk. Root, branch and leaf buffers are all BUFx12 in LVT. In trials of the
tree alone on the placed tile (SS only, no repair), LVT buffers gave a mean
insertion delay of 281 ps and a skew of 48 ps, against 347 ps and 52 ps with
RVT buffers and balanced levels. With LVT buffers, balanced levels
(``-balance_levels``) changed neither figure.

Once the tree stands, ``::clock_tree_built`` is set and the SDC is read again,
so that the port budgets count from the mean arrival of the registers (a
reference pin from ``at_mean_arrival``). Setup is then repaired with a margin
of 10 ps and hold with a margin of 10 ps, and the cells are legalized. Flat
timing of the cluster reads hold inside a block 4 to 6 ps worse than the block
alone, which the hold margin is meant to cover. Note that repair ends each
round at its own figure of 10 ps, while the stage reports, timed after
legalization and on fresh parasitics, read 4 to 5 ps less.

We measure skew as the spread of the registers' clock latency at one corner,
each register's latency being the mean of its early and late arrival, so the
5% OCV derates are left out. OpenSTA's own latency report, which sets the
earliest early arrival against the latest late one, is in the stage report
too and reads higher.

Routing
-------

``flow/common/global_route.tcl`` routes signals on M2 to M6 and clocks on M4
to M6, with 25% of each layer's capacity held back, as in the placed report.
The router stops with an error on any overflow. With global-route parasitics
it then repairs slew and capacitance, setup with a 10 ps margin and hold with
a 10 ps margin, legalizes the new cells and routes their nets again.

The kit's technology LEF has no antenna rules (no ANTENNA statement in it or
in the cell LEFs), so ``check_antennas`` has nothing to check and no diodes
are inserted. The check stays in the global-route and detailed-route stages
and reports 0 nets.

``flow/common/detail_route.tcl`` runs the detailed router on the same layers
and fails on an unrouted net. It writes the router's markers to
``reports/route_drc.rpt`` and counts them in ``reports/route.txt``, and it
writes the database before extraction, which drops the router's patches from
the session. The stage report is timed on a SPEF extracted with the
platform's rules and read back once for each corner, because a SPEF read once
annotates one corner only.

The first routed run of the tile (``make tile-final`` and ``make tile-views``
at 6 and 4 threads, on the placed tile of this revision) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS
     - Hold WNS at FF
     - Skew SS, FF
     - Insertion SS (mean)
     - Utilization
     - Time
   * - ``5_cts.odb``
     - +5.7 ps, 0
     - +4.9 ps
     - 47.8, 35.0 ps
     - 251 to 299 ps (277)
     - 52.9%
     - 2 min
   * - ``6_1_grt.odb``
     - +2.9 ps, 0
     - +4.6 ps
     - 47.5, 36.8 ps
     - 258 to 306 ps (288)
     - 53.0%
     - 3 min
   * - ``6_route.odb`` (extracted)
     - -6.8 ps, -10.2 ps
     - +3.6 ps
     - 52.2, 38.3 ps
     - 244 to 296 ps (275)
     - 53.0%
     - 56 min
   * - ``final.odb`` (extracted)
     - -6.8 ps, -10.2 ps
     - +3.6 ps
     - 52.2, 38.3 ps
     - 244 to 296 ps (275)
     - 53.0%
     - 2.5 min

Timing in the table is the flow's own (flow mode of the SDC, both corners in
one session). The clock tree stage added 984 hold buffers and 29 setup
buffers, and global routing 34 hold buffers and 6 slew buffers. Most hold
endpoints were scan inputs (QN to SI of the next flop) and the captures of
ld_data and the configuration ports, whose minimum input delay is 0 against
the mean clock arrival. Global routing had no overflow (39.6% of the
resources used, M2 57.6%, M3 58.2%, M6 2.8%). The detailed router needed four
iterations (9,955, 2,008, 1,652 markers after the first three, mostly M2
end-of-line keep-out and M3 spacing) and ended with none, at 263,570 um of
wire. Fill added 140,839 cells. The views took 1.7 minutes for all three
corners.

The setup miss after routing sits on the update path. Its worst path starts
at a syndrome register (SDFHx1, output slew 277 ps, clock to QN 198 ps with a
load of 17 fF) and passes a BUFx5 with 23 loads, the node's arithmetic and the
level select into a decision register. Repair could not size the syndrome
registers, because the dont-use list that keeps scan flops out of synthesis
(``SDF*``) also keeps the swapped SDFH flops from being resized in every
later stage.

ECO and finish
--------------

The routed tile is closed by a scripted ECO (``flow/ldpc_tile/eco.tcl``),
which also fills it and writes the final database, so ``make tile-final``
and everything that reads ``final.odb`` get the ECO's result. The stage reads
``6_route.odb`` with ``6_route.spef`` at both corners and then:

- swaps each SDFHx1 whose output slew is over 150 ps and whose worst setup
  slack is under 20 ps for SDFHx2, by name, because ``SDF*`` stays on the
  dont-use list that keeps repair from inserting scan flops
- repairs slew with a 10% margin, which buffers the scan_en branches, then
  setup with a 10 ps margin
- repairs hold with a margin of 15 ps, above the flow's 10 ps, because
  sign-off read the routed tile 2.4 ps worse at FF than the flow (run 003)
  and the cluster's flat timing reads hold inside a block 4 to 6 ps worse
- legalizes with every unchanged cell locked and every new or resized cell
  kept one site clear of its neighbours
- removes the wiring of each net on a new, resized or moved cell, and of the
  signal nets of ``u_result.res_data[26]``, and routes globally and in detail
  again
- fills every gap in the rows with FILLER and FILLERxp5 cells, connects the
  supply pins of the new cells, and checks placement and both grids

Decap cells are left out of the fill because, placed after routing, they can
break spacing to the wires above them. The stage writes ``final.odb``,
``final.def``, the netlist ``final.v`` without fill and tap cells, and the
extracted ``final.spef``, and reports at both corners in
``reports/final.txt``, with the ECO's counts and the router's markers
(``reports/eco_drc.rpt``) at its end.

The padding and the flop's nets answer the earlier runs of this stage, whose
router stopped with DRT-1231 (no access point) on the SI pin of
``u_result.res_data[26]`` in its third pass each time, although the ECO had
not touched that flop. It sits in the bottom row under the pin edge, between
two delay buffers of the clock trunk. Removing also the wiring of every
signal net on a cell within 0.5 um of a changed cell (5,872 nets in all) did
not prevent it, and the router's first pass then left 14,306 markers (1,436
in run 005, which rerouted 158 nets).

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
fast view gets the slow clock-to-output. Each session reads ``final.odb``
with the built tree and ``final.spef``, and a copy of the flow's SDC without
its ``set_driving_cell`` line (``views/ldpc_tile_<corner>.sdc``), so the
inputs are ideal. The SDC's driving cell would otherwise be counted into
every arc of the model. The views of run 003 were written with the full SDC
and ``set_drive 0`` on every input, which leaves the driving cell in place.
Their fast view gives busy a clock-to-output of 251.3 ps at the smallest
load, and a fast view written from the same database without the driving
cell gives 241.8 ps. The flow's mode leaves scan_en free, so the views keep
both the functional and the shift arcs.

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

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed database of either level and
that level's settings, and fails with one line for each missed target. It
takes the targets from the specification:

.. list-table::
   :header-rows: 1

   * - Target
     - Tile
     - Cluster
   * - routing layers in the flow's settings
     - M6
     - M7
   * - utilization (cells, taps and macros over the core)
     - 48% to 55%, sized for 50%
     - not held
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
``max_routing_layer``, ``scan_chains`` and ``macro_halo``. The tile part was
run on the power-grid and placed databases of the run above and passed. The
cluster part has not been run on a cluster database yet, only on a small one
built by hand outside the repository (eight tile abstracts, two banks and
four cells). There it passed every target but the keep-outs, which four cells
placed in a channel did break, and with the south tiles at R0 and both banks
facing east it also failed on those two targets.

``make tile-floorplan-check-fault`` moves every signal pin of the placed tile
to the north edge (``tests/cases/floorplan_pins_north.tcl``) and passes only
when the check then fails on exactly one target, the pin sides:

::

    FAIL  pin sides: 321 of 321 signal pins off their side:
        busy on {north}, wanted south

Open items
----------

- Before its ECO, the routed tile missed setup at SS by 6.8 ps (TNS
  -10.2 ps) in the flow's extracted timing, on the update path from the
  syndrome registers, and hold at FF ended at +3.6 ps. A trial that let
  repair size the SDFH flops from the clock tree on raised setup at the
  clock tree from +5.7 to +11.0 ps but read +2.3 ps at global route, against
  +2.9 ps without it, so it is not in the flow. The ECO stage closes both: in
  run 012 its route finished with no marker, the flow read +9.8 ps of setup
  at SS and +14.0 ps of hold at FF, and the tile's sign-off passed. Earlier
  runs of the stage stopped in the router (DRT-1231, runs 005 and 006), were
  killed when the machine ran out of memory, or ended with their process
  (run 011).
- The ECO reroutes the nets of one named flop (``u_result.res_data[26]``)
  whose SI pin lost its access point in the runs before the name was listed.
  Why it lost access is not known, and a rebuilt ``6_route.odb`` may lose
  access elsewhere.
- Skew inside the tile is 52 ps at SS after routing, over the aim of about
  40 ps and within the limit of 80 ps.
- The abstract LEF lists the implant layers (LVTN, LVTP) among its
  obstructions, as ``write_abstract_lef -bloat_occupied_layers`` writes them.
- A change to the tile's settings reruns every stage from synthesis, because
  each stage reads them.
- The flow-only multicycle on scan_en rests on the scan protocol. The scan
  shift bench (``tests/gls/ldpc_scan_tb.sv``) fails a run in which a clock
  edge comes within 10 ns of a scan_en change; it asserts the protocol of
  that bench only, not of a tester.
- Repair builds the scan_en fanout as a chain of about a dozen buffers,
  which reach the last SE pin 1.2 ns after the port in the placed tile. That
  is harmless at the shift period but is not a tree.
- The port budgets on cfg_threshold and cfg_weight leave 8 ps at placement,
  before the clock tree moves the mean arrival.

Cluster (ldpc_cluster)
======================

Stages
------

The cluster's settings, grouped by stage, are in
``flow/ldpc_cluster/settings.tcl``, and its ORFS synthesis settings in
``flow/ldpc_cluster/config.mk``. Its stages read the kit through
``flow/common/load.tcl``, report through ``flow/common/report.tcl``, and read
the tile's views and the SRAM's LEF and Liberty as well.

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
     - ``flow/ldpc_cluster/pdn.tcl``
     - ``3_pdn.odb``
   * - ``cluster-bumps``
     - ``flow/ldpc_cluster/bump_sources.tcl``
     - ``reports/power_sources.toml``
   * - ``cluster-global-place``
     - ``flow/ldpc_cluster/global_place.tcl``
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
     - ``flow/ldpc_cluster/eco.tcl``, ``flow/ldpc_cluster/eco_route.tcl``
     - ``6_eco.odb``, ``6_eco.spef``
   * - ``cluster-eco-hold``
     - ``flow/ldpc_cluster/eco_hold.tcl``, ``flow/ldpc_cluster/eco_route.tcl``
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
tile's layout. The stages from the clock tree on read the kit's SS and FF
libraries, the tile's slow and fast views and the bank's one typical view,
through ``flow/ldpc_cluster/macros.tcl``. Run from the top Makefile, a
cluster target first brings the tile up to date. To rebuild the cluster
alone, on the tile's views as they stand, run
``make -f flow/cluster.mk cluster-final``.

The figures below come from one ``make cluster-place cluster-bumps`` at 4
threads, from an empty ``build/ldpc_cluster/``, on the RTL of this revision
and the views of the routed tile (93.69 um square). It took 11.9 minutes on
the shared machine: synthesis 2.0, floorplan 0.2, power grid 2.0, global
placement with its checks 4.9, detailed placement with its reports, route
estimate and picture 2.7.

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

The exceptions are the same in both modes, each with its reason in the file:

- dec_rst_n is asynchronous and enters through the reset synchronizer. It
  gets a zero input delay as a launch point, a ``set_max_delay`` of 500 ps
  with ``-ignore_clock_latency``, and no hold check. Its input delay is set
  against dec_clk without a reference pin, because the reference pin's
  latency stays in the arrival under ``-ignore_clock_latency``. With the
  reference pin, the clock tree stage read -119 ps on the wire to the first
  synchronizer stage, 571 ps of it the tree's own latency.
- Paths between dec_clk and fab_clk pass through the two handshake loops and
  the synchronizer of fab_rst_n. Each direction gets a ``set_max_delay`` of
  1000 ps with ``-ignore_clock_latency`` and no hold check. There are no
  clock groups and no full false paths.

``signoff run --early`` on the placed database of the run above passed
``sdc``, ``constrained`` and ``exceptions`` in both modes, with 8 exceptions,
each with a reason and each matching paths, and dec_rst_n timed by its
``set_max_delay`` alone. The lock was not compared in that run.

Synthesis
---------

The top is synthesized flat at the slow corner with the slang front end and
the tile's settings: no adder map, ``SYNTH_ARGS = -noabc``, RVT then LVT, and
DFFHQx4 barred. ABC's period is given in ``config.mk``, because ORFS cannot
read it from an SDC that sets the period by mode. The tile is a black box
from its Liberty view and the SRAM one from the platform's. The tile's own
RTL stays out of the file list. Given both, slang passes the tile's genvars to
the black box as parameters, and elaboration stops.

.. list-table::
   :header-rows: 1

   * - Synthesized top
     - Value
   * - cells, macros aside
     - 12,983 (12,196 RVT, 787 LVT, no SLVT)
   * - cell area, macros aside
     - 2,009 um2
   * - flops
     - 4,144 DFFHQNx1 (1,208 um2)
   * - clock gates
     - 198 ICGx1, all from the clock_gate wrapper

Floorplan
---------

The floorplan links the netlist, swaps the flops for scan flops with the
tile's script (``flow/common/scan_swap.tcl``), and finds the eight tiles and
two banks by master. Tile and bank numbers come from their instance names.
The outline follows from the LEF sizes of the tile and the bank:

- Tile origins sit on a grid of 1.728 um, the least common multiple of the
  site width (0.054 um) and the M5 and M7 track pitches (0.048 and 0.064 um),
  so every tile pin lands on a track of the top.
- The column pitch is the tile width plus the 10 um allowed between tiles,
  rounded down to that grid. 93.690 + 10 um gives 103.680 um, a gap of
  9.990 um.
- The spine is the bank height (46.8 um) plus 15 rows (4.05 um) above and
  below, rounded up to whole rows, so 55.080 um (204 rows).
- The core is three column pitches and one tile wide (404.730 um), and two
  tiles and the spine high (242.460 um).
- One grid step (1.728 um) east and west and four rows (1.08 um) north and
  south give a die of 408.186 x 244.620 um.

The plan's 330 x 205 um rested on a 75 um tile. The tile measures 93.69 um,
and the die grows with it.

Even tiles form the north row at R0, with their pins on the south edge. Odd
tiles form the south row, mirrored MX, with their pins facing north. Tile
``2c + r`` stands in column ``c`` from the west. Bank 1 stands against the
east edge of the core at R0, with its pins facing west. Bank 0 is mirrored
(MY) west of it, with its pins facing east across the channel between them.
Both are centred in the spine on the row grid.

The channel is sized for what it holds. The collectors and the output stage
are found by name, and the logic in front of their registers by tracing back
to the next register (4,615 cells, 739.8 um2). Five BUFx2 of hold repair for
each signal input of the two banks add 192.5 um2. At 50% over the bank height
this gives 39.852 um, and the bank pair fills the east 26% of the die. In a
first placement, with an earlier view of the tile, the channel was sized by
the cells on the bank pins alone, 20.4 um. Part of the output stage then sat west of bank 0, the read data of
that bank crossed it on M6, and the global route overflowed 6,093 times
around the banks. With the present sizing there is no overflow.

Rows are cut 1 um around every macro, and taps (TAPCELL_ASAP7_75t_R, also
the end caps) stand 25 um apart in every row. The placer did not crowd the
channel between the banks, so no soft blockage is needed there.

Each tile's clock gate (``u_tile_gate0`` to ``u_tile_gate7``) is placed in
the row next to its tile's clock pin, beyond the keep-out and centred on the
pin, and the register that drives its enable in the row behind it. Both are
fixed (FIRM) before placement. The search steps along the row to the nearest
free sites, since a tap may stand there.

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
       ratio of the two layers' tracks (74 on M5, 55 on M7), clocks in the
       middle

Every pin is on a track of its layer and four minimum widths deep. The
floorplan stops when a port has no pin, when a group needs more than half the
tracks of its range, or when it does not find eight tiles, two banks and
eight tile gates. ``scripts/check_floorplan.tcl`` passed every cluster target
on the placed database of the run above.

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
   * - M5, M6
     - VDD and VSS straps in the spine and the channels, as in the tile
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
straps 0.6 um short of the spine's outer rows (y = 95.85 and 148.77 um), and
their rails met M5 at 22 vias along the spine, against 226 now. The vias from M6 to M7 use a cut pitch of
0.078 um and those from M8 to M9 one of 0.114 um, because pdngen's own
arrays break the kit's cut spacing there.

The bumps form an array at 50 um pitch centred on the die, VDD where the
column and row numbers add up even and VSS elsewhere. On this die that is
8 x 4 bumps, the first at (29.093, 47.310) um, 16 a rail, or one bump of
each rail per 6,241 um2. The M7 to M9 straps are aligned to the bumps, with a
VDD strap a quarter pitch (2.5 um) before and a VSS strap a quarter pitch
after each bump's centre line. A 16 um pad then covers two straps of either
rail. The pad size is our assumption, since the specification gives only the
pitch. ``make cluster-bumps`` writes the feed points for sign-off
(``power.sources``) to ``build/ldpc_cluster/reports/power_sources.toml``:
points 4 um apart along each M9 strap of the bump's rail under its pad, 128
for each rail.

Placement
---------

``flow/ldpc_cluster/global_place.tcl`` checks the macros, runs timing- and
routability-driven global placement at a target density of 0.60, with
signals on M2 to M7 and clocks on M4 to M7, and then stitches the top's own
chains (``flow/ldpc_cluster/scan_stitch.tcl``). A chain holds one clock
domain, found by tracing each flop's clock pin through the clock gates to its
port. Chain 16 takes the west half of the dec_clk flops (1,972), chain 17 the
east half (1,973), and chain 18 the fab_clk flops (199). A chain runs away
from the scan pins through the upper half of its flops and comes back through
the lower half, in bands about one flop pitch wide, so both of its ends lie
on the side of the pins. No chain ends on a synchronizer's first stage. The
buffer through which the RTL drives scan_out low takes the last flop instead.
Chains 0 to 15 run through the tiles and are joined to the ports in the RTL.

The stage fails when ``check_setup`` reports anything, when the SDC names
anything that does not exist, when a macro is not fixed, lies outside the
core or off the manufacturing grid, or overlaps another macro, and when a
supply pin is on no supply net or a supply net is not one connected grid. The
grid is fed at the bumps, which are no pins of the block, so
``check_power_grid`` runs without terminals. We saw each failure once, on the
power-grid database of the run above or a copy of it (none of these cases is
kept in the repository):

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

``flow/ldpc_cluster/detail_place.tcl`` buffers the ports, repairs slew,
capacitance and fanout, and legalizes, twice, since legalization moved some
cells by up to 41 um and left 2 slew violations after the first round. It
then mirrors cells, checks placement and the grid, and reports timing at SS
with the OCV derates and ideal clocks. The SDC holds scan_en at 0 and repair
leaves a constant net alone, so the case is lifted for the repair and set
again for timing. In an earlier placement without this, the scan enable
reached its 4,351 pins unbuffered, with 78 ns of slew at the output stage. A global route of the
result, for its report only, gives the congestion.

.. list-table::
   :header-rows: 1

   * - Placed cluster
     - Value
   * - setup WNS, TNS at SS (ideal clocks)
     - -89.6 ps, -399.0 ps (8 endpoints, all scan_out[15:0])
   * - worst setup slack of any other endpoint
     - +48.5 ps (a collector into bank 0's wd_in)
   * - slew, capacitance, fanout
     - no violation
   * - global route usage, overflow
     - 11.8% (M2 18.4%, M4 16.3%), none
   * - wire length (global route)
     - 322,901 um
   * - cells, utilization (cells, taps and macros over the core)
     - 20,286 with 6,205 taps, 77.4%

All eight failing paths run from a tile's scan_out pin, with no register in
the top, to a scan_out port on the south edge. The worst starts at tile 0 in
the north-west corner. The tile's view gives 196 to 256 ps from its clock
pin to scan_out, which contains the tile's own insertion delay (about 275 ps
at SS), while the top's registers are still ideal at 0 ps. Three repeaters
and the port buffer then carry the signal about 250 um to the central
channel, for another 300 ps. The top's clock tree has to delay its registers
by the tile gate and the tile's insertion delay, and ``at_mean_arrival``
moves the port budgets with them, so these paths are expected to gain about
that much at the clock tree stage. This is an expectation and has not been
run.

The next paths carry the collectors' words into bank 0 (+48.5 ps), the
channel input into the input stage (+71 ps) and the ld_data broadcast into
the tiles (+86 ps). The broadcast register sits by the input stage on the
west edge and drives all eight tiles, up to about 350 um of wire through an
inverter and six buffers, and the diagonal line of cells in the picture is
that register row. With the views of the placed tile, which had no clock
tree, it was the worst path at +15 ps.

``reports/place.png`` shows the placement: tiles and banks grey, cells blue,
pins green (M4), light blue (M6) and orange (M5 and M7).

Clock tree
----------

From the clock tree on, every stage loads the slow (SS) and the fast (FF)
corner in one session, the tile by its slow and fast views and the bank by
its one typical view, so that repair keeps setup at SS while it fixes hold
at FF. Clock wires are estimated on M5, as in the tile.

dec_clk reaches four kinds of sink: the 181 gates of the top's register
groups and its 60 ungated registers, the eight tile gates
(``u_tile_gate0`` to ``u_tile_gate7``, each driving one tile's clock pin),
and the clock pins of the two banks. A tile clocks its registers a whole tile
insertion after its pin. Its views give that delay as the pin's
``min_clock_tree_path`` and ``max_clock_tree_path``, 238 to 300 ps at SS and
134 to 177 ps at FF, and we take the midpoint as the tile's mean insertion.
So the tile pins must be clocked about 270 ps (SS) ahead of the top's
registers. OpenROAD's tree builder does read a macro pin's insertion delay
from such a view (``computeInsertionDelay`` in its source, which we read; no
log line of ours shows it), but only for a pin that is a sink of a net that
it builds. Each tile pin hangs alone behind its gate, and the builder skips a
net with one sink, as its log shows for the top's own gate of that kind
(``[WARNING CTS-0041] Net "u_ahb_regs.control_clk" has 1 sinks.
Skipping...``). ``flow/ldpc_cluster/cts.tcl`` therefore takes the tile into
account itself:

1. The bank clock pins and the tile gates' clock pins are taken off the
   dec_clk port before the tree is built.
2. The tree builder builds the trees of both clocks below their ports, with
   LVT BUFx12 buffers as in the tile.
3. The eight tile gates get a trunk of their own from the dec_clk port: a
   root buffer by the port, one at the centre of the gates and one at the
   centre of each half, each driving the four gates of its half. The gates
   stand in pairs about the spine's centre line, so the branches are of equal
   length. A second run of the tree builder in the same session stopped in
   its characterization (CTS-0065), so the trunk is placed by the script.
4. The gated groups are evened out. A group whose mean register latency is
   more than 10 ps early gets delay buffers (LVT BUFx2, about 17.5 ps each at
   SS) in front of its gate. A late group's gate is moved up the tree
   builder's own chain of delay buffers, to the net that arrives earlier by
   about its excess, and is fed from there through a new clock buffer
   (BUFx12) shared by at most eight such gates, grouped by place. The
   buffer's delay, taken as 25 ps at SS, is counted when the net is chosen.
   In run 009 the moved gates were hung on the upstream net itself: 32 of
   them loaded one delay buffer of the builder to 99 fF, its output slew
   reached 123 ps, and the groups below it became the late end of the top's
   window (600 to 627 ps at SS after global route, against a bulk at 530 to
   580 ps).
5. A leaf net of the register tree whose loads are all registers, and whose
   registers arrive on average more than 20 ps (plus the 10 ps tolerance)
   ahead of the top's mean, gets delay buffers ahead of its loads. In run
   009, 21 registers on three such nets near the root (the crossings'
   destination side, tile_busy, parts of the dispatcher) were the early end
   of the window, about 35 ps ahead of the mean.
6. The branch that arrives early, here the top's tree, gets delay buffers at
   the port until the mean latency of the top's registers is within 10 ps of
   the tile pins' mean arrival plus the tile's mean insertion, at SS.
7. Each bank gets a clock buffer at its clock pin, fed from the nearest net
   of the ungated tree, and delay buffers until it is clocked 20 ps ahead of
   the top's mean, so that its inputs need fewer hold buffers.

Once the tree stands, ``::clock_tree_built`` is set and the SDC is read
again, so that the port budgets count from the mean arrival of the top's
registers. Slew and capacitance are repaired first, because the tree builder
clones gates and their enable nets grow long. Setup is then repaired with a
margin of 10 ps and hold with a margin of 10 ps. The SDC holds scan_en at 0,
so the case is lifted for the repair of slew and hold, and the scan enable
and the shift paths through SI are repaired too. Note that the bank clock is
on the ungated tree, ahead of every gate, as the RTL has it.

Every stage from here on appends the latency of each sink group to its
report (``cluster_clock_report`` in ``flow/ldpc_cluster/clock_report.tcl``).
A register's latency is the mean of its early and late arrival. The tile
registers' window is the tile pin's arrival plus the view's earliest and
latest insertion, which carry the 5% derates, so it is a little wider than
the tile's own figure. The skew across the cluster is the spread of the
union of the top's registers and that window.

Routing
-------

``flow/ldpc_cluster/global_route.tcl`` routes signals on M2 to M7 and
clocks on M4 to M7, with 25% of each layer's capacity held back, as in the
placed report. M8 and M9 carry only the grid. The router stops with an error
on any overflow. With global-route parasitics it then repairs slew and
capacitance, setup with a 10 ps margin and hold with a 10 ps margin (the
last two with the scan_en case lifted, as in the clock tree stage),
legalizes the new cells and routes their nets again. The tiles block M1 to
M6 over their whole area, so signals cross them on M7 only.

``flow/ldpc_cluster/detail_route.tcl`` runs the detailed router on the same
layers and fails on an unrouted net. As in the tile, it writes the router's
markers to ``reports/route_drc.rpt``, counts them in ``reports/route.txt``,
writes the database before extraction, and times the report on a SPEF
extracted with the platform's rules and read back for each corner.

ECO
---

``flow/ldpc_cluster/eco.tcl`` (``make cluster-eco``, part of ``make
cluster-final``) works on ``6_route.odb`` with the parasitics that the route
stage extracted, read at both corners, as the tile's ECO does:

1. Clock slew. Sign-off holds every clock sink to 60 ps of slew at TT. After
   the route of run 013, 19 sinks were over it: the eight tile clock pins,
   each driven by its gate alone (108 ps at SS), and eleven registers at the
   far ends of four leaf nets. The eight tile gates are swapped for
   ICGx3_ASAP7_75t_R, a stronger gate with the same pins, by name (ICG*
   stays on the dont-use list), and each clock sink still over 50 ps at SS
   gets a clock buffer of its own, halfway along the wire from its driver.
   In run 016 these buffers stood beside their sinks, after the whole long
   wire. Each added up to 59 ps at FF, the skew across the cluster rose to
   121.5 ps at SS and hold at FF fell to -20.5 ps on 14 shift paths into
   those sinks. Halfway, each half of the wire has about a quarter of the
   whole wire's delay.
2. The tiles are lined up with the top's registers again, now on routed
   parasitics (``flow/ldpc_cluster/tile_alignment.tcl``). The tree was lined
   up on placement and global-route estimates, and the extracted top clock
   wires are faster: in run 013 the top's mean came 35 ps ahead of the
   tiles' after routing, where it had been 6.8 ps behind at global route,
   and the skew across the cluster rose from 82.6 to 109.5 ps at SS. The
   branch that arrives early, the top's tree or the tile trunk, gets delay
   buffers (BUFx2) at the dec_clk port while the next one brings the centre
   of the tiles' register range closer to the centre of the top's, and then
   one clock buffer (BUFx12) as a finer step, kept only if it brings them
   closer still. A tile's range is its clock pin's arrival plus the
   earliest and latest insertion of its view. Runs 013 to 017 lined up the
   means instead. The top's range is lopsided (in run 017, 37 ps below its
   mean and 59 ps above), so the tiles' earliest registers came 6.8 ps
   ahead of the top's earliest and the skew read 102.9 ps, where the top
   alone spans 96.1 ps and the tiles 68.1 ps. A net that a buffer splits
   loses its extracted parasitics and counts as a wire without load, which
   holds for buffers that stand by the port.
3. Slew is repaired with a 10% margin (one output buffer's input was at
   0.378 ns against 0.32 ns in run 013's sign-off), setup with a 10 ps
   margin, and hold with a 10 ps margin with the scan_en case lifted, so
   that shift paths are repaired too. After the route of run 013, four
   shift paths (QN to SI) missed hold at FF by up to 2.4 ps.
4. Cells that the ECO left alone are locked, and the new and resized ones
   are legalized with the cell padding. The nets on new or moved cells are
   routed globally again, and then every net of the block loses its wiring
   and is routed in detail from its guides.

The last step is the whole detailed route again. In runs 014 and 015 only
the nets on changed cells lost their wiring, and the router stopped both
times in its third pass on a pin of a cell that the ECO had not touched
(DRT-1231, no access point: first the SE pin of a flop of a result row,
then, with that flop's nets routed again too, the D pin of a flop of the
configuration crossing). Its first pass had left about 950 markers that the
second did not clear.

It writes ``6_eco.odb`` and reports in ``reports/eco.txt``, from parasitics
extracted once more, with the router's markers. Step 4 and the report are
in ``flow/ldpc_cluster/eco_route.tcl``, which the hold stage below shares.

Hold after the ECO
------------------

The ECO repairs hold before its route, when every net that its clock
buffers split has no parasitics and counts as a wire without load. The real
wires make those sinks' clocks later than the repair saw, and later than the
ECO's tile alignment saw: in run 018 the ECO read the centres of the two
ranges 2.2 ps apart after its one delay buffer, and the same edits in run
017 came out 13.7 ps apart once routed. So
``flow/ldpc_cluster/eco_hold.tcl`` (``make cluster-eco-hold``) reads
``6_eco.odb`` with ``6_eco.spef`` at both corners, lines the tiles up once
more as in step 2 of the ECO, delays a top gate group that comes out
ahead of every other register (below), lines the tiles up again on the
top's new range, repairs hold with the 10 ps margin and the scan_en case
lifted, and then legalizes and routes the whole block again as the ECO
does. It writes ``6_eco_hold.odb`` and ``reports/eco_hold.txt``. Finish
reads ``6_eco_hold.odb``.

The early gate group (``flow/ldpc_cluster/gate_alignment.tcl``): the clock
tree stage lines the gate groups up on parasitics estimated from placement,
and once routed one group can arrive ahead of every other register of the
cluster. In run 019 the 192 registers behind the clone of the dispatch's
broadcast gate arrived at 450.0 to 462.4 ps at SS, the next register of the
top at 464.8 ps and the first of a tile at 465.6 ps, so that this group
alone made the low end of the skew across the cluster (96.3 ps, run 021).
The group with the earliest register is delayed, one delay buffer (BUFx2)
in front of its gate's clock pin for each step, while all its registers lie
before every other register and its earliest is more than half a step
(17.5 ps) ahead of them, and while the worst setup slack of the paths that
its registers launch is at least the setup margin plus one step. The
registers that it captures into arrive later, and hold is repaired after
this step. The second tile alignment's finer step, the clock buffer that is
removed again when it does not bring the centres closer, had not been
reached before; its buffer is now found as the driver of its loads, since
``insert_buffer`` appends a number to the name that it is given.

In run 019 the hold stage found the centres 13.8 ps apart, the tiles early,
and put one delay buffer in front of the tile trunk, which left them 5.9 ps
the other way. It added 39 hold buffers for 31 endpoints at FF (worst
-11.6 ps). Our flat check then read the skew across the cluster as 96.3 ps
at SS, with the tiles' registers (465.6 to 533.3 ps) inside the top's
(450.0 to 546.3 ps), against 102.9 ps in run 017.

In run 022 the hold stage made the same first alignment, then put one
delay buffer in front of the broadcast gate's clone (its registers 448.4 to
460.9 ps at SS on the ECO's parasitics, every other register from 463.3 ps,
the worst setup slack of their paths 126.5 ps); the next group overlapped
the others, and the second alignment found the centres 1.6 ps apart and
kept no buffer. It added 55 hold buffers for 47 endpoints at FF (worst
-11.6 ps). The flat check read the skew across the cluster as 80.9 ps at
SS (top 464.7 to 545.6 ps, tiles 466.7 to 533.5 ps), and sign-off gave
setup +22.6 ps at SS and hold +9.6 ps at FF.

Finish
------

``flow/ldpc_cluster/finish.tcl`` reads ``6_eco_hold.odb``, fills the rows as the tile does, connects
the supply pins of the new cells, checks placement, and checks both grids
without terminals, since the grid is fed at the bumps. It writes
``final.odb``, ``final.def``, ``final.v`` without fill and tap cells, and the
extracted ``final.spef``.

``flow/ldpc_cluster/stream.py`` streams ``final.def`` as
``flow/common/stream.py`` does, with the kit's GDS and the tile's
(``build/ldpc_tile/final.gds``). The tile's GDS holds the kit cells that the
tile uses as well, so every GDS is read with KLayout's ``SkipNewCell``, with
the cells drawn from LEF first marked as ghost cells that a read fills.
KLayout's default read adds to a cell of the same name, which would give
those kit cells every shape twice. The kit ships no layout of fakeram7_64x256, only its LEF,
so the bank stays an empty cell of the GDS, which sign-off treats as a black
box, as it does in a stock ORFS block. Every LEF is given to the reader with
its full path, because the reader looks for a relative path in the DEF's
folder. In a first stream the tile's LEF, given relative to the project, was
not found (``Macro not found in LEF file: ldpc_tile - creating dummy
macro``), and the mirrored tiles of the south row came out one tile height
too low. ``flow/common/route_picture.py`` draws M2 to M6 into
``reports/final.png``.

Results
-------

The figures below come from the stage scripts of this revision, run one by
one at 5 threads on the placed cluster of the ``make cluster-place`` run of
this revision (views of the routed tile of run 003). Timing is the flow's
own, with both corners in one session. Skew is across all dec_clk registers
of the cluster, the tiles' by their views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS
     - Hold WNS at FF
     - Skew SS, FF
     - Top registers SS (mean)
     - Tile pin plus mean insertion, SS
     - Time
   * - ``5_cts.odb``
     - -141.4 ps, -278.6 ps
     - +8.6 ps
     - 87.0, 62.4 ps
     - 521 to 593 ps (542)
     - 537 to 544 ps (542)
     - 4 min
   * - ``6_1_grt.odb``
     - -212.7 ps, -343.2 ps
     - -0.3 ps
     - 103.4, 79.7 ps
     - 539 to 619 ps (561)
     - 546 to 555 ps (550)
     - 4 min

The clock tree stage added 3,196 hold buffers, most of them on scan paths
(QN to SI of the next flop) and at the bank inputs, and global routing 280
more. The tile pins arrive at 268 to 275 ps at SS and 161 to 167 ps at FF,
the banks at 528 to 531 ps and 307 to 311 ps, and the fab_clk registers at
171 to 192 ps and 95 to 107 ps (clock tree stage). Three delay buffers at the
port lined the top up with the tiles at SS, and the same tree then read the
top's mean 4.4 ps ahead of the tiles' at FF. Global routing had no overflow
(12.4% of the resources used, M2 18.8%, M7 0.4%) at 341,253 um of wire.

No detailed route of this revision has finished. The router's first pass
took about 43 minutes at 5 threads and left 7,083 and 7,433 markers in two
runs, and the second pass ran at about 20% in 13 minutes, so each run was
stopped (see the run record of the first route). Fill, the final netlist
and the GDS were made from the global-routed database to try the finish and
stream scripts. On that database sign-off passed placement, grid, macros and
equiv (19,147 placed cells, 3,014.7 um2 of cells, 78.0% utilization with the
macros).

The setup miss at both stages is one path family, in_valid into the enables
of the input skid's two gates (``u_input_stage.g_entry[*].u_entry_gate``).
A gate is clocked ahead of its registers by its own subtree, 150 to 200 ps
for these gates of 192 registers each, which the placement with ideal clocks
did not see. The enable logic sits with the skid's write pointer and the
dispatcher in the middle of the spine, about 190 um from the port and from
the gates at the west edge, so the path crosses the spine twice. Two trials
did not close it and are not in the flow: 700 ps in place of 500 ps on
in_valid during placement left the path as it was (-123.6 ps against the
tighter budget), and moving the cells between port and gate next to the gate
before the tree moved the miss onto in_valid's paths to the registers in
the middle (in_ready -42.6 ps).


Open items
----------

- The input skid's gates took their enable from in_valid and missed setup by
  141 ps after the tree (run 007). The RTL now enables them from the
  registered in_ready (specification, input stage), and run 009 met setup
  after the tree (+5.2 ps at SS) and missed it by 11.7 ps on one endpoint
  after global route.
- Skew across the cluster is 102.2 ps at SS after the clock tree and 123.1 ps
  after global route in run 009, against the specification's 100 ps, and the
  top's own registers spread over about 100 ps, against the aim of about
  40 ps. The tiles are lined up at SS only.
- Hold at FF is +1.4 ps after global route in run 009, short of the 10 ps
  margin that the cluster's flat timing wants.
- The detailed router's first pass took 23 minutes at 10 threads and left
  6,942 markers (run 009).
- The ld_data broadcast from one register on the west edge to all eight tiles
  is long. Registers for the east columns in the RTL would shorten it.
- The stages up to placement read the macro views each for itself, and
  ``detail_place.tcl`` differs from ``flow/common/detail_place.tcl`` only in
  that read, the second repair round and the grid check without terminals.
  The later stages read them through ``flow/ldpc_cluster/macros.tcl``.
