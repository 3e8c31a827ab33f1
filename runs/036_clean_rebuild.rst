Run 036: release 1.2 built again from a clean checkout on a new machine
======================================================================

Run 035's build was lost with its machine. On a new machine, with an empty
build folder, ``make THREADS=8 eco`` at d8d1876 built the tile, the released
cluster and ECO 1 from the committed files, at 8 threads like runs 027 and
032. It stopped once, at the ECO's first step: the rule of the edit list
wrote into ``build/eco1/ldpc_cluster``, which nothing had made, since in run
032 that folder was left from the earlier tries. The rule now makes it
(56d2a30), and ``make eco`` went on from there; nothing before it was
built again.

Times: the tile to its final database 49 minutes, the released cluster to
its final database about 2 h 30 min, the ECO's stages about 50 minutes.

Reproduction
------------

.. list-table:: Figures of this run against runs 027 and 032
   :header-rows: 1

   * - Figure
     - Runs 027 and 032
     - This run
   * - tile: sign-off setup / hold, power
     - +9.8 / +12.9 ps, 7.11 mW
     - +9.8 / +12.9 ps, 7.1065 mW; record 16 of 16 figures within 2%
   * - released cluster: global route setup SS / hold FF
     - -36.6 / -0.5 ps
     - -36.6 / -0.5 ps
   * - released cluster: ECO stage setup SS / hold FF
     - +11.8 / -4.9 ps
     - +11.8 / -4.9 ps
   * - released cluster: final setup SS / hold FF
     - +12.5 / +10.0 ps
     - +12.5 / +10.0 ps
   * - released cluster: tile clock pins at SS
     - 247.1 to 252.6 ps
     - 247.1 to 252.6 ps
   * - ECO 1: cells added (synthesis, by hand), changed nets
     - 348 (264, 84), 484
     - 348 (264, 84), 484
   * - ECO 1: edit stage setup SS / hold FF
     - +26.3 / +5.0 ps
     - +26.3 / +5.0 ps

The tile's sign-off (``signoff run signoff/ldpc_tile.toml --release``, its
own output folder) ran before the tile's GDS was streamed, so drc and lvs
stopped on the missing file; both passed in a second run of those two
checks on the streamed GDS (``--only drc,lvs``). Every other check passed,
with the record's 16 figures within 2% of run 027's.

Checks on the rebuilt files
---------------------------

Beside one another, each with its own output folder: ``make THREADS=6 -k
eco-sims`` with the power runs first (``ECO1_SIMS`` given on the command
line in a new order), ``make THREADS=4 eco-checks`` and then ``make
THREADS=4 eco-checks-fault`` (the new target that runs ``own-checks-fault``
on the ECO's files), ``make eco-clock-typical``, and ``signoff run
signoff/ldpc_cluster_eco1.toml --release -j 3``.

- Power ratios: PASS with figures equal to run 035's to the microwatt:
  3.633, 22.628 and 69.480 mW of standard cells (5.2% and 32.6%), 418 of
  1,056,156 pins unannotated.
- Our drop check, run again by hand (``make own-ir own-ir-fault`` with the
  ECO's database, netlist and SPEF) once the workload activity was there,
  since ``eco-checks`` had reached it first and stopped on the missing file
  as in run 033: 11.29 mV (1.61%) on VDD and 11.11 mV (1.59%) on VSS, PASS;
  its fault case (ten times the power) failed on both rails, as it should.
- Flat timing at SS / FF: func setup +9.8 / +186.8 ps, hold +31.4 / +7.4
  ps; shift setup +417.3 / +461.7 ps, hold +58.2 / +11.6 ps, as in run
  033. Skew across the cluster 89.4 / 72.2 / 66.5 ps at SS / TT / FF, in a
  tile 53.3 / 44.5 / 39.4 ps; SLVT 0%; layout targets pass (19 chains,
  4,242 scan flops at the top).
- Fault cases of flat timing, the register picks, skew, SLVT and layout
  targets on the ECO's files: each failed for its reason, as the targets
  require.
- Clock arrivals at TT: equal to run 035's on both databases.
- Scan shift through the tile's two chains and the cluster's 19 (chains 16,
  17 and 18 at 2,005, 2,005 and 232 flops), the cell models, the SRAM
  enables (none in 600 idle cycles, 6.25% at quarter load, 22.22% at full
  load, BIST 31,584 enabled cycles on each bank) and the tile clock edges
  in idle: pass.
- Handshake copies (reset runs with seeds 4 and 5, the configuration run):
  none within 1 ns of a change, on both crossings.
- Fault cases of the simulations: gls-scan-fault (both broken copies fail
  on chain 0), gls-power-fault (the halved workload as idle at 51.3%, and
  the quarter run with seven tiles cut, rejected) and gls-replay-fault (the
  flipped output at its edge alone, the late window, the missing net) and
  gls-sram-fault (the idle run fails on bank 0 alone): pass. Every target
  of ``eco-sims`` passed.

The sign-off run (``--release -j 3``, about 58 minutes beside the other
jobs) ended with SIGNOFF FAIL: 29 passed, among them drc (205 windows),
lvs, frozen, equiv, goals, mutants, ir, gatesim and bench, and two failed::

    FAIL  levels       fail ldpc_tile: .../so_tile_r036_drc/report.json says PARTIAL
    FAIL  record       fail power_mw: 24.786, recorded as 81.638 (within 1.63)

Both come, by our reading of the report and the arithmetic below, from how
this run signed off the tile, not from the cluster: the
tile's last sign-off report was the second, partial run of drc and lvs
alone, so the levels check found it PARTIAL, and the cluster's power took
the tiles from it at nothing (24.786 = 81.638 - 8 x 7.1065 mW). A full
tile sign-off with its GDS in place, then the cluster's again, was not run
before the session's landing; it is open. Every other figure of the record
(23 of 24) lies within 2% of run 033's: setup +23.4 ps, hold +7.4 ps,
22,509 timed endpoints, 13,426 synthesized cells.

Run 034's sign-off on run 032's files stands for release 1.2. Not run:
``make eco-handoff`` and ``make eco-handoff-check`` on the rebuilt files.

The first sign-off try started before the tile's typical view existed and
stopped on it in every check that reads the TT corner; ``make eco`` does
not build that view, and ``make eco-signoff`` now does (f8fa85a).
