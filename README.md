# Monchiquite-LDPC decoder cluster

This repository holds one LDPC decoder cluster for ASAP7 at 1.0 GHz: eight
hardened NGDBF decoder tiles (`ldpc_tile`) around a spine (`ldpc_cluster`)
that holds two 64x256 SRAM banks, the AHB-Lite registers, the memory BIST and
the tile clock gates. Each tile decodes one 256-bit frame of a quasi-cyclic
LDPC code (length 256, 48 checks, column weight 3, row weight 16) in at most
32 cycles. The cluster takes 64 channel values a cycle on a valid/ready input,
dispatches frames round-robin and releases the decisions in order on a 64-bit
output. Both levels are built from a clean checkout to GDS by `make signoff`
(runs 016 and 020; the cluster's hold stage has changed since, and run 022
ran it through make from run 016's routed database). The tile is signed off (SIGNOFF PASS, runs 012, 016 and
020); the cluster after its ECO and hold stages (run 022) has a whole
sign-off run with every check passed and one item open, the throughput goal,
and meets every target of our own checks: see Status.

![Routed tile](doc/images/tile_routed.png)

*The routed tile after its ECO, 91.5 um square, pins on its south edge (run
012). The routed cluster of run 022 is in `doc/images/cluster_routed.png`,
its placement in `doc/images/cluster_placed.png`.*

## Targets and results

Figures come from the runs named, on the commits that `runs/runs.rst` gives;
the README's own commit is the one that carries it. Timing is at SS (0.63 V,
100 C) and FF with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Sign-off
verdicts and their figures are in `runs/signoff.csv` and the run records.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| dec_clk, tile | 1.0 GHz | sign-off PASS: setup +9.8 ps at SS, hold +12.8 ps at FF | 012, 016, 020 |
| dec_clk, cluster | 1.0 GHz | sign-off OPEN (goals only): setup +22.6 ps at SS, hold +9.6 ps at FF | 022 |
| tile outline | square, 50% | 91.53 um square, 50.8% placed, 53.3% after the ECO | 002, 012 |
| cluster outline | rows of four tiles, channels at most 10 um | 408.2 x 244.6 um die, 9.99 um channels | 004 |
| tile cells | about 25,000 | 31,892 synthesized (28,959 logic) | 003 |
| top cells | about 12,000 | 13,107 synthesized (sign-off count) | 013 |
| throughput | at least 56.8 values a cycle (restated at RTL freeze for one buffer a tile) | 56.89 | bench |
| tile die area | at most 8,950 um2 | 8,777.8 um2 | 020 |
| cluster die area | at most 101,500 um2 | 99,850.5 um2 | 022 |
| skew in a tile | 80 ps | 55.0 ps at SS, 46.3 ps at TT, 41.4 ps at FF (own check, flat, in the routed cluster) | 022 |
| skew across the cluster | 100 ps | 80.9 ps at SS, 65.9 ps at TT, 59.6 ps at FF over the flat arrivals of all 24,916 registers (own check) | 022 |
| idle power | at most 15% of full load | 3.95 of 69.77 mW standard-cell power (5.7%), routed netlist and parasitics | 022 |
| quarter-load power | at most 40% of full load | 22.94 mW (32.9%) | 022 |
| SRAM enable duty, quarter load | at most 10% | 6.25% (RTL bench and the routed cluster's netlist) | 022 |
| SRAM enables in idle | none | none in 600 idle cycles (RTL bench and the routed cluster's netlist) | 022 |
| static IR drop | 3% per rail at 1.25 x peak, tile plus top | 1.67% on VDD, 1.66% on VSS (own check, with the simulated activity of tiles and top) | 022 |
| SLVT share | at most 25% | 0% (no SLVT cell is used) | 003, 009 |
| tile DRC and LVS | clean | clean (drc and lvs pass) | 012 |
| tile power, its own workload | - | 7.11 mW (sign-off power) | 012 |
| cluster power | - | 81.96 mW (sign-off power, each tile at its own 7.11 mW); 75.42 mW from the cluster's own workload on its netlist (own check) | 022 |
| cluster DRC and LVS | clean | clean (drc and lvs pass; the bank is a black box without layout) | 022 |

## Status

The tile is signed off. The cluster's sign-off is OPEN: every check passes
and the throughput goal stays open against a limit that misstates the
requirements. Every target of our own checks is met on the cluster of run
022. RTL is frozen at commit 1ab7996: later RTL changes need a reason from a
report, a review or a failing test.

Closed:

- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the
  sign-off command on each and then our own simulations and checks: run 016
  (2 h 45 min at 10 threads), and run 020 at 5deaf54 (5 h 1 min at 8
  threads beside other runs), which gave the same tile and the same cluster
  layout as run 019, tile PASS, cluster OPEN on the throughput goal alone,
  and every own check passed. Since run 020 the cluster's ECO and hold
  stages have changed (the early gate group of run 022); run 022 ran them
  through `make cluster-final` from the routed database of run 016, and
  the clean rebuild has not been repeated with them.
- Both levels are placed on their designed floorplans within the placement
  target (runs 002 and 004).
- All twelve cluster bench runs and the nine tile bench runs pass, with
  coverage (cluster 99.6% of lines and 99.1% of branches, tile 98.4% and
  97.9%) and mutants (cluster 29 of 30 and 19 of 20, tile 30 of 30 and
  20 of 20) in CI. The cluster's two survivors are explained in
  `doc/verification.rst`.
- The tile is signed off: `signoff run signoff/ldpc_tile.toml` gave SIGNOFF
  PASS on the routed tile after its ECO stage (run 012, recorded in
  `runs/signoff.csv`), with setup +9.8 ps at SS and hold +12.8 ps at FF, and
  the same figures again from clean checkouts (runs 016 and 020).
- The cluster closes timing after its ECO and hold stages (run 022): the ECO
  repairs the clock slew, the output slew and hold of run 013 and routes the
  whole block again from its guides; the hold stage lines the tiles' clock
  up with the top's registers on the ECO's extracted parasitics, delays the
  one top gate group that arrived ahead of every other register (the
  broadcast gate's clone, one delay buffer), lines the tiles up again,
  repairs hold once more and routes again. Its whole sign-off run gave
  `SIGNOFF OPEN ldpc_cluster (not signed off): 28 passed; open: goals`,
  recorded in `runs/signoff.csv`, with setup +22.6 ps at SS, hold +9.6 ps
  at FF, no router marker, and drc and lvs passing.
- Our own checks on run 022: flat timing across the hierarchy passes in both
  modes at SS and FF (hold +4.0 ps at FF); skew at SS, TT and FF (the check
  takes all three corners since run 021) 55.0, 46.3 and 41.4 ps inside each
  tile and 80.9, 65.9 and 59.6 ps across the cluster (96.3 ps at SS in run
  019, whose low end was the broadcast gate's clone alone); SLVT 0%; every
  layout target; scan shift through all 19 chains, SRAM enables and BIST;
  idle power 5.7% and quarter load 32.9% of full load; static drop at 1.25
  times the workload's power 1.67% on VDD and 1.66% on VSS (3% wanted).
- The power ratios are measured with the top's own activity: each power run
  is recorded at the cluster's ports in Verilator and replayed in Icarus on
  the same netlist, which must give the recorded outputs at every dec_clk
  edge (`doc/netlist_simulations.rst`, Power ratios). Verilator stops on
  every build that traces the top's own nets.

Open, with the reason (`signoff/pending` carries the sign-off items):

- The cluster's whole sign-off with the restated limits has not run yet.
- Weaknesses we know of: flat hold at FF has 4.0 ps (a scan input port's
  path into a tile); the skew across the cluster (19.1 ps to spare at SS)
  is the top's own span, whose high end is a few registers on the ungated
  tree (the reset synchronizer, the result rows' bus registers); the top's
  activity comes from a second simulator with the tile as its RTL, tied to
  the Verilator run at the ports only (`doc/netlist_simulations.rst`, Not
  covered).

## Checks of our own

These cover what the sign-off command does not measure. Each was seen to
fail once on a bad input through its fault target.

| Check | Command | Fault case |
| --- | --- | --- |
| code table (weights, girth, rank, LFSR polynomial) | `make code-check` | `make code-check-fault` (a zero block made nonzero) |
| four-state control outputs after reset | `make xcheck` | `make xcheck-fault` (in_ready's reset removed) |
| floorplan and scan targets of the placed tile | `make check-floorplan` | `make check-floorplan-fault` (pins moved north) |
| flow stage checks (unconstrained endpoint, unmatched constraint, illegal macro, open supply) | `make tile-place` | cases recorded in `doc/flow.rst` |
| flat timing across the hierarchy (sta, both netlists, SPEF by -path) | `make own-flat-timing` | `make own-flat-timing-fault` (a tile without SPEF) |
| skew in each tile and across the cluster, at SS, TT and FF | `make own-skew` | `make own-skew-fault` (a delay cell in a tile's clock tree; two corners missing) |
| SLVT share per level and for the cluster | `make own-slvt` | `make own-slvt-fault` (an all-SLVT tile) |
| layout targets of the routed levels | `make own-layout` | `make own-layout-fault` (a tile moved 20 um, a wire on M7) |
| static drop of tile and top at 1.25 x peak power | `make own-ir` | `make own-ir-fault` (ten times the power) |
| scan shift through every chain | `make gls-scan-tile gls-scan-cluster` | `make gls-scan-fault` (SE and SI cut in a copy) |
| SRAM enables and BIST on the netlist | `make gls-sram` | `make gls-sram-fault` (a bank enable tied high) |
| power ratios of idle and quarter load, with the share of pins annotated | `make gls-power` | `make gls-power-fault` (scaled idle activity, seven tiles cut from the quarter run) |
| replay of the power runs in Icarus for the top's activity | `make gls-activity` | `make gls-replay-fault` (a flipped output, a late window, a net missing from the dump) |

`make own-checks`, `make own-checks-fault` and `make own-sims` run these
groups. The netlist simulations use our own models of the kit's flops and
clock gates (`tests/gls/asap7_sequential.v`), because Verilator evaluates the
kit's sequential models as blocking assignments. The constraints set no
clock-path slew limit, so no clock-path slew check applies.

## Using it

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (for
synthesis), Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`build/` is created by the flow; make it a link to a folder on a large disk if
you like.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks (the test command) |
| `make code-check` | checks the committed code table |
| `make bench` | lock, design and bench checks of both levels |
| `make mutants`, `make coverage` | mutants and coverage of both levels' benches |
| `make xcheck` | four-state check of the control outputs after reset |
| `make tile-place`, `make cluster-place` | a level from RTL to placement |
| `make tile-final tile-views` | the tile to GDS, and its views for the cluster |
| `make cluster-final` | the cluster to GDS, through its ECO and hold stages |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each (recorded in `runs/signoff.csv`), then our own checks and simulations; each step's log is in `build/signoff_logs` |

Documents: `doc/spec.rst` (the specification), `doc/interface.rst` (ports,
registers and resets), `doc/design_review.rst`, `doc/flow.rst`,
`doc/verification.rst`, `doc/checks.rst` (our own layout and timing checks),
`doc/netlist_simulations.rst`. Runs are recorded in `runs/`, and the
sign-off figures in `runs/signoff.csv`.
