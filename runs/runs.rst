Runs
====

Each row is one run of a level's flow. Slacks are at SS (WC libraries) with
5% OCV and 30 ps setup, 8 ps hold uncertainty, in ps. A dash is a stage that
the run did not reach.

The RTL is frozen at commit 1ab7996, the last RTL change (the input skid's
gate enables, run 009). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - uncommitted
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4517
     - 001_tile_first_synthesis.rst
   * - 002
     - 25c8551
     - tile
     - detailed placement
     - -7.0
     - -7.6
     - \-
     - 0 (global route)
     - \-
     - 4257
     - 002_tile_first_placement.rst
   * - 003
     - a130fd0
     - tile
     - GDS and whole sign-off
     - -6.8
     - -10.2
     - +1.2 (FF)
     - 0
     - 0
     - 4407
     - 003_tile_first_route_and_signoff.rst
   * - 004
     - 0499e60
     - cluster
     - detailed placement
     - +80.8
     - 0
     - \-
     - 0 (trial global route)
     - \-
     - 75995 (with macros)
     - 004_cluster_first_placement.rst
   * - 005
     - 5b4e4fd
     - tile
     - ECO, stopped in detailed route (DRT-1231)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 005_tile_eco_attempt.rst
   * - 006
     - d032677
     - tile
     - ECO, stopped in detailed route (DRT-1231)
     - \-
     - \-
     - \-
     - \-
     - 14,306 after pass 1
     - \-
     - 006_tile_eco_neighbours.rst
   * - 007
     - d032677 RTL, 5f0906f scripts
     - cluster
     - clock tree, global route
     - -212.7 (global route)
     - -343.2
     - -0.3 (FF, global route)
     - 0
     - \-
     - 76,349 with macros
     - 007_cluster_clock_tree.rst
   * - 008
     - d032677 RTL, 5f0906f scripts
     - cluster
     - detailed route stopped in pass 2; partial sign-off on the global route
     - \-
     - \-
     - \-
     - 0
     - 7,433 after pass 1
     - \-
     - 008_cluster_first_route.rst
   * - 009
     - 1ab7996
     - cluster
     - detailed route, stopped in pass 4 (561 markers after pass 3)
     - -11.7 (global route)
     - -11.7
     - +1.4 (FF, global route)
     - 0
     - 561 after pass 3
     - 76,581 with macros
     - 009_cluster_route.rst
   * - 010
     - 1ab7996
     - tile
     - whole sign-off of the run 003 layout, recorded
     - -6.8
     - -10.2
     - +1.2 (FF)
     - 0
     - 0
     - 4407
     - 010_tile_whole_signoff.rst
   * - 011
     - 54c6959
     - tile
     - ECO as the final stage, ended in detailed route pass 4 (170 markers after pass 3)
     - \-
     - \-
     - \-
     - \-
     - 170 after pass 3
     - \-
     - 011_tile_eco_final_stage.rst
   * - 012
     - 54c6959 scripts, 1ab7996 RTL
     - tile
     - ECO as the final stage, routed, views and whole sign-off
     - +9.8
     - 0
     - +12.8 (FF)
     - \-
     - 0
     - 4433.9
     - 012_tile_eco_routed.rst
   * - 013
     - 6419663 scripts, 1ab7996 RTL
     - cluster
     - detailed route, finish, GDS and whole sign-off (before the ECO)
     - +8.4
     - 0
     - -2.4 (FF, 4 endpoints)
     - 0
     - 0
     - 76,492 with macros
     - 013_cluster_balanced_tree.rst
   * - 014
     - d9f269b
     - cluster
     - ECO stage, stopped in detailed route pass 3 (DRT-1231)
     - \-
     - \-
     - \-
     - \-
     - 951 after pass 2
     - \-
     - 014_cluster_eco_attempt.rst
   * - 015
     - b7650d8
     - cluster
     - ECO stage again, stopped in detailed route pass 3 (DRT-1231 on another pin)
     - \-
     - \-
     - \-
     - \-
     - 953 after pass 2
     - \-
     - 014_cluster_eco_attempt.rst
   * - 016
     - e62ed56
     - both
     - make signoff from a clean checkout: both levels to GDS, the cluster through its ECO, sign-off of both
     - +17.2
     - 0
     - -20.5 (FF, 14 endpoints)
     - 0
     - 0
     - \-
     - 016_clean_make_signoff.rst
   * - 017
     - 6709b3e
     - cluster
     - ECO with sink buffers halfway, hold stage, finish, GDS and whole sign-off (OPEN on the throughput goal alone)
     - +19.2
     - 0
     - +9.7
     - 0
     - 0
     - 76,512 with macros
     - 017_cluster_eco_hold.rst
   * - 018
     - c4a6083
     - cluster
     - ECO with the tiles lined up by range centre, stopped in its first route pass (same edit as run 017)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 018_cluster_eco_centre.rst
   * - 019
     - c9b279c
     - cluster
     - ECO, hold stage with the tiles lined up again, finish, GDS and whole sign-off (OPEN on the throughput goal alone); skew across the cluster 96.3 ps
     - +21.0
     - 0
     - +9.0
     - 0
     - 0
     - 76,512 with macros
     - 019_cluster_tile_alignment.rst
   * - 020
     - 5deaf54
     - both
     - make signoff from a clean checkout with the tile alignment and the replay: both levels to GDS, tile PASS, cluster OPEN on the throughput goal alone, every own check passed; the same layouts as runs 016 (tile) and 019 (cluster)
     - +21.0
     - 0
     - +9.0
     - 0
     - 0
     - 76,512 with macros
     - 020_clean_make_signoff.rst
   * - 021
     - 4ccdd2d
     - cluster
     - own skew check at SS, TT and FF on the layouts of runs 016 and 019: TT 46.3 ps in each tile and 74.4 ps across the cluster; the low end of the SS skew is one gate group
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 021_skew_three_corners.rst
   * - 022
     - 35abb3e
     - cluster
     - ECO and hold stage with the early gate group delayed, finish, GDS and whole sign-off (OPEN on the throughput goal alone); skew across the cluster 80.9 ps at SS
     - +22.6
     - 0
     - +9.6
     - 0
     - 0
     - 76,513 with macros
     - 022_cluster_early_gate.rst
   * - 023
     - 2e43138 scripts, probe
     - tile
     - probe of the ECO stage without the named flop: stopped in the third route pass on the SI pin of runs 005 and 006 (DRT-1231); cause found in the router's window set-up, and the rule of flow/common/eco_pins.tcl
     - \-
     - \-
     - \-
     - \-
     - 1,854 and 218 after passes 1 and 2
     - \-
     - 023_eco_pin_access.rst
   * - 024
     - 091ff86
     - both
     - make signoff from a clean checkout with the ECO rule, in three passes (cluster sign-off failed on slew, then flat skew 101.0 ps; each fixed in the hold stage): both levels to GDS, tile and cluster SIGNOFF PASS; own simulations passed; own checks failed on flat hold at FF (-5.9 ps, tile outputs into the top)
     - +13.4
     - 0
     - +7.7
     - 0
     - 0
     - 76,524 with macros
     - 024_clean_make_signoff.rst
   * - 025
     - 091ff86 (run 024's files)
     - both
     - sign-off with --release on run 024's files: SIGNOFF PASS at both levels
     - +13.4
     - 0
     - +7.7
     - \-
     - \-
     - \-
     - 025_release_1_0.rst
   * - 026
     - 834972b, fb41d9f (run 024's files)
     - both
     - probes of the flat hold miss: the fast view's clock-to-output was the latest arrival (4.8 to 8.5 ps late), and the flat check left every net across a tile's edge unjoined; with the edges joined flat hold at FF on run 024's files reads +7.7 ps; clock tree stage probe without unloaded buffers
     - \-
     - \-
     - +7.7 (flat, FF)
     - \-
     - \-
     - \-
     - 026_flat_hold_cause.rst
   * - 027
     - 834972b, brought forward to 32aaaeb before the tile's views
     - both
     - one pass of make signoff from a clean checkout: both levels to GDS, tile and cluster SIGNOFF PASS; own simulations passed; own checks passed but flat setup at SS (-4.8 ps on in_valid into u_input_stage.count[1], against the mean of all registers); flat hold at FF +8.2 ps
     - +23.4
     - 0
     - +8.2
     - 0
     - 0
     - 76,505 with macros
     - 027_clean_make_signoff.rst
   * - 028
     - run 027's files
     - both
     - sign-off with --release on run 027's files: SIGNOFF PASS at both levels
     - +23.4
     - 0
     - +8.2
     - \-
     - \-
     - \-
     - 028_release_1_0.rst
   * - 029
     - fad64e8, brought forward to 95c464c before the own checks
     - both
     - make signoff again on run 027's build (no layout stage redone): flat timing counts the port budgets from the registers picked with the tiles as hardened blocks; every step passed, flat setup at SS +9.8 ps (inside the tiles), flat hold at FF +8.2 ps; probe of the flow's reference registers (cluster 10.7 ps after the mean with wires at SS)
     - +23.4
     - 0
     - +8.2
     - \-
     - \-
     - \-
     - 029_flat_reference_registers.rst
   * - 030
     - da9d123, brought forward to 1c4667b before the own simulations
     - both
     - make signoff again on run 027's build with the tile clock, handshake and cell model checks in the own simulations; 8 of 9 steps passed, the fault cases failed on a file left by run 029 in a new case's folder and passed after 88c9e8a
     - +23.4
     - 0
     - +8.2
     - \-
     - \-
     - \-
     - 030_make_signoff_final_checks.rst
   * - 031
     - run 027's files, at 1c4667b
     - both
     - sign-off with --release on run 027's files: SIGNOFF PASS at both levels
     - +23.4
     - 0
     - +8.2
     - \-
     - \-
     - \-
     - 031_release_1_1.rst
   * - 032
     - 98922c0 to b25f6a7, on run 027's build
     - cluster (ECO 1)
     - ``make eco``: edit, route, hold, finish; three routes stopped or failed before the fourth (record)
     - +24.5
     - 0
     - +7.4
     - \-
     - 0
     - 76,564.2
     - 032_eco1_layout.rst
   * - 033
     - b25f6a7, run 032's files
     - cluster (ECO 1)
     - sign-off of ``ldpc_cluster_eco1``: SIGNOFF PASS; own checks and simulations on the ECO'd cluster
     - +23.4
     - 0
     - +7.4
     - \-
     - 0
     - \-
     - 033_eco1_signoff.rst
   * - 034
     - 864a5d5, files of runs 027 and 032
     - both (release 1.2)
     - sign-off with --release: SIGNOFF PASS for ``ldpc_tile`` and ``ldpc_cluster_eco1``
     - +23.4
     - 0
     - +7.4
     - \-
     - \-
     - \-
     - 034_release_1_2.rst
   * - 035
     - d8d1876 (before it was committed), run 032's files
     - cluster (ECO 1)
     - power ratios (5.2% / 32.6%) and drop (1.61% / 1.59%) with the ECO'd cluster's own activity; clock arrivals at TT; write fault of the patched bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 035_eco1_power.rst
   * - 036
     - d8d1876 to f8fa85a, clean build on a new machine
     - both (release 1.2)
     - ``make eco`` from an empty build: tile, released cluster and ECO 1 reproduce runs 027 and 032; own checks and simulations pass; cluster sign-off FAIL on levels and record (the tile's last report was a partial run)
     - +24.5
     - 0
     - +7.4
     - \-
     - 0
     - \-
     - 036_clean_rebuild.rst
   * - 037
     - d030be4 to 84f4830, by hand on run 036's files
     - cluster (ECO 2)
     - find stage: 100 nets above 0.1 fF to the clock tree; route tries: blockages one nm short of the clock rule's spacing (1,456 markers with clock nets), the router moving 192 clock tree nets and 37 other nets; the ninth try (FIXED wires) running at landing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 037_eco2_route.rst
   * - 038
     - b2baee6, then d030be4 and 90589cc, clean clone
     - both (with both ECOs)
     - ``make signoff``: tile built and signed off with ``--release``; released cluster and ECO 1 built; cut off at landing during the cluster sign-offs and ECO 2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 038_make_signoff_eco2.rst
   * - 039
     - 31b3ea9 (build), d9c89b2 to 15a4d40 (sessions), clean clone
     - both (releases 1.1 and 1.2)
     - ``make eco`` from an empty build (figures of runs 027, 032 and 036); flat sessions again with every register timed: all six items pass in both modes on both releases, shift hold +31.8 / +8.2 ps (1.1) and +31.4 / +7.4 ps (1.2) at SS / FF; hand-off SDCs' shift picks
     - +24.5
     - 0
     - +7.4
     - \-
     - 0
     - \-
     - 039_flat_shift_timing.rst
