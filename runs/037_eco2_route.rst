Run 037: ECO 2's find and route stages on run 036's ECO 1 files
===============================================================

``flow/eco2`` was written and run by hand, stage by stage, on the final
files of run 036 (ECO 1 built again at d8d1876 to f8fa85a, the same
figures as run 032), in ``build/eco2``. Each try ran the route stage at 7
threads while the clean build of run 038 ran beside it at 8. None of these
tries gave a final ECO 2 database that passed the stage's own checks; the
last one was still running when the session landed.

Find stage
----------

The wire digests of release 1.1's and ECO 1's final databases differ on 822
nets (389 new, 433 changed). ECO 1's own list of 484 changed nets lies
within them. Of the 822, 229 are clock tree nets and 593 signal nets. In
ECO 1's extraction, 100 of those signal nets couple to a clock tree net
above the 0.1 fF threshold; the largest pairs:

.. list-table::
   :header-rows: 1

   * - Net
     - Clock tree net
     - Coupling (fF)
   * - eco1_h295
     - tile_clock_root_net
     - 3.364
   * - eco1_lead30
     - clknet_1_0__leaf_fab_clk
     - 1.736
   * - net4123
     - tile_clock_root_net
     - 0.760
   * - eco1_lead0
     - clknet_0_g_bank[1].u_result_row.arbiter_clk
     - 0.688
   * - net3752
     - clknet_0_fab_clk
     - 0.569

The full list is ``build/eco2/ldpc_cluster/reports/find.txt`` of a run of
``make eco2-find`` (``eco1_coupling.txt`` beside it has every pair). The
route stage adds 40 nets whose pins are at risk (ECO routing), 135 nets in
all. Total coupling on the trunk's first net: 0.675 fF in release 1.1,
5.288 fF in ECO 1.

Route tries
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Try
     - Change
     - Outcome
   * - 1
     - blockages on five tracks each side of every clock wire on M4 to M7,
       over the whole die, before the global route (16,916)
     - 3,671 markers after the first pass, 3,400 at 30% of the second;
       stopped
   * - 2
     - blockages only within 1 um of the routed nets' guides, made after the
       global route; cut back from every line end's neighbour tracks
     - 3,151 markers after the first pass; stopped
   * - 3
     - wire patches read from the DEF and cut around
     - 3,135 markers; a run stopped after two passes wrote its markers:
       1,456 of 1,898 between a blockage and a clock tree net, 349 between
       a supply and a clock tree net. The blockages were cut back from the
       clock wires by the rule's spacing less 1 nm, one short of what the
       router asks, and the router moved clock nets to clear them.
   * - 5
     - the full spacing; clock patches at their rule's spacing
     - 1,755 markers after the first pass (ECO 1: 1,864), 0 after the
       fourth, about 70 minutes; the stage stopped: 192 clock tree nets
       (103 on M4 and above) and 37 other nets had changed their routing
   * - 6, 7
     - every net not routed made a special net with special wires
     - DRT-0218 on guides; with guides removed, 519 markers after the first
       pass and 0 after the fourth in about 15 minutes, but DRT-0300 on
       writing access points, before the routes were written
   * - 8
     - every net not routed kept with FIXED wires for the route
       (22fb437)
     - stopped before the route on a variable that the change had removed
   * - 9
     - the same, fixed (84f4830)
     - 1329 markers after the first pass (try 7 with special wires: 519), 953 at half of the second; still running at landing, no result

Try 5's routed database was extracted by hand (``flow/eco2/extract.tcl``)
to see where the coupling had gone. The trunk's first net carried 2.665 fF
of coupling (release 1.1: 0.675): ``eco1_q38``, not routed by the stage but
moved by the router's repair, 1.272 fF; ``net4123`` 0.448 fF and
``eco1_n109`` 0.144 fF, routed with the blockages but still above the
threshold. Its final stage report gave the tile clock pins 249.5 to 255.3 ps
at SS (mean 252.2; release 1.1 249.6, ECO 1 257.9) and 154.8 to 161.1 ps at
FF (mean 157.7; release 1.1 155.6, ECO 1 161.9), setup +22.6 ps at SS and
hold +8.1 ps at FF. These figures are from a database with changed clock
nets and are not ECO 2's.

Not run
-------

ECO 2's extract and stream stages through make, its sign-off, the coupling
check and its fault case on ECO 2's files, the clock report at TT, our own
checks and simulations and the hand-off views of ECO 2's cluster.
