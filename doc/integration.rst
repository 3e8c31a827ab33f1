========================================
LDPC decoder cluster: integration notes
========================================

The cluster is the inner soft-decision decoder of the 800G optical-module DSP,
and the chip holds sixteen of them. Each is one hard block, ``ldpc_cluster``,
built in ASAP7 for dec_clk at 1.0 GHz. It contains eight hardened decoder tiles
(``ldpc_tile``), two fakeram7_64x256 SRAM banks and the top's own logic, and it
takes its supply from bumps over its M9 straps. These notes give what the chip
team needs to place, feed, clock and test the block. What is seen at the ports
is specified in the interface specification, and the structure of the block in
the specification.

The figures come from run 027 unless a row names another run. Run 027 built
both levels from a clean checkout in one pass of ``make signoff``, and the
sign-off command gave SIGNOFF PASS for ``ldpc_tile`` and for ``ldpc_cluster``.
The hand-off views were written from its final databases. Our own simulations
passed in that run, and of our own checks all but flat timing, which failed
setup at SS on one port path. Runs 029 and 030 repeated the sign-off, our
simulations and our checks on the same files, with the flat check's port
budgets counted as in sign-off, and they passed. Every figure that rests on the SRAM
bank is an estimate (see The SRAM bank).

Release 1.2 is the same block after ECO 1, which adds the read-only
ITERATION_COUNT register at 0x2C (the interface specification as patched by
``eco/iteration_count.patch``). Its ports, pins, pin order, outline and the
place of every released cell are those of release 1.1, which the sign-off
command's frozen check confirms. Where release 1.2 changed a figure, these
notes give the new one with its run (032, 033 or 035): the scan chains, the
clock arrivals, the power and the drop below. The hand-off views of release 1.2 come from
``make eco-handoff`` into ``build/eco1/handoff``, with the tile's views of
release 1.1.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value (run 027)
   * - die
     - 408.186 x 244.620 um (99,850.5 um2), origin at (0, 0)
   * - core
     - 404.730 x 242.460 um, 1.728 um in from the east and west edges and
       1.080 um from the north and south edges
   * - tiles
     - eight ``ldpc_tile``, 93.690 um square. Even tiles form the north row
       (R0, y = 149.850 um) and odd tiles the south row (MX, y = 1.080 um).
       Tile ``2c + r`` stands in column c at x = 1.728, 105.408, 209.088 and
       312.768 um, with 9.99 um between tiles of a row.
   * - spine
     - the full width between the rows, y = 94.770 to 149.850 um
   * - banks
     - two fakeram7_64x256, 33.25 x 46.80 um, at the east end of the spine.
       Bank 0 is mirrored (MY) at (299.998, 98.832) um, bank 1 is R0 at
       (373.208, 98.832) um, and their pins face each other across a 39.96 um
       channel.

Layers and blockages
====================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use in the block
   * - M1, M2
     - standard-cell rails on every row boundary, and signals on M2
   * - M2 to M6
     - signals of the tiles and of the top, and clocks from M4 up
   * - M5, M6
     - supply straps at 5.4 um pitch in the tiles and the spine. The tiles'
       supply pins are their M6 straps.
   * - M7
     - the top's signals, the only signal layer over the tiles (1,304 um of
       wire in the whole block, sign-off's wire length of run 029), and
       vertical VDD and VSS straps, 0.544 um wide, 5 um apart, 10 um pitch
       for each rail
   * - M8
     - horizontal VDD and VSS straps, 1.6 um wide, 5 um apart, 10 um pitch
       for each rail, supply only
   * - M9
     - vertical VDD and VSS straps as on M8, supply only, fed under the bumps
   * - Pad
     - not used. The bump pads and their vias down to M9 belong to the chip.

Inside the block the tiles obstruct M1 to M6 over their whole area and the
banks M1 to M4. Rows are cut 1 um around every macro, and the grid keeps
0.3 um clear around the tiles.

For the chip, no signal may cross the block. M1 to M7 carry our signals and
grid over the whole die, and M8 and M9 carry the mesh with 3.4 um between
straps, which we keep for the supply. The abstract LEF of ``make handoff``
obstructs each of M1 to M9 with one rectangle over the whole die (x = 0 to
408.186 um, y = 0 to 244.620 um). The tool writes each rectangle to the
extent of that layer's shapes, which ends 1.057 um short of the north edge
(y = 243.563 um in run 027), so ``make handoff`` widens it to the die, and the
read-back fails on a routing layer that is not obstructed over the whole
outline.

Pins
====

All 395 signal pins lie on the die edge. The port functions, directions and
clock domains are given in the interface specification (Cluster ports). The
layout has no supply pin, since the supply enters through the bumps. The
abstract LEF names the M9 straps as VDD and VSS pins (Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 8 10 24

   * - Interface
     - Ports
     - Pins
     - Side
     - Layer
     - Span (run 027)
   * - channel input
     - in_valid, in_ready, in_data[191:0]
     - 194
     - west
     - M4
     - y = 94.908 to 149.724 um, over the spine
   * - decisions
     - out_valid, out_ready, out_data[63:0], out_last, out_status[4:0]
     - 72
     - east
     - M6
     - y = 99.152 to 145.296 um, over bank 1
   * - register bus
     - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready, ahb_hreadyout,
       ahb_hresp, ahb_hrdata[31:0]
     - 86
     - south
     - M5, M7
     - centres x = 200.652 to 207.184 um, in the channel between u_tile3 and
       u_tile5. The south pins together span x = 199.164 to 209.004 um.
   * - clocks and resets
     - dec_clk, fab_clk, dec_rst_n, fab_rst_n
     - 4
     - south
     - M5, M7
     - as above, see the next table
   * - scan
     - scan_en, scan_in[18:0], scan_out[18:0]
     - 39
     - south
     - M5, M7
     - as above

The south pins alternate between M5 (74 pins) and M7 (55 pins) in the ratio of
the two layers' tracks. Every pin is on a track of its layer and four minimum
widths deep: 0.096 x 0.024 um on M4, 0.024 x 0.096 um on M5, 0.128 x 0.032 um
on M6 and 0.032 x 0.128 um on M7.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Centre on the south edge (run 027)
   * - fab_rst_n
     - M5
     - x = 207.276 um
   * - dec_clk
     - M5
     - x = 207.372 um
   * - fab_clk
     - M7
     - x = 207.376 um
   * - dec_rst_n
     - M7
     - x = 207.504 um
   * - scan_en
     - M5
     - x = 207.516 um

Bumps and feed points
=====================

The specification (Floorplan) asks for one bump array at 50 um pitch, centred
on the die, with VDD and VSS in a checkerboard. On this die that is:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - array
     - 8 columns by 4 rows at 50 um pitch, centred on the die
   * - first bump (column 0, row 0)
     - (29.093, 47.310) um, VDD
   * - rails
     - VDD where column plus row is even, VSS elsewhere, 16 bumps for each
       rail
   * - pad
     - 16 um square. This is our assumption, since the specification gives
       only the pitch.
   * - straps under a pad
     - M7, M8 and M9 straps are aligned to the bumps, VDD 2.5 um before and
       VSS 2.5 um after each bump's centre line, so a pad covers two straps of
       either rail
   * - feed points
     - on the M9 straps of the bump's rail under its pad, 4 um apart, 8 for
       each bump and 128 for each rail

``make cluster-bumps`` writes the feed points from the array of
``flow/ldpc_cluster/bumps.tcl`` (``flow/ldpc_cluster/bump_sources.tcl``), and
they stand in the ``[power]`` section of the cluster's sign-off
configuration. Our own drop check and the sign-off IR check both feed the grid
there as ideal sources at 0.7 V.

What follows for the chip:

- Each of the 32 bump positions needs a bump of its rail, with a pad and via
  stack down to our M9 straps. Our GDS holds no pad shapes.
- The array follows from the die, so the chip's 50 um grid must land on it.
  Cluster origins must therefore be whole multiples of 50 um apart.
- At R0 and R180 the bump at the lower-left corner is VDD. Mirrored once (MX
  or MY) it is VSS, because the array has an even number of columns and of
  rows. The chip's checkerboard phase must follow the orientation. This
  follows from the array and has not been run on a rotated copy.
- The drop figures below take exactly these 32 bumps.

IR budget
=========

The specification (Budgets) limits the static drop to 3% per rail at 1.25
times the peak workload's power, which is 2.4% at the workload's power. It
gives 0.3% of that to the tile and 2.05% to the top, since their drops add.
Our own drop check (``make own-ir``) adds the drop of the tile copy that draws
most to the drop of the top at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at the peak
     - Share at 1.25 x the peak
     - Drop at 1.25 x, VDD (run 027)
     - Drop at 1.25 x, VSS (run 027)
   * - tile (u_tile4)
     - 0.3%
     - 0.375%
     - 2.52 mV (0.36%)
     - 2.15 mV (0.31%)
   * - top
     - 2.05%
     - 2.56%
     - 8.77 mV (1.25%)
     - 8.96 mV (1.28%)
   * - both levels
     - 2.35%
     - 2.94%
     - 11.29 mV (1.61%)
     - 11.11 mV (1.59%)
   * - limit
     - 2.4%
     - 3% (21 mV)
     -
     -
   * - left under the limit
     - 0.05%
     - 0.06%
     - 9.71 mV (1.39%)
     - 9.89 mV (1.41%)

The power behind these drops is taken at the typical corner from the peak
workload's simulation of the routed netlist (run 027): the top 9.38 mW, the
tiles 7.32 to 7.60 mW each (60.06 mW together) and each bank at the
specification's 5 mW, 79.44 mW in all and 99.31 mW at 1.25 times. The banks'
share is an estimate. The sign-off IR check, on the top's grid at the
sign-off power of 81.63 mW, gave 1.10% on VDD and 1.18% on VSS against the
top's 2.05% (run 029, which repeated the sign-off on run 027's files).

Release 1.2 gives the same drops to the hundredth of a percent: on the ECO'd
cluster, with the patched bench's workload activity on its netlist (run
035), the top draws 9.42 mW, the cluster 99.35 mW at 1.25 times, and the
drops are 11.29 mV (1.61%) on VDD and 11.11 mV (1.59%) on VSS. The sign-off
IR check gave 1.10% and 1.18% at 81.64 mW (run 033).

The specification shares its 3% between the tile and the top only, and takes
the bumps as ideal sources. It gives the chip no share of its own, so by the
budgets only 0.06% of 0.7 V is left at 1.25 times the peak. By the measured
drop, 1.39% on VDD and 1.41% on VSS are left. Any drop on the chip side of
the bumps adds to ours and must be agreed against the specification's 3%.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
   * - dec_clk
     - dec_clk
     - 1.0 ns (1.0 GHz)
     - 10 ns
   * - fab_clk
     - fab_clk
     - 2.5 ns (400 MHz), asynchronous to dec_clk
     - 10 ns

dec_clk and fab_clk may have any phase relation. Every path between them
passes a handshake or a synchronizer inside the block, so the chip needs no
timing between the two. fab_clk may stop outside fab_rst_n. Decoding goes on,
and register access and the count copies resume when it runs again.

Insertion delay
---------------

A register's insertion delay is its clock latency from the port, taken midway
between its early and late arrival so that the OCV derates cancel, with the
clock port driven as by a BUFx4_ASAP7_75t_R. The ranges over all dec_clk
registers come from our skew check on the flat netlists (tiles included). The
top's mean, the tile clock pins, the bank clock pins and fab_clk come at SS and
FF from the final stage report (``build/ldpc_cluster/reports/final.txt``). That
report has no typical corner, so the TT figures of those rows come from one
OpenROAD session that ran the same clock report
(``flow/ldpc_cluster/clock_report.tcl``) on run 027's final database and SPEF
with the typical libraries and the tile's typical view. ``make
eco-clock-typical`` now runs that report at TT (``flow/eco1/clock_typical.tcl``)
on the released and on the ECO'd final database, and on the released one
gives these TT rows to the tenth of a picosecond (run 035). Its means (354.3 ps on dec_clk, 127.8 ps on fab_clk) are
also what ``mean_clock_arrival``, the procedure behind the constraints' port
budgets, gives in that session once the SPEF is read. Sign-off's own report
at TT was not read for run 027.

.. list-table::
   :header-rows: 1

   * - Figure (run 027)
     - SS
     - TT
     - FF
   * - dec_clk, all 24,914 registers, flat
     - 453.1 to 542.6 ps
     - 335.7 to 404.9 ps
     - 265.9 to 328.2 ps
   * - dec_clk, tile registers, flat
     - 474.3 to 533.2 ps
     - 351.6 to 402.3 ps
     - 281.8 to 327.3 ps
   * - dec_clk, mean of the top's 3,946 registers
     - 481.1 ps
     - 354.3 ps
     - 283.3 ps
   * - dec_clk, tile clock pins
     - 247.1 to 252.6 ps
     - 187.4 to 193.6 ps
     - 152.9 to 158.9 ps
   * - dec_clk, bank clock pins
     - 465.3 to 466.3 ps
     - 342.5 to 343.9 ps
     - 273.6 to 274.4 ps
   * - fab_clk, 200 registers
     - 162.0 to 190.1 ps, mean 176.9 ps
     - 116.7 to 139.4 ps, mean 127.8 ps
     - 92.1 to 111.8 ps, mean 100.8 ps

The bank clock pin arrivals are estimates too, because the load of the bank's
clock pin comes from its one typical view.

Release 1.2 (ECO 1) adds 96 registers on existing leaf nets. On its files
(runs 032 and 033) the flat arrivals of all 24,978 dec_clk registers span
454.3 to 543.7 ps at SS, 337.1 to 409.3 ps at TT and 267.0 to 333.5 ps at
FF. The final stage report gives the top's 4,010 registers a mean of
482.7 ps at SS and 284.2 ps at FF, the tile clock pins 255.4 to 260.8 ps at
SS and 159.2 to 165.1 ps at FF, the bank clock pins 466.4 to 467.4 ps and
274.2 to 275.0 ps, and fab_clk's 232 registers 163.9 to 193.5 ps (mean
182.1 ps) and 93.0 to 113.4 ps (mean 103.5 ps). Sign-off's means at TT are
355.4 ps on dec_clk and 131.5 ps on fab_clk. At TT (``make
eco-clock-typical``, run 035) the top's 4,010 registers have a mean of
355.4 ps, the tile clock pins arrive at 194.5 to 200.6 ps, the bank clock pins
at 343.3 to 344.7 ps, and fab_clk's 232 registers at 118.0 to 141.5 ps (mean
131.5 ps), the same means as sign-off's.

The tile clock pins arrive 8.3 ps later at SS, 7.1 ps later at TT and
6.3 ps later at FF than in release 1.1 (means of the final stage report and
of the TT report). The cause is one new net: the
read path's new gate for one bit of ahb_hrdata drives its output buffer over
a wire (eco1_h295) that runs on the M5 track beside the tile clock trunk's
first net (tile_clock_root to tile_clock_centre) for about 30 um. In the
ECO's SPEF that net's capacitance grows from 13.0 fF to 16.4 fF, 3.4 fF of it
coupling to eco1_h295, and its wire delay at SS from 13.7 ps to 18.2 ps;
its routing is the same as in release 1.1. The tiles take the later edge
through the same gates, so the figures above and the hand-off views of
release 1.2 already hold it.

The Liberty views of ``make handoff`` give a different figure, the earliest and
latest clock sink from an ideal edge at the port without derates, with the
tiles' own insertion delay added (Hand-off views).

Port budgets
------------

The constraints (``constraints/ldpc_cluster.sdc``) give each port its delay
outside the block, as the specification's port budgets (Budgets) set them and
the sign-off limits hold them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, outside the block
     - Shift, outside the block
   * - in_valid, in_data, in_ready
     - dec_clk
     - 500 ps
     - 3,000 ps
   * - out_valid, out_data, out_last, out_status, out_ready
     - dec_clk
     - 400 ps
     - 3,000 ps
   * - ahb_*
     - fab_clk
     - 1,100 ps
     - 3,000 ps
   * - fab_rst_n, scan_in[18], scan_out[18]
     - fab_clk
     - 500 ps
     - 3,000 ps
   * - scan_in[17:0], scan_out[17:0]
     - dec_clk
     - 500 ps
     - 3,000 ps

These budgets assume the following outside the block:

- Each delay counts from the mean clock arrival of the block's own registers
  on that clock (481.1 ps for dec_clk and 176.9 ps for fab_clk at SS, 354.3
  and 127.8 ps at TT, 283.3 and 100.8 ps at FF, run 027), through the
  register nearest that mean, which the hand-off SDC names (Hand-off views).
  The registers inside the tiles do not count. The chip's
  registers that face the cluster must be clocked at that time, or the
  difference comes out of the budget. Sign-off keeps every port register of
  the block within 50 ps of the mean on dec_clk and 125 ps on fab_clk (23.6
  and 13.2 ps at SS in run 029).
- The minimum delay outside is 0 on every port. An input may change from the
  mean arrival on, and the block holds an output until then.
- Every input, the clocks included, is driven as by a BUFx4_ASAP7_75t_R, and
  every output drives 5 fF.
- Both clocks carry 30 ps of setup and 8 ps of hold uncertainty, and cells and
  wires 5% early and late derates. The outside logic should be timed the same
  way.
- scan_out has no setup check in the functional mode, where it carries
  nothing.
- dec_rst_n has no budget. It is asynchronous, and the block bounds its own
  wire from the pin to the first synchronizer stage at 500 ps.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - Reset
     - Kind
     - Minimum low time
     - Timing at the pin
   * - dec_rst_n
     - decoder reset, asynchronous at the pin, synchronized into dec_clk in
       two stages
     - 4 dec_clk cycles
     - none outside the block
   * - fab_rst_n
     - AHB-Lite bus reset, released synchronously to fab_clk
     - 2 fab_clk cycles
     - 500 ps budget on fab_clk

Both resets act synchronously inside the block, so each needs its clock running
from before it is asserted until after it is released. Either can be applied
alone, in any order or overlap with the other. After dec_rst_n the cluster
takes no input until the configuration has crossed from fab_clk, so fab_clk
must run too. What each reset does to its own domain, to the other and to the
crossings is given in the interface specification (Resets).

Scan
====

The block has full scan with 19 chains at its pins. Chain k runs from
scan_in[k] to scan_out[k], and each chain holds one clock domain, so there is
no lockup latch. The lengths and inversions below come from the trace of the
routed netlist in our scan shift simulation, on release 1.2's cluster (run
033). ECO 1 put its 64 new dec_clk registers at the ends of chains 16 and 17
and its 32 fab_clk registers at the end of chain 18; release 1.1 had 1,973,
1,973 and 200 flops there.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Location
     - Flops
     - Inverts
   * - 2t (t = 0 to 7)
     - dec_clk
     - tile t, first chain
     - 1,311
     - yes
   * - 2t + 1 (t = 0 to 7)
     - dec_clk
     - tile t, second chain
     - 1,310
     - no
   * - 16
     - dec_clk
     - top, west half
     - 2,005
     - yes
   * - 17
     - dec_clk
     - top, east half
     - 2,005
     - yes
   * - 18
     - fab_clk
     - top, the fab_clk registers
     - 232
     - no

The scan flops (SDFH) have only a QN output, so a chain with an odd number of
flops and no inverter inverts.

Shift protocol, as the specification (Scan) and our scan shift simulation use
it:

- scan_en is 1 for the whole shift. Every clock gate then passes its clock, so
  every chain shifts.
- dec_clk and fab_clk both run at the shift period of 10 ns. The simulation
  runs them on one waveform.
- scan_en changes only while the clocks are stopped, with at least one shift
  period (10 ns) between a change and the nearest clock edge on either side.
  The tile's flow constraints time scan_en as a multicycle path on this
  rule.
- The functional inputs are held during the shift.
- The longest chain takes 2,005 shift cycles to load or unload.
- scan_out carries its chain only while scan_en is 1.

The banks are on no chain. They are tested by the memory BIST over the
AHB-Lite registers (interface specification, BIST). No capture cycle has been
simulated and no test patterns exist, so capture is not verified.

Power
=====

Power is taken at the typical corner from the idle, quarter-load and peak
workload runs of the bench on the routed netlist with its extracted
parasitics. Standard-cell power leaves the banks out. Release 1.2's figures
come from the patched bench on the ECO'd cluster's netlist and SPEF (run
035); release 1.1's from run 027, with the split between tiles and top from
the per-instance power reports of run 029, which repeated the power runs on
run 027's files with the same totals.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells, 1.2 (1.1)
     - Tiles, 1.2 (1.1)
     - Top, 1.2 (1.1)
     - Banks (estimate)
     - Total, 1.2 (1.1)
   * - full (peak workload)
     - 69.48 mW (69.44)
     - 60.06 mW (60.06)
     - 9.42 mW (9.38)
     - 5.65 mW
     - 75.12 mW (75.09)
   * - quarter
     - 22.63 mW, 32.6% (22.61, 32.6%)
     - 17.52 mW (17.52)
     - 5.11 mW (5.09)
     - 5.64 mW
     - 28.27 mW (28.25)
   * - idle
     - 3.63 mW, 5.2% (3.62, 5.2%)
     - 0.37 mW (0.37)
     - 3.26 mW (3.25)
     - 5.64 mW
     - 9.27 mW (9.26)

The percentages are of full load, against the specification's 40% and 15%.
ITERATION_COUNT's counter sits behind the frame count's clock gate, so it
adds 0.04 mW at full load and 0.01 mW in idle.
The banks' figures come from the fakeram7_64x256 Liberty, which charges the
clock pin in every cycle, enabled or not, so they hardly change with load. The
banks are enabled in 22.2% of the cycles at full load, 6.25% at quarter load
and never in idle (runs 027 and 033). For the IR budget the specification
counts 5 mW for each bank instead. The sign-off power of the cluster is
81.64 mW for release 1.2 (run 033) and 81.63 mW for release 1.1 (run 027),
with each tile at the 7.11 mW of its own workload and the banks' share an
estimate.

The SRAM bank
=============

The kit gives fakeram7_64x256 a LEF, one Liberty view at a typical corner and
an empty Verilog stub, and no layout. Our GDS holds an empty cell of that
name at each bank's place, so the chip must merge a layout for it or put in a
bank of its own. A replacement must fit the LEF (33.25 x 46.80 um, signal and
supply pins on M4 along one edge, obstruction on M1 to M4) and behave as the
project's model (read data one cycle after the read, whole-word writes).

Every figure that rests on the bank is an estimate:

- Timing through the banks. The paths from the collectors into the banks and
  from the banks into the output stage, and the banks' clock pins, are timed
  on the typical view with 10% derates each way at SS and FF. The worst
  setup slack through a bank is +50.6 ps at SS (run 029), from the BIST's
  bist_active into bank 0's write data. The block's worst, +23.4 ps, is on
  in_valid.
- The banks' power, from their Liberty in the power runs (about 2.8 mW a
  bank) and at the specification's 5 mW a bank in the IR budget.
- DRC and LVS. Sign-off's drc and lvs of run 027 passed with the bank as an
  empty cell, taken as its LEF pins. The DRC deck ran on 205 of the die's
  1,025 windows, and 139,924 markers in 18 rule classes that stock blocks
  break too were not judged. The kit has no LVS deck, so the metal and vias
  were traced to the cells' pins and no device was extracted. The tiles were
  traced to their pins, and each tile is checked inside by its own sign-off.
- BIST has run against the project's model of the bank only.

The kit has no antenna rules, so no antenna check was made and no diodes were
inserted.

With a real bank, the chip must repeat the timing of the bank paths at SS and
FF, the power and IR figures, and DRC and LVS on the merged layout.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the final
files of both levels, and runs no stage of the flow. ``make handoff-check``
reads them back in fresh sessions: the netlist linked against the views, every
port against the LEF's and each Liberty file's pins, the LEF's obstructions
over the whole outline on M1 to M9, both SPEF files fully annotated, both SDC
files read without a warning, and the GDS's tile and bank cells. ``make
handoff-check-fault`` shows a damaged LEF (a pin removed, an obstruction
2 um short), SPEF and SDC each failing for its own reason. The views were
written again from run 027's final databases at commit ec0b457, which
widened the obstructions, and both targets passed. The Liberty views came
out byte for byte as in run 027's hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Content
     - File
   * - GDS
     - the routed cluster with the tiles' layout merged and an empty cell for
       each bank, and the routed tile
     - ``ldpc_cluster.gds``, ``ldpc_tile.gds``
   * - abstract
     - outline (408.186 x 244.62 um, CLASS BLOCK), the 395 signal pins, VDD
       and VSS as pins on their 40 M9 straps each, obstructions over the die
       on M1 to M9, as LEF
     - ``ldpc_cluster.lef``
   * - timing
     - Liberty of the functional mode at SS, TT and FF, with the clock tree
       paths of dec_clk and fab_clk. Arcs through the banks are estimates.
     - ``ldpc_cluster_slow.lib``, ``ldpc_cluster_typical.lib``,
       ``ldpc_cluster_fast.lib``
   * - netlists
     - Verilog of the top and of the tile, without fill and taps
     - ``ldpc_cluster.v``, ``ldpc_tile.v``
   * - parasitics
     - one SPEF of the top and one of the tile, extracted with the platform's
       rules, for every corner
     - ``ldpc_cluster.spef``, ``ldpc_tile.spef``
   * - constraints
     - one SDC for each mode, functional and shift, with the mode fixed and
       the clocks propagated
     - ``ldpc_cluster_func.sdc``, ``ldpc_cluster_shift.sdc``

One SPEF serves every corner, because the kit has one set of RC rules. A
reader that times with parasitics must read the SPEF after the SDC, or again
after it, since OpenSTA times a later ``set_load`` wrongly until the SPEF is
read again.

The Liberty views hold the functional mode with scan_en low. scan_en and the
unused ahb_htrans[0] have no arcs, and dec_rst_n has a setup arc only. The arcs
start from an ideal input and leave out the SDC's driving cell, port delays,
loads and derates, so the reader applies its own OCV. The bank's one typical
view serves every corner. ``write_timing_model`` builds each clock-to-output
arc from the latest arrival; in the FF view, which serves hold, each such
table is moved to the earliest arrival at its output
(``flow/common/hold_view.tcl``). The SS and TT views keep the latest.

The clock tree paths run from an ideal edge at the port, without derates, to
every register and macro clock pin, and at a tile's clock pin they add the
tile's own insertion delay from its view. ``write_timing_model`` alone stops
at the tile's pin, so ``flow/handoff/views.tcl`` measures the paths again in
the same session and writes them over the model's values.

.. list-table::
   :header-rows: 1

   * - Clock tree path (run 027)
     - SS
     - TT
     - FF
   * - dec_clk, rise
     - 435.5 to 545.4 ps
     - 325.9 to 407.4 ps
     - 259.7 to 330.6 ps
   * - dec_clk, fall
     - 462.0 to 588.2 ps
     - 343.2 to 430.3 ps
     - 269.0 to 345.2 ps
   * - fab_clk, rise
     - 134.3 to 167.7 ps
     - 100.0 to 126.4 ps
     - 80.8 to 103.2 ps
   * - fab_clk, fall
     - 146.8 to 196.6 ps
     - 105.0 to 137.9 ps
     - 82.2 to 106.8 ps

In each SDC file the port budgets count from a named register, the one
nearest the mean arrival of its clock at SS, TT and FF together. The script
reads the kit's clock gates so that they pass the clock with scan_en held at
1, so the shift mode's pick sees every register and names the functional
mode's:

.. list-table::
   :header-rows: 1

   * - Files
     - dec_clk, both modes
     - fab_clk, both modes
   * - release 1.1 (run 039)
     - ``g_bank[1].u_collector.g_quarter[1].quarter_data[59]$_DFF_P_/CLK``,
       within 0.6 ps of the mean
     - ``u_ahb_regs.seed[7]$_SDFF_PN0_/CLK``, within 0.2 ps
   * - release 1.2 (run 039)
     - ``g_bank[1].u_collector.g_quarter[1].quarter_data[43]$_DFF_P_/CLK``,
       within 0.7 ps of the mean
     - ``u_ahb_regs.seed[18]$_SDFF_PN0_/CLK``, within 0.1 ps

What the chip supplies
======================

- A bump of the right rail, with its pad and vias, at each of the 32 bump
  positions, in the checkerboard phase that the orientation needs.
- A layout and slow and fast timing views for fakeram7_64x256, or a bank of
  its own that fits the LEF, and the checks above repeated with it.
- dec_clk and fab_clk at the south pins, with the chip's facing registers
  clocked at the block's mean arrival.
- dec_rst_n and fab_rst_n for at least their minimum lengths, with both
  clocks running.
- The 19 scan chains, scan_en and the shift protocol above.
- Its own supply drop up to the bumps, within what the specification's 3%
  leaves.

Open items
==========

- Our flat timing across the hierarchy counts the port budgets from the
  registers that the constraints pick with the tiles as hardened blocks, as
  the hand-off SDC does, but on our own extraction. At SS its dec_clk register
  and sign-off's lie 0.5 ps apart (run 029). Flat hold at FF and sign-off
  agree (+8.2 ps).
- The shift SDCs handed over with releases 1.1 and 1.2 were written before
  that reading of the clock gates and count from ``tile_clock_enable[5]``
  (dec_clk, 6.7 ps from the mean of the top's few ungated registers) and
  ``u_status_crossing.dest_fresh`` (fab_clk). ``make handoff`` and ``make
  eco-handoff`` now write the registers above; the views handed over have
  not been replaced.
- None of the hand-off views has been read by a chip flow. The Liberty arcs
  have not been compared with flat timing of the netlists and their SPEF, and
  no Liberty file of the shift mode is written.
