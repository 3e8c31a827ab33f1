Run 017: the cluster's ECO with sink buffers halfway, and a hold stage
======================================================================

``make cluster-final THREADS=6`` ran on the routed cluster of run 016 (the
same ``6_route.odb``, copied with its stamps), with the scripts of 9bc3d2b.
It redid the ECO stage and ran the new hold stage and finish, at 6 threads
beside other jobs (ECO 66 minutes, hold stage 60, finish 8).

What changed, and why
---------------------

In run 016 the ECO's 38 clock sink buffers stood beside their sinks, after
the whole of a long leaf wire, and those sinks came up to 60 ps after the
rest of the top. Each buffer now stands halfway along the wire from the
sink's driver. The ECO still repairs hold before its route, on nets that
have no parasitics where its buffers split them, so a second stage
(``flow/ldpc_cluster/eco_hold.tcl``) repairs hold again on the parasitics
extracted after the ECO's route and routes the block once more.

The hold stage was first tried on the ECO result of run 016 itself, outside
the flow (5 threads). It found 44 endpoints under the 10 ps margin, added 60
hold buffers, and its route ended with no marker. Its report gave setup
+23.2 ps at SS and hold +8.6 ps at FF, with the skew across the cluster
unchanged, since it touches no clock net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow report)
     - Run 016, ECO
     - Run 017, ECO
     - Run 017, hold stage
   * - setup WNS at SS
     - +17.2 ps
     - +15.1 ps
     - +19.2 ps
   * - hold WNS at FF
     - -20.5 ps (TNS -114.4)
     - -11.6 ps (TNS -39.4)
     - +9.7 ps
   * - top dec_clk registers at SS
     - 451.2 to 570.7 ps
     - 451.5 to 548.1 ps
     - 451.4 to 547.5 ps
   * - skew across the cluster at SS
     - 121.5 ps
     - 99.0 ps
     - 97.6 ps
   * - router markers
     - 0
     - 0
     - 0

The skew here is the flow's estimate, which takes each tile's registers at
the midpoint of its view's insertion range. Our own flat check reads every
register through the tile's SPEF (below).

The ECO made the same edits as in run 016 (153 cells added, 9 resized or
moved), and its route passes left 7,231, 761, 393, 7, 2, 2, 5 and 0
markers. The hold stage found 31 endpoints under its margin at FF (worst
-11.6 ps) and added 35 hold buffers:

::

    eco_hold: fast hold wns -11.6 ps before the repair
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 35 hold buffers.
    eco_hold: 35 cells added, 0 resized or moved, 70 nets on changed cells, 19680 nets routed again

Its route passes left 7,084, 784, 389, 8 and 0 markers. The top's latest
registers now arrive 23 ps earlier than with the buffers beside their
sinks, and the top alone spans 96.1 ps at SS. The tiles' earliest
registers arrive a few ps before the top's earliest, so the flat skew
across the cluster lies just around 100 ps (below).

Sign-off
--------

``signoff run signoff/ldpc_cluster.toml -j 7 --record`` on the final
layout, with the stale hold row removed from ``signoff/pending``:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  goals        0 of 1 items passed
            fail bench_values_per_cycle: 56.89 (at least 63.9) [open: ...]
    SIGNOFF OPEN ldpc_cluster (not signed off): 28 passed; open: goals

A first start of the same run, before the hold row was removed, showed the
slack group failing only on that stale row. It was stopped after 22
minutes, and our own checks, started in the same process group, were
stopped with it by mistake and started again.

Our own checks
--------------

- Flat timing passes in both modes at SS and FF: hold +7.5 ps at SS and
  +1.3 ps at FF in the functional mode, +12.4 ps at FF in the shift mode.
- Skew across the cluster is 102.9 ps at SS (444.6 to 547.5 ps; the top
  451.4 to 547.5 ps) and 65.1 ps at FF. The SS figure misses 100 ps by
  2.9 ps and stands in ``signoff/pending``.
- SLVT share, layout targets, scan shift through all chains, SRAM enables
  and BIST pass.
- Power ratios fail on their annotation: 63,410 of 1,054,842 pins (6.01%),
  the top's own, have no activity from the simulations. With those at
  OpenSTA's default, standard-cell power is 26.60 mW idle, 43.87 mW at
  quarter load and 86.68 mW at full load (30.7% and 50.6%). The eight
  tiles alone draw 0.37, 17.52 and 60.06 mW.

Not run: the tile's sign-off (its layout is that of run 016), and a second
clean ``make signoff`` with these scripts.

The own checks ran as ``make own-flat-timing own-skew``, ``make own-slvt
own-layout`` and ``make own-ir`` on the routed tile of run 016 and this
cluster, with the workload's activity from the simulation of this cluster's
netlist. Flat timing also gave setup +9.8 ps at SS and hold +52.2 ps at SS
in the shift mode, and the skew inside each tile was 55.0 ps at SS and
41.4 ps at FF. The static drop at 1.25 times the workload's power passed,
with simulated activity for the tiles alone (each tile 7.3 to 7.6 mW from
the dump) and the top at 26.6 mW, OpenSTA's default activity:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum (under 3% wanted)
   * - VDD
     - 2.52 mV
     - 16.00 mV
     - 2.65% of 0.7 V
   * - VSS
     - 2.15 mV
     - 16.20 mV
     - 2.62% of 0.7 V
