Run 016: make signoff from a clean checkout
===========================================

``make signoff THREADS=10`` ran on a fresh clone of e62ed56 with an empty
``build/``, on a new machine. It rebuilt both levels from RTL to GDS, the
cluster through its ECO stage for the first time, ran the sign-off command on
each level and then our own simulations and checks. It took 2 h 45 min.
Every step ran, and the step results were:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - tile: ``make tile-final tile-views``
     - passed
     - 2,327
   * - signoff-tile: ``signoff run signoff/ldpc_tile.toml``
     - SIGNOFF PASS
     - 300
   * - cluster: ``make cluster-final``
     - passed (ECO routed with no marker)
     - 4,913
   * - xcheck, xcheck-fault
     - passed
     - 15
   * - signoff-cluster: ``signoff run signoff/ldpc_cluster.toml``
     - SIGNOFF FAIL
     - 1,079
   * - own-sims
     - failed (activity dump did not build)
     - 1,228
   * - own-checks
     - failed (hold, skew across the cluster, drop check without activity)
     - 767
   * - own-checks-fault
     - failed (the drop fault case has no power to scale)
     - 427

The tile repeats run 012 exactly: setup +9.8 ps at SS, hold +12.8 ps at FF,
7.1065 mW, 31,892 synthesized cells. The cluster's route before the ECO
repeats run 013 (setup +8.4 ps at SS, hold -2.4 ps at FF, no marker).

The cluster's ECO
-----------------

The stage made the same edits as in runs 014 and 015, and this time the
whole block was routed again from its guides. The router's passes left
7,321, 767 and 485 markers, then 2 and 0. From ``reports/eco.txt``:

::

    slow: setup wns 17.2 ps, tns 0.0 ps; hold wns 23.8 ps, tns 0.0 ps
    fast: setup wns 220.3 ps, tns 0.0 ps; hold wns -20.5 ps, tns -114.4 ps
    slow: dec_clk skew across the cluster 121.5 ps (top 451.2 to 570.7, tiles 449.2 to 521.3), top alone 119.5 ps, top mean minus tile mean 3.7 ps

The clock slew and the output buffer's slew of run 013 are repaired. Hold
at FF got worse, and so did the skew. Both come from the 38 buffers that the
ECO puts in front of slow clock sinks. Each stood beside its sink, at the
far end of a long leaf wire, so the whole wire's delay came before it and
the buffer's own delay after. On the worst hold path the buffer alone took
59 ps at FF, and its sink's clock came 100 ps after that of the launching
flop:

::

    clkbuf_3_4_0_dec_clk_regs/Y (BUFx12_ASAP7_75t_L)     0.2966
    eco_sink_buffer_377333/Y (BUFx12_ASAP7_75t_L)        0.3557
    u_status_crossing.u_acknowledge_sync.stage1$_SDFF_PP0_/CLK  0.3558
    slack (VIOLATED)                                    -0.0205

The ECO repairs hold before its route, when the nets that these buffers
split have no parasitics, so it could not see this.

Sign-off of the cluster
-----------------------

::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ldpc_cluster:electrical:slew/*: remove the row
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.020512 ns ... 14 of 10946 endpoints miss, by 0.1144 ns in all
            fail hold/func/TT: -0.000374 ns ... 1 of 10946 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row ldpc_cluster:clocks:slew/*: remove the row
    OPEN  goals        0 of 1 items passed
    SIGNOFF FAIL ldpc_cluster (not signed off): 26 passed; failed: clocks, electrical; open: slack, goals

The clocks and electrical groups fail only because their pending rows are
now stale. The run was made without ``--record``, so ``runs/signoff.csv``
keeps the figures of run 013; ``scripts/signoff.sh`` now records both runs.

Our own checks and simulations
------------------------------

- Scan shift through every chain of both netlists, the SRAM enables, BIST,
  the four-state check and their fault cases pass.
- Flat timing misses hold at FF by 20.5 ps in the functional mode and
  0.3 ps in the shift mode, as the sign-off does.
- Skew across the cluster is 126.6 ps at SS (flat, 100 ps wanted) and
  80.8 ps at FF. Inside each tile it is 55.0 and 41.4 ps.
- The activity build with the cluster split into a core and a wrapper
  stopped in Verilator with the internal error of its V3Localize pass, so no
  power figure and no drop figure came out, and the drop check's fault case
  had nothing to scale.

Changes that followed
---------------------

- The ECO puts each sink buffer halfway along the wire from its driver.
- A new stage, ``cluster-eco-hold``, repairs hold on the parasitics
  extracted after the ECO's route and routes the block again.
- The stale pending rows are removed.
- No build that traces the top's own signals finished in Verilator (eight
  builds, listed in the netlist simulations document under Power ratios),
  so the activity build goes back to the plain netlist. The power check now
  counts the pins without activity from the run and fails above 1%.
