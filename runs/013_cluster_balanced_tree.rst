Run 013: the cluster with a rebalanced tree and cell padding, to GDS
====================================================================

``make -f flow/cluster.mk cluster-grt THREADS=8``, then ``cluster-final
THREADS=10``, rebuilt the top with the RTL of 1ab7996, the scripts of
6419663 and the views of the tile of run 012. Synthesis gave 13,117 cells,
as in run 009.

What changed against run 009, and why
-------------------------------------

The probe. Before this run, the global-routed database of run 009 was given
to the detailed router for its first two passes alone, with the marker
report written at the end (``-droute_end_iter 1 -output_drc``, 7 threads;
the report is not kept). It left 835 markers, 165 of them end-of-line
keep-outs on M2, 132 spacing on M3 and 81 cut spacing on V4. Counted in
20 um squares, they lay in the spine only: up to 84 in a square among the
cells between and beside the banks (x 240 to 380 um), about 10 a square in
the column of cells in the channel south of the spine, and the V4 ones
along the tiles' pin edges. None lay over a tile.

A skew reading of the same database (every top register's clock arrival at
SS with global-route parasitics, grouped by the net that clocks it) gave:

- a bulk from 530 to 580 ps, with 347 registers from 600 to 627 ps, all
  behind gates in bank 1's corner (its reorder status groups, its
  collector, the output stage's flags). Their gates hung on one delay
  buffer of the tree builder, ``delaybuf_15_dec_clk``, which drove 32 gates
  and 8 buffers (99 fF, 123 ps of slew, 53 ps of delay, and 78 ps through
  each gate at that slew). 32 of them had been moved there by our own
  evening of late gates;
- 21 registers from 519 to 523 ps on three leaf nets near the root.

So the run has three changes (``flow/ldpc_cluster/cts.tcl`` and
``settings.tcl``; the flow document, Clock tree, gives the steps):

1. A late gate that moves up its chain is fed through a new clock buffer,
   one for every eight such gates, grouped by place, with 25 ps counted for
   that buffer when the net is chosen.
2. A leaf net whose registers all lead the top's mean by more than 30 ps
   gets delay buffers ahead of them.
3. Every cell keeps one free site on each side in global placement and in
   every legalization (``cell_padding``), for the router's pin access among
   the dense cells.

A trial of 1 and 2 alone on run 009's placement (2 threads, scratch folder,
not kept) gave 71.0 ps of skew across the cluster at SS after the tree and
83.8 ps after global route, against 102.2 and 123.1 ps.

Results through global route
----------------------------

::

    stage cts
    slow: setup wns 18.3 ps, tns 0.0 ps; hold wns 30.9 ps, tns 0.0 ps
    fast: setup wns 187.1 ps, tns 0.0 ps; hold wns 7.3 ps, tns 0.0 ps
    slow: dec_clk skew across the cluster 68.8 ps (top 490.9 to 554.1,
          tiles 485.2 to 552.9), top alone 63.1 ps
    fast: dec_clk skew across the cluster 55.6 ps
    stage grt
    slow: setup wns 12.3 ps, tns 0.0 ps; hold wns 32.3 ps, tns 0.0 ps
    fast: setup wns 194.9 ps, tns 0.0 ps; hold wns 3.3 ps, tns 0.0 ps
    slow: dec_clk skew across the cluster 82.6 ps (top 513.5 to 577.3,
          tiles 494.7 to 563.4), top alone 63.8 ps
    fast: dec_clk skew across the cluster 59.5 ps

The gate evening added 20 delay buffers and moved 131 late gates behind 24
new clock buffers; no leaf net was early enough to be delayed on this
placement. Global route had no overflow (12.6% of the resources).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 009
     - This run
   * - setup WNS at SS after the tree, after global route (ps)
     - +5.2, -11.7
     - +18.3, +12.3
   * - hold WNS at FF after the tree, after global route (ps)
     - +6.8, +1.4
     - +7.3, +3.3
   * - skew across the cluster at SS after the tree, after global route (ps)
     - 102.2, 123.1
     - 68.8, 82.6
   * - top registers alone at SS after global route (ps)
     - 108.6
     - 63.8

Detailed route
--------------

At 10 threads, with the tile's sign-off run (4 cores) beside it for the
first passes, the router finished in 59.9 minutes with no marker, where run
009 had needed 69 minutes for three passes:

::

    [INFO DRT-0199]   Number of violations = 7368.   (15.2 min; run 009: 6,942 in 22.7)
    [INFO DRT-0199]   Number of violations = 736.    (22.2 min; run 009: 835 in 26.9)
    [INFO DRT-0199]   Number of violations = 393.    (run 009: 561)
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The padding is the one change that acts on the router, so the shorter run
is put down to it, though the first pass left a few more markers than in
run 009.

With parasitics extracted by the platform's rules (``reports/route.txt``,
and the same in ``reports/final.txt`` after fill):

::

    slow: setup wns 8.4 ps, tns 0.0 ps; hold wns 23.3 ps, tns 0.0 ps
    fast: setup wns 224.7 ps, tns 0.0 ps; hold wns -2.4 ps, tns -6.5 ps
    slow: dec_clk skew across the cluster 109.5 ps (top 432.8 to 510.9,
          tiles 469.4 to 542.3), top alone 78.1 ps, top mean minus tile
          mean -35.0 ps

The extracted top clock is about 80 ps faster than the global-route
estimate, and the tiles' about 25 ps, so the top came 35 ps ahead of the
tiles by their views. Four shift paths (QN to SI) missed hold at FF by up to
2.4 ps. Finish filled the rows (667,659 fill cells) and the stream merged
the tiles' GDS.

First whole sign-off of the cluster
-----------------------------------

``signoff run signoff/ldpc_cluster.toml -j 6 --record`` on these files,
with the tile's run-012 sign-off beside it:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst output4111/A 0.3775 ns
            (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002351 ns (at least 0),
            g_bank[0].u_result_row.g_column[1].capture_data[55]$_DFF_P_/QN
            to tile_clock_enable[2]$_SDFF_PP1_/SI; 4 of 10946 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 121.47 ps (at most 60),
            tile_clock_enable[7]$_SDFF_PP1_/CLK; 19 of 4146 pins over

(each with the same line for the shift mode), and goals stayed open on its
pending row (bench_values_per_cycle 56.89 against 63.9). lock, size,
structure, design, crossings, equiv, placement, parasitics, corners, grid,
lvs, power, exceptions, constrained, sdc, coverage, routing, bench, macros,
rtl, ir, gatesim, mutants, drc and levels passed, 25 checks in all:

::

    SIGNOFF FAIL ldpc_cluster (not signed off): 25 passed; failed: slack,
    clocks, electrical; open: goals
    figures: ... synth_cells=13107 die_area_um2=99850 cell_area_um2=2976.7
             wire_length_um=3.1534e+05 power_mw=81.688
             setup_slack_ns=0.008366 hold_slack_ns=-0.002351
             timed_endpoints=22125

The run took 52 minutes at 6 cores beside other jobs, 50 of them in drc.
Its figures are in ``runs/signoff.csv``. The power counts each tile at the
7.107 mW of its own run. The three failed checks are what the ECO stage
(next section) repairs.

Our own checks on these files (``make own-checks``, the IR check with the
activity of the placed netlist, since the final netlist's simulations had
not run): flat timing missed hold at FF in the functional mode by the same
2.4 ps on the same paths and passed the other seven items; the skew check
read 84.6 ps across the cluster at SS over the flat arrivals of all 24,916
registers (432.8 to 517.4 ps), within 100 ps, and 55.0 ps inside each tile;
the layout targets and SLVT share passed; the static drop summed to 2.63%
(VDD) and 2.62% (VSS). The flat tile registers arrive about 22 ps earlier
than the views' midpoint says, which is why the flow's figure of 109.5 ps is
larger than the flat one.

Own checks on the routed netlist's activity
-------------------------------------------

``make own-checks`` ran again on the routed tile of run 012 and this
cluster once the simulation of the cluster's routed netlist existed, with
the workload's activity from that simulation (991,432 pins annotated). The
top's own pins had no activity from it and took OpenSTA's default, so the
drop rests on simulated activity for the tiles alone. Flat timing again
missed hold at FF in the functional mode, and the skew, the SLVT share (0%
in each tile and the top), the layout targets (the routed wires included)
and the static drop passed. Figures beyond those above:

- Flat timing gave setup +8.4 ps at SS and +204.8 ps at FF, and the hold
  miss at FF (-2.4 ps, the four shift paths from QN to SI) had a TNS of
  -6.5 ps.
- Skew inside each tile was 41.4 ps at FF, and across the cluster 62.2 ps
  at FF. At SS the top's registers arrived at 432.8 to 510.9 ps and the
  tiles' up to 517.4 ps.
- The drop was taken at 1.25 times the workload's power, 120.4 mW with the
  tiles and SRAMs as blocks.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum (under 3% wanted)
   * - VDD
     - 2.52 mV
     - 15.90 mV
     - 2.63% of 0.7 V
   * - VSS
     - 2.15 mV
     - 16.20 mV
     - 2.62% of 0.7 V

The fault cases were not run again on these inputs.
