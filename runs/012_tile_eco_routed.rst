Run 012: the tile ECO routed to the end, and the tile's sign-off
================================================================

``make tile-final THREADS=7`` ran the ECO stage (``flow/ldpc_tile/eco.tcl``)
again on ``6_route.odb`` of run 003 and its extracted parasitics, with the
scripts of 54c6959 and the RTL of 1ab7996. Repair is deterministic on the
same database, so it made the edits of run 011: ``u_checks.syndrome[13]``
resized to SDFHx2, 14 buffers on the scan_en nets over the slew limit, 16
cells resized and one cloned for setup (the resizer's WNS at SS from -1.6 to
+10.7 ps), 314 hold buffers for 342 endpoints (its hold WNS at FF from +3.6
to +15.0 ps), 344 cells legalized one site clear of their neighbours, and
693 nets rerouted.

This time nothing else ran beside it for most of the stage, and the router
finished in 22.5 minutes at 7 threads, where run 011 had reached its fourth
pass after about 100 minutes at 5 threads beside the cluster's route:

::

    [INFO DRT-0199]   Number of violations = 1890.
    [INFO DRT-0199]   Number of violations = 224.
    [INFO DRT-0199]   Number of violations = 170.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The whole stage took 28 minutes. Its own report (``reports/final.txt``):

::

    stage final
    core 91.530 x 91.530 um, 8377.7 um2
    cells 35049 (fill 140053 apart), cell area 4468.5 um2, utilization 53.3%
    slow: setup wns 9.8 ps, tns 0.0 ps; hold wns 30.2 ps, tns 0.0 ps
    fast: setup wns 242.4 ps, tns 0.0 ps; hold wns 14.0 ps, tns 0.0 ps
    slow: clock insertion 244.5 to 297.0 ps, mean 275.6 ps, skew 52.5 ps at 2621 register pins
    fast: clock insertion 137.2 to 175.8 ps, mean 159.8 ps, skew 38.6 ps at 2621 register pins
    router DRC markers 0

``make tile-views`` then wrote the views, one session a corner. The abstract
LEF is byte for byte that of run 003. The slow view's clock pin now gives
217.3 to 277.5 ps of insertion (``min_clock_tree_path``,
``max_clock_tree_path``), against 238.0 to 299.7 ps in run 003's view.

Sign-off
--------

``signoff run signoff/ldpc_tile.toml -j 4 --record`` on these files gave
SIGNOFF FAIL with 24 checks passed, and slack and electrical failed only on
their pending rows, which no longer had a miss under them:

::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row
            ldpc_tile:electrical:slew/*: remove the row
    FAIL  slack        30 of 31 items passed
            fail pending/setup/func/SS: nothing fails under the pending row
            ldpc_tile:slack:setup/func/SS: remove the row
    figures: ... cell_area_um2=4433.9 wire_length_um=2.6401e+05 power_mw=7.1065
             setup_slack_ns=0.009848 hold_slack_ns=0.012755 timed_endpoints=10656

Both rows were removed from ``signoff/pending``, with the row
``own:tile_hold_margin``, since hold at FF is now 12.8 ps against the 4 to
6 ps that flat timing costs. The whole run was then repeated with
``--record`` (17 minutes), and gave the tile's first sign-off:

::

    SIGNOFF PASS ldpc_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its figures are those above, and ``runs/signoff.csv`` holds them. The tile's
own netlist simulations then passed on ``final.v`` (``make gls-scan-tile
gls-scan-fault``): both chains shift (1,311 and 1,310 flops), and both broken
copies fail on chain 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 010 (run 003 layout)
     - This run
   * - setup at SS (ps, sign-off)
     - -6.8 (3 endpoints)
     - +9.8
   * - hold at FF (ps, sign-off)
     - +1.2
     - +12.8
   * - scan_en pins over 0.32 ns
     - 9
     - 0
   * - power (mW, tile workload)
     - 7.09
     - 7.11
   * - cell area (um2, sign-off)
     - 4407.1
     - 4433.9
