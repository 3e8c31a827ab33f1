Run 024: make signoff from a clean checkout, with one rule for ECO routes
=========================================================================

``THREADS=8 make signoff`` in a fresh clone of the repository with
``build/`` linked to an empty folder under ``/var/cache``, alone on the
machine apart from a CI dry run and short probes. The tile's stages up to
its detailed route were built first by ``make tile-route`` in the same clone
at 2e43138 (32 minutes). The clone was then brought forward by ``git pull``
to 279ea45 (the ECO rule of run 023) before the tile's ECO began, and to
09a54a8 before any cluster stage began, and ``make signoff`` took it from
there. None of the commits pulled in changed a file that the tile's first
stages read, except ``flow/tile.mk``, on which the tile's synthesis ran
again and gave the same netlist, so no later stage ran again.

The first pass of ``make signoff`` built both levels to GDS and signed the
tile off, but the cluster's sign-off failed on slew (below). The hold stage
was given a slew repair on the routed wires (7be7cdb), the clone was pulled
to that commit, and ``make signoff`` was run again in it. Only the cluster's
synthesis (the same netlist), its hold stage and finish ran again. That
second pass put a second clock buffer in front of one register, and a flat
skew probe read 101.0 ps across the cluster at SS, so it was stopped during
its sign-off; the clock-sink step then took 60 ps at SS (091ff86), and the
third pass ran the hold stage, finish, both sign-off runs with ``--record``
and our own simulations and checks. Times at 8 threads: the tile 16 minutes
in ``make signoff`` after its 32-minute first stages, the cluster 2 h 7 min
in the first pass (39 minutes of route, 40 of ECO, 33 of hold stage), and
about 45 minutes for the hold stage and finish of each later pass.

ECO routes with the rule
------------------------

Both ECO stages routed only the nets of changed cells and the nets that
``flow/common/eco_pins.tcl`` found (run 023). No route stopped on a pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets found by the rule
     - Nets routed again
     - Markers after each pass
     - Time (run 020)
   * - tile ECO
     - 7
     - 695
     - 1,879, 222, 172, 4, 14, 3, 0
     - 15 min (18)
   * - cluster ECO
     - 47
     - 199 with wiring, besides the new cells' nets
     - 1,993, 1,051, 1,023, 20, 4, 4, 0
     - 40 min (56)
   * - cluster hold stage, first pass
     - 41
     - 101
     - 1,047, 657, 654, 20, 2, 2, 0
     - 33 min (49)
   * - cluster hold stage, third pass
     - 41
     - 111
     - 1,197, 674, 664, 21, 2, 2, 0
     - 45 min

The cluster's route stage itself took 39 minutes with 7,362, 800 and 454
markers after its first passes, and ended clean.

Cluster sign-off of the first pass
----------------------------------

::

    FAIL  electrical   11 of 13 items passed, 192 s
            fail slew/func/SS: 2 pins over; worst place3489/Y 0.3289 ns (at most 0.32), place2762/Y 0.3222 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 262 s
            fail slew/func/TT: 60.667 ps (at most 60), g_bank[0].u_result_row.bus_status[2]$_DFF_P_/CLK; 3 of 4146 pins over
    SIGNOFF FAIL ldpc_cluster (not signed off): 27 passed; failed: clocks, electrical

Setup was +13.3 ps at SS and hold +7.7 ps at FF. A probe on the databases
of the ECO and of the hold stage read the same slews on both (place3489/Y
328.9 ps and place2762/Y 322.2 ps at SS, each driving one pin on four or
three tiles across the spine, and 64.5 to 64.8 ps at SS on the three
result-row clock pins), so they were set by wires that the ECO's route made
or kept. The ECO's ``repair_design`` judges slew on estimated wires, and its
clock-sink step ran before its route. In run 022 every net was routed again
in both stages, and these nets happened to come out under the limits.

Fix: the hold stage, which reads the ECO's extracted parasitics, now swaps
every buffer whose output is within 30 ps of the 320 ps limit at SS for
BUFx6f of its flavour, reports any other driver over that and stops on one
over the limit, and gives the clock sinks over the ECO's 50 ps target at SS
one clock buffer a net, halfway to their centre
(``flow/ldpc_cluster/routed_slew.tcl``). In the second pass it swapped four
buffers (322.5, 293.5, 328.9 and 301.0 ps) and added two clock buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 024
   * - tile sign-off
     - PASS (run 020)
     - ``SIGNOFF PASS ldpc_tile: 27 passed``
   * - tile setup at SS, hold at FF
     - +9.8, +12.8 ps
     - +9.8, +12.9 ps
   * - cluster sign-off
     - OPEN (goals)
     - ``SIGNOFF PASS ldpc_cluster: 29 passed``
   * - cluster setup at SS, hold at FF
     - +22.6, +9.6 ps
     - +13.4, +7.7 ps
   * - cluster power (sign-off)
     - 81.96 mW
     - 81.96 mW
   * - hold stage edits
     - 1 tile delay, 1 gate delay, 55 hold buffers
     - 1 tile delay, 1 top delay, 4 buffers to BUFx6f, 1 clock sink buffer, 61 hold buffers
   * - flow's skew across the cluster at SS
     - 80.9 ps
     - 81.5 ps

Our own simulations (47 minutes) passed: scan shift through every chain,
SRAM enables and BIST, the replays, and the power ratios (standard cells
69.777, 22.901 and 3.891 mW, quarter load 32.8% and idle 5.6%, 418 of
1,055,152 pins without activity). Our own checks (24 minutes) failed on one
item:

::

    PASS  hold func slow: WNS 3.4 ps, TNS 0.0 ps
    FAIL  hold func fast: WNS -5.9 ps, TNS -10.4 ps
    PASS  hold shift fast: WNS 9.7 ps, TNS 0.0 ps
    PASS  cluster skew slow: 83.5 ps over 24916 registers (464.9 to 548.3 ps; top 466.8 to 548.3 ps), at most 100 ps wanted
    PASS  cluster skew typical: 61.4 ps over 24916 registers (346.4 to 407.8 ps; top 346.8 to 407.8 ps), at most 100 ps wanted
    PASS  cluster skew fast: 53.0 ps over 24916 registers (275.5 to 328.5 ps; top 275.5 to 328.5 ps), at most 100 ps wanted
    PASS  static drop VDD: tile 2.52 mV + top 9.33 mV = 11.85 mV, 1.69% of 0.7 V, under 3% wanted
    PASS  static drop VSS: tile 2.15 mV + top 9.90 mV = 12.05 mV, 1.72% of 0.7 V, under 3% wanted

The tile skew was 55.0, 46.3 and 41.4 ps at SS, TT and FF, SLVT 0%, and
every layout target passed. The five hold misses at FF run from a tile's
result register through its output buffer into the top's capture register
(the worst from u_tile0's res_data[36], -5.9 ps, then -2.1, -1.0, -0.8 and
-0.6 ps). Sign-off times the tiles by their views and read hold at FF as
+7.7 ps at worst. In this run the hold stage delayed the top's tree by one
more buffer (``eco_hold_again_top_delay``), which moved the capture clocks
later. The fix is a larger hold margin on paths out of the tiles in the hold
stage, and a rerun from that stage, which has not been run.

Not checked
-----------

The run was three passes of ``make signoff`` in one clone, each after a
fix to the hold stage; a single pass from an empty build with the final
scripts has not been run. The fault cases of our own checks (11 minutes)
each failed as they should. ``scripts/signoff.sh`` ended with ``signoff: 8
passed, 1 failed`` (own-checks).
