Run 035: power ratios and drop of the ECO'd cluster with its own activity
========================================================================

On run 032's files (the ECO'd cluster) in the same build, with the scripts
that d8d1876 commits (``flow/eco1/trace.vlt``, ``flow/eco1/write_fault.sh``,
``flow/eco1/clock_typical.tcl`` and their targets in ``flow/eco1.mk``),
before they were committed. The build was lost with its machine before the
scripts landed; run 036 builds it again from a clean checkout.

The activity build
------------------

Run 033's activity build of the patched bench against the ECO'd netlist
stopped in Verilator 5.046 with an internal error (V3Localize, "AstVarRef
not under function"). Its cause is in our files, not in the patched bench:
the activity build's configuration ``tests/gls/activity.vlt`` keeps the
bench out of the trace by the pattern ``tb/*``, and the patched bench lies
under ``build/eco1/src/tb``, which that pattern does not match. Traced, the
bench sets off the same internal error as the release bench did before that
pattern was written. ``flow/eco1/trace.vlt`` (``tracing_off -file
"*/src/tb/*"``) now goes into every netlist build of the ECO'd cluster;
with it the activity build passed in about 10 minutes at 8 threads. Run
033's record blamed the change in the patched bench; that was wrong.

Power ratios
------------

``make gls-power`` with the ECO's overrides (``ECO1_OVERRIDES`` in
``flow/eco1.mk``): PASS, with 418 of 1,056,156 pins unannotated. Standard-cell
power at TT, from the patched bench's workload, quarter-load and idle runs on
the ECO's netlist and SPEF:

.. list-table:: Release 1.1 (run 027) and ECO 1 (this run), mW
   :header-rows: 1

   * - Load
     - Standard cells
     - Tiles
     - Top
     - Banks (estimate)
     - Total
   * - full
     - 69.44 / 69.48
     - 60.06 / 60.06
     - 9.38 / 9.42
     - 5.65 / 5.65
     - 75.09 / 75.12
   * - quarter
     - 22.61 / 22.63 (32.6% / 32.6%)
     - 17.52 / 17.52
     - 5.09 / 5.11
     - 5.64 / 5.64
     - 28.25 / 28.27
   * - idle
     - 3.62 / 3.63 (5.2% / 5.2%)
     - 0.37 / 0.37
     - 3.25 / 3.26
     - 5.64 / 5.64
     - 9.26 / 9.27

The new counter and crossing flops add 0.04 mW to the top at full load and
0.01 mW in idle. ``make gls-power-fault`` and ``make gls-replay-fault`` with
the same overrides passed: the check rejected the workload's activity
halved as idle (51.3% of full load) and the quarter run with seven tiles
cut from its activity (88.27% of pins unannotated).

Static drop
-----------

Our drop check with the patched bench's workload activity on the ECO's
netlist and SPEF: top 9.421 mW, the cluster 99.351 mW at 1.25 times, drop
2.52 + 8.77 = 11.29 mV (1.61%) on VDD and 2.15 + 8.96 = 11.11 mV (1.59%) on
VSS, PASS. Run 033 gave the same percentages with release 1.1's activity
as a stand-in.

Clock arrivals at TT
--------------------

``make eco-clock-typical`` (the cluster's clock report in a session of the
typical corner alone, the constraints read after the SPEF):

.. list-table:: Clock arrivals at TT, ps
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - dec_clk, top's registers, mean
     - 354.3
     - 355.4 (4,010 registers)
   * - tile clock pins
     - 187.4 to 193.6
     - 194.5 to 200.6 (mean 197.3)
   * - bank clock pins
     - 342.5 to 343.9
     - 343.3 to 344.7
   * - fab_clk registers
     - 116.7 to 139.4, mean 127.8
     - 118.0 to 141.5, mean 131.5 (232 registers)

On the released files the report gives run 027's TT rows exactly. The tile
clock pins are later by 8.3 ps at SS, 7.1 ps at TT and 6.3 ps at FF. Cause,
read from the ECO's SPEF and routed database: the new net eco1_h295, from a
new AO21 (eco1_g295 at 207.2, 54.8 um) to the output buffer of one
ahb_hrdata bit, runs on the M5 track beside tile_clock_root_net
(tile_clock_root to tile_clock_centre) for about 30 um. That clock net's
capacitance grows from 13.0 to 16.4 fF, 3.36 fF of it coupling to
eco1_h295, and its wire delay at SS from 13.67 to 18.18 ps; its routing is
the same as release 1.1's. The ECO's routing has no rule that keeps new
nets off the clock trunk's neighbour tracks. Timing and skew pass with the
later edge, and the hand-off views hold it; no run was made to move the net.

Write fault of the patched bench
--------------------------------

``flow/eco1/write_fault.sh`` on the patched copy: a write to 0x2C stores its
data and reads return it. The patched bench's registers run (seed 1) failed
with 36 checks failed, first "registers: after writes to read-only
registers ...: register 02c reads ffffffff, expected 00000000", and at both
reads after writes to 0x2C; the script passed (about 7 minutes at 4
threads). It is part of ``make eco-bench-fault``.

Cut off
-------

``make eco-sims`` and ``make eco-checks`` followed by ``make -k
own-checks-fault`` with the ECO's overrides were started again on the final
scripts, and the machine stopped before they ended. Up to then: the cell
models, scan shift of tile and cluster (chains 16, 17, 18 at 2,005, 2,005
and 232), the scan fault case, and the SRAM enables (none in idle, 6.25% at
quarter load, 22.22% at full load, BIST 31,584 cycles) had passed in
eco-sims, and flat timing (func setup +9.8 / +186.8 ps, hold +31.4 / +7.4 ps;
shift setup +417.3 / +461.7 ps, hold +58.2 / +11.6 ps at SS / FF) and the
layout targets in eco-checks. The rest of both is in run 036.
