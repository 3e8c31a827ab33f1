# Monchiquite-LDPC decoder cluster

This repository holds one LDPC decoder cluster for ASAP7 at 1.0 GHz: eight
hardened NGDBF decoder tiles (`ldpc_tile`) around a spine (`ldpc_cluster`)
that holds two 64x256 SRAM banks, the AHB-Lite registers, the memory BIST and
the tile clock gates. Each tile decodes one 256-bit frame of a quasi-cyclic
LDPC code (length 256, 48 checks, column weight 3, row weight 16) in at most
32 cycles. The cluster takes 64 channel values a cycle on a valid/ready input,
dispatches frames round-robin and releases the decisions in order on a 64-bit
output. Chip integration takes the cluster as a hard block (`doc/integration.rst`).

![Routed cluster](doc/images/cluster_routed.png)

*The routed cluster of release 1.2 (ECO 1, run 032), 408.2 x 244.6 um: M2
to M6 and the pins, drawn from its GDS by `flow/common/route_picture.py`.
The tiles stand in two rows around the spine, with the banks at its east
end.*

## Targets and results

Release 1.2 is release 1.1's tile with the cluster after ECO 1, which adds
the ITERATION_COUNT register (below). Each cluster figure comes from the
ECO'd cluster (runs 032 and 033, made by the scripts of b25f6a7, and run
035, the power ratios and the drop check on the same files; run 036 built
them again from a clean checkout with the same figures), each
tile figure from run 027, one pass of
`make signoff` from a clean checkout, whose tile both releases use; the
last column names the run and the release. Timing is at SS (0.63 V, 100 C)
and FF with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Figures marked
*estimate* rest on the SRAM bank, which has no layout and only a typical
timing view in the kit.

| Target | Specification | Measured | Run (release) |
| --- | --- | --- | --- |
| dec_clk, tile | 1.0 GHz | SIGNOFF PASS: setup +9.8 ps at SS, hold +12.9 ps at FF | 027 (1.1, 1.2) |
| dec_clk, cluster | 1.0 GHz | SIGNOFF PASS: setup +23.4 ps at SS, hold +7.4 ps at FF (paths through the banks: estimate) | 033 (1.2) |
| tile outline | square, 50% of the placed cell area, at most 8,950 um2 | 93.69 um square die (8,777.8 um2), 91.53 um core, 53.3% after the ECO | 027 (1.1, 1.2) |
| cluster outline | two rows of four tiles, channels at most 10 um, at most 101,500 um2 | 408.2 x 244.6 um die (99,850.5 um2), 9.99 um channels, unchanged by ECO 1 | 033 (1.2) |
| tile cells | about 25,000 | 31,892 synthesized | 027 (1.1, 1.2) |
| top cells | about 12,000 | 13,426 synthesized from the patched sources; ECO 1 added 389 cells to the released 25,010 of the layout | 033 (1.2) |
| throughput | at least 56.8 values a cycle | 56.89 | 033 (1.2, bench) |
| skew in a tile | 80 ps | 53.3 ps at SS, 44.5 ps at TT, 39.4 ps at FF (own check, flat, in the routed cluster) | 033 (1.2) |
| skew across the cluster | 100 ps | 89.4 ps at SS, 72.2 ps at TT, 66.5 ps at FF over the flat arrivals of all 24,978 registers (own check) | 033 (1.2) |
| idle power | at most 15% of full load | 3.63 of 69.48 mW standard-cell power (5.2%) on the ECO'd cluster; release 1.1: 3.62 of 69.44 mW (5.2%, run 027) | 035 (1.2) |
| quarter-load power | at most 40% of full load | 22.63 mW (32.6%) on the ECO'd cluster; release 1.1: 22.61 mW (32.6%, run 027) | 035 (1.2) |
| SRAM enable duty, quarter load | at most 10% | 6.25% (patched RTL bench and the ECO'd cluster's netlist) | 033 (1.2) |
| SRAM enables in idle | none | none in 600 idle cycles (patched RTL bench and the ECO'd cluster's netlist) | 033 (1.2) |
| static IR drop | 3% per rail at 1.25 x peak, tile plus top | 1.61% on VDD, 1.59% on VSS (own check on the ECO'd cluster with its own workload activity; banks at 5 mW each: estimate); release 1.1 the same | 035 (1.2) |
| SLVT share | at most 25% | 0% (no SLVT cell is used) | 033 (1.2) |
| tile DRC and LVS | clean | drc and lvs pass | 027 (1.1, 1.2) |
| cluster DRC and LVS | clean | drc and lvs pass, with the bank as an empty cell (estimate) | 033 (1.2) |
| tile power, its own workload | - | 7.11 mW (sign-off power) | 027 (1.1, 1.2) |
| cluster power | - | 81.64 mW (sign-off power, each tile at its own 7.11 mW, banks at 5 mW each: estimate) | 033 (1.2) |
| ECO 1: cells added, removed, moved | targets of its configuration: at most 600, 0, 0 | 389, 0, 0; no released cell resized | 033 (1.2) |
| ECO 1: nets routed again | target: at most 1,500 | 809 | 033 (1.2) |

## Status

Both levels are built from a clean checkout in one pass of `make signoff`
(run 027), and both are signed off: `signoff run` gives SIGNOFF PASS for
`ldpc_tile` and for `ldpc_cluster`, with `--release` as well (runs 028 and
031), and `signoff/pending` is empty. ECO 1 then added the ITERATION_COUNT
register to the released cluster as a functional ECO (`make eco`, run 032):
`signoff run signoff/ldpc_cluster_eco1.toml` gives SIGNOFF PASS (run 033),
with `--release` as well (run 034), and our own checks and netlist
simulations pass on the ECO'd cluster, the power ratios and the drop check
with its own activity included (run 035). The frozen sources still build release 1.1
with `make signoff`. RTL is frozen at
commit 1ab7996; the ECO's RTL change lives in `eco/iteration_count.patch`.

Closed:

- Sign-off of both levels from one clean build (run 027). The ECO stages of
  both levels route only the nets they change and the nets of pins that the
  router could not reach from their old wiring (`doc/flow.rst`, ECO
  routing; run 023 found the cause in the router). The hold stage repairs
  slew on the routed wires.
- Flat timing across the hierarchy passes at SS and FF in both modes, and
  every session times every register: each fails on a register without a
  timed data pin or an endpoint without a constraint, and the sessions read
  the kit's clock gates so that they pass the clock with scan_en held at 1
  (run 039, on the files of releases 1.1 and 1.2; `doc/checks.rst`, Flat
  timing). The port budgets count from the registers that the constraints
  pick with the tiles as hardened blocks, as sign-off and the hand-off SDC
  do. On release 1.2's files the functional mode gives setup +9.8 ps at SS,
  on the tile's own worst path, and hold +7.4 ps at FF, sign-off's figure;
  the shift mode gives setup +417.3 and +461.7 ps and hold +31.4 and +7.4
  ps at SS and FF.
- Hold between the tiles and the top: the tile's fast view gives each
  output's earliest clock-to-output, where `write_timing_model` wrote the
  latest (4.8 to 8.5 ps later), and our flat timing check joins the
  parasitics of the nets across each tile's edge (run 026).
- The clock tree stage removes the buffers that its gate moves leave without
  a load (32 on this placement; run 024 had 34 such buffers).
- Function: all twelve cluster bench runs and the nine tile bench runs pass,
  with coverage (cluster 99.6% of lines and 99.1% of branches, tile 98.4%
  and 97.9%) and mutants (cluster 29 of 30 and 19 of 20, tile 30 of 30 and
  20 of 20) in CI. The cluster's two survivors, which no port shows, are
  each caught by a check of our own: the tile clocks in idle
  (`make gls-clocks`) and the handshake check on the RTL
  (`make gls-handshake`, also in CI), each with that mutant as its fault
  case (`doc/verification.rst`).
- Hand-off: `make handoff` writes the views that integration takes, and
  `make handoff-check` reads them back (`doc/integration.rst`); both pass
  on run 027's files. The abstract now obstructs M1 to M9 over the whole
  die, where the tool stopped 1.057 um short of the north edge.

- ECO 1 (ITERATION_COUNT at 0x2C) on the released cluster: 389 cells added
  in the spine, no released cell moved, removed or resized, ports, pins,
  pin order and outline kept (sign-off's frozen check), 809 nets routed
  again, the new registers on the leaf nets of the frame count, hold and
  copy registers of the same bit, and the 96 new flops on chains 16, 17 and
  18 (2,005, 2,005 and 232 flops, traced in the scan shift simulation).
  The ECO stages read the constraints after the parasitics.

Open, and known weaknesses:

- ECO 1: eight endpoints hold 7.4 to 10 ps of slack at FF, below the flow's
  10 ps margin, on released nets that the ECO leaves alone; hold is met
  there and sign-off reads +7.4 ps at FF against release 1.1's +8.2 ps. The
  tile clock pins arrive 8.3 ps later at SS than in release 1.1 (255.4 to
  260.8 ps against 247.1 to 252.6 ps in the flow's report). The cause: a new
  read-data net (eco1_h295, one bit of ahb_hrdata) runs on the M5 track
  beside the tile clock trunk's first net for about 30 um and adds 3.4 fF
  of coupling to its 13.0 fF; the ECO's routing left no rule that keeps new
  nets off the clock trunk's neighbour tracks. The wrap of ITERATION_COUNT is covered by our own wrap bench
  only, since the sign-off bench cannot reach 2^32 in its time and may not
  reach inside the design. The integration notes' clock table keeps run
  027's TT rows for the top's mean and the pins.

- The SRAM bank (fakeram7_64x256) has no layout and only a typical timing
  view in the kit. The GDS holds an empty cell for it, so the cluster's DRC
  and LVS, its timing through the banks and the banks' power are estimates
  (`doc/integration.rst`, The SRAM bank).
- Each stage reads the SDC before its parasitics, so the port budgets'
  reference register is picked without wires. On run 027's routed
  databases the cluster's registers sat 10.7 ps (dec_clk) and 7.3 ps
  (fab_clk) after the mean with wires at SS, the tile's 0.6 ps (2.1 ps at
  FF; run 029 probe), and with the global route's estimates about 70 ps. The flow
  repairs the cluster's ports against them; sign-off passes on its own pick.
  Reading the SDC after the parasitics needs a new build of both levels
  (`doc/flow.rst`, Open items).
- The flat session's reference registers come from our extraction and can
  differ from sign-off's, 0.5 ps apart at SS in the flat arrivals (run 029).
- The clone of run 027 was brought forward twice during the tile's detailed
  route, to commits that changed only checks, documents and the fast view's
  script before it first ran (`runs/027_clean_make_signoff.rst`).
- The tile's skew is 53.3 ps at SS against our aim of about 40 ps.
- The fast views give the earliest clock-to-output for setup at FF too,
  up to 8.5 ps optimistic there, where setup has over 150 ps of slack.
- The top's power activity comes from a replay in Icarus with the tile as
  its RTL, tied to the Verilator run at the ports only. The netlist
  simulations use our own models of the kit's flops and clock gates, which
  are compared with the kit's cell by cell in zero delay, not in a netlist.
- The two cluster mutants that survive the bench are caught by our own
  checks only, not by the sign-off command's mutant run, whose bench may
  not reach inside the design.
- The tree builder's dummy loads stand in the netlist, as in every block it
  builds.
- `write_timing_model` leaves a tile's own insertion delay out of the
  clock tree paths, so `make handoff` measures them in the same session and
  writes them over the tool's values. No chip flow has read the hand-off
  views.
- The hand-off SDCs of releases 1.1 and 1.2 as handed over count the shift
  mode's port budgets from registers picked among the top's few ungated
  registers (dec_clk from `tile_clock_enable[5]`, 6.7 ps from their mean;
  with the gates as shipped, 68 of 25,116 registers are timed, run 039),
  because the kit's clock gates passed no rising edge in OpenSTA with
  scan_en at 1. `make handoff` now writes the functional mode's registers
  into the shift SDC too (run 039); the views handed over have not been
  written again.

## ECO 2 and release 1.3 (in progress)

ECO 2 is to repair, in metal alone, the load that ECO 1 put on the released
clock tree: the new read-data net eco1_h295 runs beside the tile clock
trunk's first net and couples 3.36 fF to it, so the tile clock pins arrive
8.3 ps later at SS than in release 1.1 (run 035). `make eco2`
(`flow/eco2.mk`, `doc/flow.rst`, ECO 2) finds the nets that ECO 1 routed
again and that couple to a clock tree net above 0.1 fF in ECO 1's
extraction (100 nets, run 037), routes them again with the clock tree's
neighbour tracks closed by blockages and every other net kept as it is, and
extracts and streams the result. `make eco2-coupling` checks that no ECO net
couples above the threshold; its fault case (`make eco2-coupling-fault`)
runs it on ECO 1's extraction. `signoff/ldpc_cluster_eco2.toml` is ECO 2's
sign-off configuration, and `make signoff` now builds the tile, release
1.1, ECO 1 and ECO 2 and signs off every configuration with `--release`.

Nothing of ECO 2 is signed off yet, and release 1.3 does not exist:

- Run 037 found the nets and tried the route nine times on run 036's
  files. The blockages first stood 1 nm too close to the clock wires, and
  then the router moved 192 clock tree nets and 37 other nets that it was
  not asked to route; the stage now keeps every other net's wires FIXED
  for the route. The ninth try was running when the session landed.
- Run 038, `make signoff` from a clean clone, built and signed off the
  tile (`--release`, SIGNOFF PASS), built the released cluster and ECO 1,
  and was cut off during the cluster sign-offs and ECO 2. Its build folder
  is kept, and a later run can go on from it.
- Not run on ECO 2's files: its sign-off, the coupling check, the clock
  report at TT, our own checks and simulations, the hand-off views.

## Release 1.0

Release 1.0 is commit 49572ac. Its design, constraints and flow
files are those of 154fe5e, and it records run 027 (one pass of `make
signoff` from a clean checkout) and run 028, which signs it off: `signoff
run signoff/ldpc_tile.toml --release` and `signoff run
signoff/ldpc_cluster.toml --release` each give SIGNOFF PASS on run 027's
files. The deliverables of the requirements hold there: the tile's GDS and
the cluster's GDS with the tiles merged (`make handoff`, read back by `make
handoff-check`), the power ratios measured on the routed cluster with
activity from the idle, quarter-load and full-load runs (5.2% and 32.6%,
`make gls-power`), and the BIST and SRAM-enable simulations passing on the
final netlist (`make gls-sram`). At release 1.0 our flat timing check still
failed setup at SS by 4.8 ps on one port path (closed since, above).

## Release 1.1

Release 1.1 is commit 765c825. The design and the layout are
those of release 1.0 (run 027's files). It adds the flat check's reference
registers, the cell model, tile clock and handshake checks, and the
hand-off abstract obstructed over the whole die. Run 030 ran `make signoff`
on it (the fault cases of our checks passing after 88c9e8a), and run 031
signs it off with `--release` at both levels.

## Release 1.2

Release 1.2 is commit 6c953f3; the ECO's layout came from the
scripts of b25f6a7 (runs 032 to 034). It is release 1.1's tile with the
cluster after ECO 1, which adds ITERATION_COUNT (0x2C, read-only): the sum
of out_status[3:0] over the frames released on out_*, counted with
FRAME_COUNT and carried into fab_clk in the same handshake copy. Its specification, the RTL, the reference model
and the bench change only in `eco/iteration_count.patch`, which `make eco`
applies to a copy in `build/eco1/src`. The ECO stages (`flow/eco1/`) start
from the final database that `make signoff` builds, add the patched
synthesis's new registers with their logic (264 cells) and the read path
written by hand (84 cells), lock every released cell, take filler out and
put it back, stitch scan, repair only the new nets, route the changed nets
incrementally and stream the GDS (`doc/flow.rst`, ECO 1 on the released
cluster). The commit, the runs and the ECO's figures:

- Run 032 (`make eco` on run 027's build): 389 cells added, 0 router
  markers, 33 minutes of detailed route.
- Run 033: `signoff run signoff/ldpc_cluster_eco1.toml` gives SIGNOFF PASS
  (30 passed), setup +23.4 ps at SS, hold +7.4 ps at FF, 81.64 mW, static
  drop 1.10% on VDD and 1.18% on VSS at the workload's power; frozen ports,
  pins, pin order, outline and placement unchanged; equivalence with the
  patched synthesis. Our flat timing, skew, SLVT and layout checks, the scan
  shift, SRAM enable, BIST, tile clock and handshake simulations pass on the
  ECO'd cluster (`runs/033_eco1_signoff.rst`, with each figure beside
  release 1.1's).
- Run 035: the activity build of the patched bench on the ECO'd netlist,
  which had stopped in Verilator in run 033 because the bench was traced,
  builds with `flow/eco1/trace.vlt`; the power ratios are 5.2% idle and
  32.6% at quarter load (3.63, 22.63 and 69.48 mW of standard cells), the
  same as release 1.1's to the tenth, and our drop check with that
  activity gives 1.61% on VDD and 1.59% on VSS. The clock arrivals at TT
  and the cause of the later tile clock pins come from the same run
  (`runs/035_eco1_power.rst`). Its reruns of `make eco-sims` and `make
  eco-checks` were cut off when the machine stopped (run 036 below).
- Run 034: `signoff run signoff/ldpc_tile.toml --release` (SIGNOFF PASS, 28 passed) and `signoff run signoff/ldpc_cluster_eco1.toml --release` (SIGNOFF PASS, 31 passed, record 22 of 22 figures) on the files of runs 027 and 032.
- Run 036: on a new machine with an empty build folder, `make eco` built
  the tile, the released cluster and ECO 1 again from the committed files
  (about 4 h 10 min at 8 threads), after two fixes to the ECO's make rules
  that a clean build needed (a missing folder; the tile's typical view,
  which the ECO's TT clock report and its sign-off read). Each stage's
  figures equal those of runs 027 and 032, and the power ratios, drop,
  flat timing, skew, SLVT, layout, scan, SRAM enable, BIST and tile clock
  checks, the simulations' and our checks' fault cases gave run 033's and
  035's figures again. Its sign-off of the ECO'd cluster gave SIGNOFF FAIL
  on two checks, levels and record, because the tile's last sign-off report
  was a partial run of drc and lvs alone; drc, lvs, frozen, equiv and the
  other 25 checks passed. A full tile sign-off and the cluster's again are
  open; run 034 stands for the release (`runs/036_clean_rebuild.rst`).
- `make eco-handoff` writes the cluster's views from the ECO's files and
  `make eco-handoff-check` reads them back; the tile's views are release
  1.1's.
- CI applies the patch to a copy and runs the patched bench and the wrap
  bench with its fault case (`make eco-bench eco-bench-fault`).

Its known weaknesses are the ECO 1 rows of the open items above: eight
endpoints below the flow's hold margin, the tile clock pins 8.3 ps later at
SS through a new net's coupling to the clock trunk, and the wrap covered by
our own bench only. Up to b2baee6 `make signoff` did not run ECO 1; it now
builds and signs off both ECOs (not yet run to the end, run 038).

## Checks of our own

These cover what the sign-off command does not measure. Each was seen to
fail once on a bad input through its fault target.

| Check | Command | Fault case |
| --- | --- | --- |
| code table (weights, girth, rank, LFSR polynomial) | `make code-check` | `make code-check-fault` (a zero block made nonzero) |
| four-state control outputs after reset | `make xcheck` | `make xcheck-fault` (in_ready's reset removed) |
| floorplan and scan targets of the placed tile | `make check-floorplan` | `make check-floorplan-fault` (pins moved north) |
| flow stage checks (unconstrained endpoint, unmatched constraint, illegal macro, open supply) | `make tile-place` | cases recorded in `doc/flow.rst` |
| flat timing across the hierarchy (sta, both netlists, SPEF by -path, nets across the tile edges joined into one network, port budgets from the registers picked with the tiles as hardened blocks, every register and endpoint timed) | `make own-flat-timing` | `make own-flat-timing-fault` (a tile without SPEF fails on parasitics and on loads its driver's network does not reach; a missing tile view and an unknown register fail the register pick; the kit's clock gates as shipped fail the shift session at FF on untimed registers); `tests/flat_timing/run.sh` in CI (four cells behind a clock gate: a shift hold miss is seen, and with the gates as shipped the register and endpoint items fail) |
| skew in each tile and across the cluster, at SS, TT and FF | `make own-skew` | `make own-skew-fault` (a delay cell in a tile's clock tree; two corners missing) |
| SLVT share per level and for the cluster | `make own-slvt` | `make own-slvt-fault` (an all-SLVT tile) |
| layout targets of the routed levels | `make own-layout` | `make own-layout-fault` (a tile moved 20 um, a wire on M7) |
| static drop of tile and top at 1.25 x peak power | `make own-ir` | `make own-ir-fault` (ten times the power) |
| our flop and clock gate models against the kit's, cell by cell | `make gls-models` | `make gls-models-fault` (a scan mux removed, a latch left open) |
| scan shift through every chain | `make gls-scan-tile gls-scan-cluster` | `make gls-scan-fault` (SE and SI cut in a copy) |
| SRAM enables and BIST on the netlist | `make gls-sram` | `make gls-sram-fault` (a bank enable tied high) |
| no tile clock edge in idle, on the netlist | `make gls-clocks` | `make gls-clocks-fault` (tile 5's gate enable tied high; the RTL with load_hold bit 0 of tile 5 held at 1) |
| no handshake copy within 1 ns of a change of its word, on the RTL | `make gls-handshake` | `make gls-handshake-fault` (the status crossing's settle time removed) |
| power ratios of idle and quarter load, with the share of pins annotated | `make gls-power` | `make gls-power-fault` (scaled idle activity, seven tiles cut from the quarter run) |
| replay of the power runs in Icarus for the top's activity | `make gls-activity` | `make gls-replay-fault` (a flipped output, a late window, a net missing from the dump) |
| read-back of the hand-off views (link, pins, obstructions, SPEF annotation, SDC objects) | `make handoff-check` | `make handoff-check-fault` (a pin, an obstruction 2 um short, a SPEF net, an SDC port) |
| ECO 1: the patched bench and ITERATION_COUNT across its wrap (started near 2^32 through the bench) | `make eco-bench` | `make eco-bench-fault` (a saturating counter; ITERATION_COUNT storing written data, on the patched bench's registers run) |
| ECO 1: the checks and simulations above on the ECO'd cluster | `make eco-checks eco-sims` | `make eco-checks-fault` (the bad inputs of `own-checks-fault`, made from the ECO'd files), and the simulations' fault cases in `make eco-sims` |
| ECO 2: no net that ECO 1 or ECO 2 routed couples above 0.1 fF to a clock tree net (`flow/eco2/coupling.py`; a self-test on a three-net SPEF runs in CI) | `make eco2-coupling` | `make eco2-coupling-fault` (ECO 1's extraction, which fails on eco1_h295); not yet run on ECO 2's files |

`make own-checks`, `make own-checks-fault` and `make own-sims` run the
layout, timing and simulation groups. The netlist simulations use our own
models of the kit's flops and clock gates (`tests/gls/asap7_sequential.v`),
because Verilator evaluates the kit's sequential models as blocking
assignments; `make gls-models` compares them with the kit's models in
Icarus. The constraints set no clock-path slew limit, so no clock-path
slew check applies.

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
| `make signoff` | the tile, release 1.1, ECO 1 and ECO 2 from RTL to GDS, `signoff run --release` on each configuration in `signoff/` (each in `build/signoff/NAME`), then our own checks and simulations on the tile and on ECO 2's cluster; each step's log is in `build/signoff_logs` |
| `make handoff` | the integration views in `build/handoff` from the final databases, without running a stage (`doc/integration.rst`) |
| `make handoff-check`, `make handoff-check-fault` | read-back of those views, and its fault cases |
| `make eco` | ECO 1 on the final cluster of `make signoff` (built first where it is missing): the patched copy, its synthesis and the edit, route, hold and finish stages in `build/eco1` |
| `make eco-signoff`, or `signoff run signoff/ldpc_cluster_eco1.toml` after `make eco tile-views` | sign-off of the ECO'd cluster against the released one; it reads the tile's typical view, which `make eco` does not build |
| `make eco-checks`, `make eco-checks-fault`, `make eco-sims`, `make eco-handoff`, `make eco-handoff-check` | our checks and their fault cases, the netlist simulations and the hand-off views of the ECO'd cluster |
| `signoff run signoff/ldpc_tile.toml --release`, `signoff run signoff/ldpc_cluster.toml --release` | the release bars on the built files |
| `make eco2`, `make eco2-coupling`, `make eco2-coupling-fault` | ECO 2 on ECO 1's final cluster in `build/eco2` (find, route, extract, stream), and the coupling check with its fault case |
| `make eco2-sims`, `make eco2-checks`, `make eco2-checks-fault`, `make eco2-clock-typical`, `make eco2-handoff-check`, `make eco2-signoff` | our simulations, checks, TT clock report, hand-off views and sign-off of ECO 2's cluster |

Documents: `doc/spec.rst` (the specification), `doc/interface.rst` (ports,
registers and resets), `doc/integration.rst` (integration notes for the chip
team), `doc/design_review.rst`, `doc/flow.rst`, `doc/verification.rst`,
`doc/checks.rst` (our own layout and timing checks),
`doc/netlist_simulations.rst`. Runs are recorded in `runs/`, and the sign-off
figures in `runs/signoff.csv`.
