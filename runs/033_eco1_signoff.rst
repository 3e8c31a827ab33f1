Run 033: sign-off, checks and simulations of the ECO'd cluster
===============================================================

On run 032's files at b25f6a7, in the same build: ``signoff run
signoff/ldpc_cluster_eco1.toml --record -j 6`` (about 25 minutes, DRC most
of it), beside ``make eco-checks THREADS=3`` and ``make eco-sims
THREADS=4``. The mutant and coverage checks had also run alone once on the
patched copy before the layout (same results).

::

    PASS  frozen       5 of 5 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldpc_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check compared the ECO's final database with the released one:
ports, pins, pin order, outline and placement unchanged, with figures
cells_added 389, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 809, all within the configuration's targets (600, 0, 0 and
1,500). Equivalence was proved against the patched copy's synthesis with
scan_en at 0, and the gate-level runs of the patched bench passed on both
netlists (24 of 24). The mutant run caught 29 of 30 and 19 of 20 in control
logic, with release 1.1's two survivors, which gls-clocks and gls-handshake
catch.

.. list-table:: Sign-off, release 1.1 (run 029's report) and ECO 1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - setup slack at SS
     - +23.4 ps
     - +23.4 ps
   * - hold slack at FF
     - +8.2 ps
     - +7.4 ps
   * - clock skew at the port registers (func, SS, dec_clk / fab_clk)
     - 23.6 / 13.2 ps
     - 24.4 / 12.7 ps
   * - clock slew at TT, worst clock pin
     - 55.4 ps
     - 54.7 ps
   * - power (tiles at 7.11 mW each, banks at 5 mW: estimate)
     - 81.63 mW
     - 81.64 mW
   * - static drop VDD / VSS, top's share
     - 1.10% / 1.18%
     - 1.10% / 1.18%
   * - timed endpoints
     - 22,125
     - 22,509
   * - wire length
     - 315,828 um
     - 320,468 um

Hold at FF lost 0.8 ps. Hold in the flow's own report went from +10.0 to
+7.4 ps at FF, partly because the ECO stages read the constraints after the
parasitics and so count the port budgets from sign-off's register, and
partly because the new registers on shared leaf nets made those leaves
later (eight endpoints between 7.4 and 10 ps, run 032).

.. list-table:: Our checks and simulations, release 1.1 (runs 029 and 030) and ECO 1
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO 1
   * - flat timing, func: setup SS / FF, hold SS / FF
     - +9.8 / +181.4, +31.8 / +8.2 ps
     - +9.8 / +186.8, +31.4 / +7.4 ps
   * - flat timing, shift: setup SS / FF, hold SS / FF
     - +416.5 / +461.3, +58.7 / +11.9 ps
     - +417.3 / +461.7, +58.2 / +11.6 ps
   * - skew across the cluster SS / TT / FF
     - 89.4 / 69.2 / 62.2 ps (24,914 registers)
     - 89.4 / 72.2 / 66.5 ps (24,978 registers)
   * - skew in each tile SS / TT / FF
     - 53.3 / 44.5 / 39.4 ps
     - 53.3 / 44.5 / 39.4 ps
   * - SLVT share
     - 0%
     - 0% (top: 0 of 19,184 cells)
   * - layout targets
     - pass
     - pass (19 chains, 4,242 scan flops at the top level, pins on their sides)
   * - scan shift, chains 16, 17, 18
     - 1,973, 1,973, 200 flops
     - 2,005, 2,005, 232 flops, all 19 chains shifted
   * - SRAM enables: idle, quarter duty, BIST
     - none, 6.25%, pass
     - none, 6.25%, pass
   * - tile clock edges in idle
     - none
     - none
   * - handshake copies within 1 ns of a change
     - none
     - none (reset runs seeds 4 and 5, config run)
   * - power ratios idle / quarter
     - 5.2% / 32.6%
     - not measured (Verilator internal fault, below)
   * - static drop at 1.25 x peak, VDD / VSS
     - 1.61% / 1.59%
     - 1.61% / 1.59%, with release 1.1's workload activity as a stand-in

The skew across the cluster grew by 3 ps at TT and 4.3 ps at FF, where the
tiles' registers now come latest; the flow's report has the tile clock pins
8 ps later at SS than release 1.1, whose cause was not established.

Not run on the ECO'd cluster: the mutant halves of gls-clocks-fault and
gls-handshake-fault, which copy the RTL by its frozen paths and compare the
copy with ``rtl/`` (their netlist half, the tied gate enable, failed on
u_tile5 alone as it should), and the fault cases of the layout and timing
checks, which test the checks and not the design. Our drop check's first try in ``make eco-checks`` stopped on the missing
activity file, and the activity was never written: Verilator stopped when
it built the patched bench against the netlist with SAIF tracing::

    %Error: Internal Error: build/eco1/src/tb/ldpc_cluster_tb.sv:2:8: ../V3Localize.cpp:210: AstVarRef not under function

With ``-fno-localize`` it stopped on another internal fault. The release's
bench builds there, so the change in the patched bench sets it off; the
cause inside Verilator was not looked for. The power ratios were therefore
not measured on the ECO'd cluster, and the drop check ran with release
1.1's workload activity (run 030's SAIF) on the ECO's netlist and SPEF, with
1,774 pins left unannotated: top 9.41 mW, drop 1.61% on VDD and 1.59% on
VSS at 1.25 times that power. The same bench's netlist runs without tracing
(SRAM enables, tile clocks) passed.

Correction (run 035): the cause above is wrong. The patched bench was
traced because the activity build's pattern ``tb/*`` does not match
``build/eco1/src/tb``; kept out of the trace by ``flow/eco1/trace.vlt``,
it builds, and run 035 measured the power ratios and the drop with the
ECO'd cluster's own activity.
