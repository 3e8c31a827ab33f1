Run 019: the tiles lined up by range centre in the hold stage
=============================================================

``make cluster-final THREADS=6`` at c9b279c, on the routed cluster of run
016 (the ``6_route.odb`` that runs 017 and 018 started from), beside a clean
``make signoff`` (run 020) and the netlist simulations. The ECO took 61
minutes, the hold stage 56, finish and stream 4. Then, on its final layout,
``signoff run signoff/ldpc_cluster.toml -j 7 --record`` and ``make -k
own-sims``, ``make own-checks`` and ``make own-checks-fault`` at 3 threads,
with the scripts of 5deaf54 (the same flow scripts).

What changed
------------

The ECO and the hold stage both line the tiles up by the centre of their
register range on the centre of the top's (``flow/ldpc_cluster/tile_alignment.tcl``).
The ECO made the edits of runs 017 and 018 (one delay buffer in front of the
top's tree, 153 cells added, 9 resized or moved). The hold stage read on the
ECO's extracted parasitics:

::

    eco_hold_tile_delay: 13.8 ps short at SS
    eco_hold_tile_delay: 1 buffers of BUFx2_ASAP7_75t_L, -5.9 ps short at SS
    eco_hold: centre of the top's register range minus the tiles' 13.8 ps at SS before, -5.9 after, 1 buffers
    eco_hold: fast hold wns -11.6 ps before the repair
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.
    eco_hold: 40 cells added, 0 resized or moved, 80 nets on changed cells, 19715 nets routed again

The fine step was not tried, since the coarse step left the tiles 5.9 ps
past the centre. The route passes left 7,188, 849, 500, 15, 2, 2 and 0
markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 019
   * - sign-off setup WNS at SS
     - +19.2 ps
     - +21.0 ps
   * - sign-off hold WNS at FF
     - +9.7 ps
     - +9.0 ps
   * - top's registers at SS, flat (own check)
     - 451.4 to 547.5 ps (96.1)
     - 450.0 to 546.3 ps (96.3)
   * - skew across the cluster at SS, flat (own check)
     - 102.9 ps (444.6 to 547.5)
     - 96.3 ps (450.0 to 546.3)
   * - skew across the cluster at FF, flat (own check)
     - 65.1 ps
     - 63.6 ps
   * - tile registers at SS, flat
     - 444.6 to 512.7 ps
     - 465.6 to 533.3 ps
   * - flat hold WNS at FF, functional mode
     - +1.3 ps
     - +3.5 ps
   * - router markers
     - 0
     - 0

The tiles' registers now lie inside the top's range at both corners, so the
skew across the cluster is the top's own span.

Sign-off
--------

::

    SIGNOFF OPEN ldpc_cluster (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every group passed but goals, which holds the throughput goal
(``bench_values_per_cycle`` 56.89 against 63.9), pending by design. Power
81.96 mW, cell area 2,997.1 um2 (the top's own), 0 DRC and router
violations.

Our own checks
--------------

- Flat timing passes in both modes at SS and FF: setup +9.8 ps at SS, hold
  +28.2 ps at SS and +3.5 ps at FF in the functional mode, +52.2 and
  +11.8 ps in the shift mode.
- Skew: 55.0 ps at SS and 41.4 ps at FF inside each tile; across the
  cluster 96.3 ps at SS and 63.6 ps at FF. Both pass.
- SLVT 0%, every layout target, scan shift through all 19 chains, SRAM
  enables and BIST pass.
- Power ratios, now with the top's own activity from the replay in Icarus
  (netlist simulations document): standard cells draw 3.950 mW idle,
  22.938 mW at quarter load and 69.771 mW at full load, 5.7% and 32.9%. 413
  of 1,054,852 pins (0.04%) have no activity from the runs; all are outputs
  of the clock tree's dummy loads (``clkload*/Y``), which drive no net. The
  tiles draw 0.373, 17.519 and 60.060 mW of these, the top 3.58, 5.42 and
  9.71 mW. Each replay gave the recorded outputs at every dec_clk edge of
  its window (600, 768 and 1,152 edges).
- Static drop at 1.25 times the workload's power, now with the top at its
  simulated 9.71 mW in place of OpenSTA's default (26.6 mW): tile 2.52 mV
  plus top 9.18 mV, 1.67% of 0.7 V, on VDD, and 2.15 plus 9.47 mV, 1.66%,
  on VSS.
- The fault cases of the simulations (scan, SRAM, power, replay) failed as
  they should. The fault cases of the layout and timing checks: see below.

In the static drop above each tile drew 7.3 to 7.6 mW from the workload's
simulation, beside the top's 9.71 mW.
