======================================
Gate-level simulations of the netlists
======================================

Checks of our own run on the netlists that the flow writes, because
``signoff`` does not measure what they measure: a scan shift through every
chain, the SRAM enables in the bench's BIST, idle, quarter-load and workload
runs, the tile clocks in idle, and the ratios of idle and quarter-load power
to full load. One more runs on the RTL, since it reads the crossings'
internal registers: no handshake may copy its word as it changes. Their
targets are in ``flow/gls.mk``, and ``make own-sims`` runs them all with their
fault cases. Everything they write goes to ``build/checks/own/gls``.

Netlists and models
===================

The tile is taken from ``$(GLS_TILE_NETLIST)`` and ``$(GLS_TILE_SPEF)``, by
default the tile's ``final.v`` and ``final.spef``. The cluster's netlist is
written by ``tests/gls/write_netlist.tcl`` from ``$(GLS_CLUSTER_DATABASE)``,
which is the routed ``final.odb`` once it exists and the placed
``4_place.odb`` until then. In the cluster each tile instance is linked to
the tile's own netlist, not to its abstract. A netlist is followed by the
hash of its contents, so a new build of either level reruns the checks
without make asking for a flow stage.

All simulations are zero-delay Verilator runs, built with the tile as one
model for its eight instances (``tests/gls/tile.vlt``), except the replays
of the power runs in Icarus (see Power ratios).

- Combinational cells come from the kit's Verilog models.
- Flops and clock gates come from our own models in
  ``tests/gls/asap7_sequential.v``. The kit models them with sequential UDPs,
  which Verilator accepts but evaluates as blocking assignments. A value then
  passes a whole chain in one edge. A three-flop chain showed this against
  Icarus. ``make gls-models`` compares each of our 13 models with the kit's
  in Icarus (below).
- The kit's models cover RVT names only. The LVT and SLVT cells have the same
  functions, so the build copies the models under their suffixes.
- The SRAMs use the bench's model, ``tb/fakeram7_64x256.sv``.
- Flops start from random values (``+verilator+rand+reset+2``), with a fixed
  seed for each run.

Icarus runs the kit's own models in four states, but the tile's scan shift
took 174 s there against 0.05 s in Verilator, so it is not used for the
checks. Verilator has two states, so no Verilator run here sees an unknown
value as such. The Icarus replays take our flop models too. The kit's
flops are UDPs, whose outputs change in the same scheduling region as the
clock tree's buffers, so a flop behind a longer chain of buffers could take
its neighbour's new value in a zero-delay run. The kit's flop models were
not tried in the replay.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 34 32

   * - Check
     - Command
     - Fails on
     - Fault case
   * - Cell models
     - ``make gls-models``
     - an output of one of our flop or clock gate models that differs from
       the kit's model at any of the 79,988 samples, or an output that never
       takes both values
     - ``make gls-models-fault``: our SDFHx2 without its scan mux and our
       ICGx3 with its latch always open must fail, and no other cell
   * - Scan shift
     - ``make gls-scan-tile``, ``make gls-scan-cluster``
     - a chain that does not trace from scan_out back to its scan_in, a scan
       flop on no chain, a stream bit that differs or is unknown, a missing
       chain, a clock edge within 10 ns of a scan_en change
     - ``make gls-scan-fault``: the middle flop of tile chain 0 with SE tied
       low must fail the simulation on chain 0 alone, and with SI tied low
       must fail the trace on chain 0
   * - SRAM enables and BIST
     - ``make gls-sram``
     - a bench run that does not end in BENCH PASS, any enable of either bank
       in the idle window, a duty above 10% in the quarter-load window, fewer
       than 2,560 accesses of a bank in the BIST run, a bank never enabled,
       an unreadable line
     - ``make gls-sram-fault``: a copy of the cluster with bank 0's ce_in tied
       high must fail the idle run on bank 0, and bank 1 must pass
   * - Tile clocks in idle
     - ``make gls-clocks``
     - a clock edge at any tile's clock port in the idle window, a tile
       without a monitor or without an edge before the window, a bench run
       that does not end in BENCH PASS, an unreadable line
     - ``make gls-clocks-fault``: a copy of the cluster with tile 5's clock
       gate enable tied high must fail on u_tile5 alone; the RTL must pass,
       and the RTL with load_hold bit 0 of tile 5 held at 1 must fail on
       u_tile5 alone
   * - Handshakes (on the RTL)
     - ``make gls-handshake``
     - a copy of a handshake's hold register within 1 ns of a change of it,
       in either order, a crossing without a monitor or without a copy, a
       bench run that does not end in BENCH PASS, an unreadable line
     - ``make gls-handshake-fault``: the RTL with the status crossing's
       source_settled held at 1 must fail on that crossing alone
   * - Power ratios
     - ``make gls-power``
     - idle standard-cell power above 15% of the workload's, quarter load
       above 40%, more than 1% of the pins of a run without activity from
       it, a missing report row, activity file or run, a cluster without
       routed parasitics
     - ``make gls-power-fault``: the workload's activity at half its toggle
       counts, given as the idle activity, must fail the idle ratio, and the
       quarter run's activity with seven tiles cut out must fail its
       annotation with more pins unannotated than the workload's run
   * - Replay of the top (part of the power ratios)
     - ``make gls-activity``
     - an output other than scan_out that differs from the recorded run, or
       is unknown, at a rising dec_clk edge of the window; a recording or
       replay that does not reach the window's end; in the conversion, a
       pin on a net that the dump lacks, a window that the dump does not
       start
     - ``make gls-replay-fault``: the workload's recorded outputs with
       out_valid inverted at the middle edge must fail the replay at that
       edge alone; the conversion must fail with a window 1 ns late and with
       one pin of the netlist moved to a net that the dump lacks

Cell models
-----------

``tests/gls/model_check_tb.v`` puts each of our models beside the kit's model
of the same cell in one Icarus run, ours renamed with the prefix ``own_``,
on the same inputs. The clock has a 10 ns period. D, SI, ENA and SE (high in
a quarter of the changes) change at random once in each clock phase, never
on a clock edge, and every output is compared four times a cycle between
events, from the fourth cycle on, over 20,000 cycles. The comparison is four
state, so an unknown output on one side only also fails. The kit's Verilog
covers RVT only, and the LVT and SLVT copies differ from ours in the suffix
alone.

Scan shift
----------

``tests/gls/scan_chains.py`` traces each chain backwards from its scan_out
port, through buffers, inverters and the QN and SI pins of the scan flops, to
its scan_in port. In the cluster it steps through a tile instance by the
tile's own trace. It writes the length and the inversion of every chain into
the table that the bench reads, so neither is assumed. An SDFH flop has only
QN, so a chain inverts when it holds an odd number of flops and no inverter.

``tests/gls/ldpc_scan_tb.sv`` shifts at the 10 ns shift period, with both
clocks of the cluster on the same waveform and every functional input held.
Each chain gets its own pseudo-random stream. The stream's first 256 bits are
followed by their complement, so every flop passes both values in both
polarities. After a chain's length in edges, every bit at its scan_out must
equal the bit shifted in that many edges before, inverted for an inverting
chain. The run is repeated from a second random start, so a chain output that
depends on power-up state, which a four-state run would show as unknown, is
likely to differ from the stream in one of the two. The bench also counts
unknown bits, which only matters under a four-state simulator.

No capture cycle is checked. Its expected values would need a model of every
flop's D input, and a check without one (some flop changes in the capture)
would pass a chain that misses part of its clock gates. It stays open.

The bench stops the clock for one shift period on each side of every scan_en
change, and an assertion fails the run if a clock edge comes within 10 ns of
a change. This is the testbench assertion behind the multicycle path from
scan_en in the tile's flow constraints.

SRAM enables and BIST
---------------------

The bench's own runs ``+test=bist``, ``+test=idle``, ``+test=quarter`` and
``+test=workload`` are run unchanged on the cluster netlist. A probe,
``tests/gls/sram_enable_monitor.sv``, is bound into each SRAM model and logs
every cycle in which its ce_in is high at its clock edge.
``tests/gls/sram_enables.py`` counts the logged cycles of each bank inside the
windows that the bench prints (``idle_from_ns`` to ``idle_to_ns`` and so on),
and requires the bench's own BENCH PASS. The bench checks the same limits
through its SRAM model, so the two counts must agree.

Tile clocks in idle
-------------------

Each tile's clock is gated at its root, so no tile may see a clock edge while
the cluster is idle. A probe, ``tests/gls/tile_clock_monitor.sv``, is bound
into each ``ldpc_tile`` and logs every rising edge at its clock port, and
``tests/gls/tile_clocks.py`` counts them in the idle run's window. The idle
run decodes a frame on every tile before the window, so a tile without an
edge before it fails as a monitor that saw nothing.

No port of the cluster shows a clock that runs with no work, so the
project's bench cannot see it. The fault case therefore runs the check on the
RTL too, once as it stands and once with load_hold bit 0 of tile 5 held at 1,
a mutant that survives the bench (verification document, Coverage and mutants).

Handshakes on the RTL
---------------------

The two crossings between dec_clk and fab_clk (``u_config_crossing`` and
``u_status_crossing``) copy a hold register that only changes while no copy
is due. A probe, ``tests/crossings/handshake_monitor.sv``, is bound into each
``ldpc_handshake`` of the RTL and logs every copy that comes within 1 ns of a
change of the hold register, before or after it. The handshake keeps about
two destination cycles between the two. ``tests/crossings/handshake_check.py``
reads the bench's ``+test=resets`` runs with seeds 4 and 5 and its
``+test=config`` run, where resets of one side during a transfer are most
frequent. The check reads internal signals, so it runs on the RTL and not on
the netlists.

A copy that takes the word while it changes is a timing hazard between two
asynchronous clocks and shows at no port in a zero-delay run. The status
crossing's settle time after a reset of its source guards against it, and
the fault case removes that settle time, a mutant that survives the bench
(verification document, Coverage and mutants).

Power ratios
------------

Each of the idle, quarter and workload runs is repeated with an activity
dump over its window, into ``build/checks/own/gls/activity/NAME.saif``. The
dump comes from a second build of the bench with SAIF tracing and
``tests/gls/activity_dump.sv`` bound into the bench. Only the design is
traced (``tests/gls/activity.vlt``), because with the bench traced too
Verilator 5.046 stops on the cluster netlist with an internal error
(V3Localize, "AstVarRef not under function"). The pattern ``tb/*`` of that
file does not match the patched bench of ECO 1, which lies under
``build/eco1/src/tb``, so its first activity build traced the bench and
stopped with the same error (run 033); ``flow/eco1/trace.vlt``, given to
every netlist build of the ECO'd cluster, keeps the patched bench out of the
trace, and the build then passed (run 035). The dump run must print the same
window as the first run, and ends there. Verilator counts toggles and high
time from the start of the dump but the low time and the duration from time
0, so ``tests/gls/saif_edit.py`` cuts both back to the window. ``tests/gls/power.tcl``
then reads, in OpenSTA at the typical corner, the kit's TT Liberty, the
SRAM's Liberty, both netlists, the cluster's SPEF and the tile's SPEF for
each of the eight instances by ``-path``, and the cluster's functional
constraints. It reports power for each run, in a session of its own, because
an activity read into OpenSTA stays on its pins until another read replaces
it. Before this was so, the fault case that cuts seven tiles out of the
quarter run's activity reported no change in its annotation, since those
tiles kept the activity of the run read before it. Standard-cell power is the
sequential, combinational and clock groups, without the SRAM macros.
``tests/gls/power_ratios.py`` compares the runs. A pin that gets no activity
from the dump takes OpenSTA's default, so the script also fails a run in
which more than 1% of the pins were not annotated (``report_activity_annotation``).

The dump holds no net or cell of the top itself, only the tiles. Verilator
traces the own signals of a module instance only when the statement that
instantiates it lies in a traced file, and the bench's files are out of the
trace. Every build that traced the top's own signals stopped in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Build
     - Result
   * - the top's netlist split into a wrapper, instantiated by the bench,
       and a core kept apart (``no_inline``), both traced
     - internal error in V3Localize
   * - the same with the wrapper out of the trace
     - builds, and the core is not traced
   * - two wrapper levels, the outer one out of the trace
     - internal error in V3Localize
   * - the first build, and the plain netlist with the bench traced too, each
       with ``-fno-localize``
     - Verilator crashes (signal 11)
   * - the first build, and the plain netlist with the bench traced, each
       with ``$dumpvars`` without a scope
     - internal error in V3Localize
   * - the first build with a VCD trace in place of SAIF
     - internal error in V3Localize
   * - the first build with ``--inline-cfuncs 0 -fno-reloop``
     - internal error in V3Localize
   * - the first build with the SRAM models and their monitors out of the
       trace
     - internal error in V3Localize

These were built only as far as Verilator's own passes, with the netlists
of run 016.

The top's own activity therefore comes from a replay of each run in Icarus:

1. ``tests/gls/stimulus_record.sv``, bound into the bench build of the SRAM
   checks and idle unless asked, records the run at the ports of the design
   under test: every change of the two clocks, every change of the other
   inputs, and from the window's start the outputs at each rising dec_clk
   edge, before the edge. The recording ends with the window.
2. ``tests/gls/replay_tb.v`` drives the same cluster netlist in Icarus with
   the recorded changes: the clocks at their recorded times, the other
   inputs 10 ps after theirs, since the bench drives them by nonblocking
   assignment at a clock edge. The tile is its RTL here, whose ports are
   those of its netlist; its activity comes from the Verilator dump. The
   flops and clock gates are the project's models, as in Verilator, and the
   SRAMs a four-state model whose words start unknown. 1 ps before each
   recorded edge of the window every output but scan_out must equal the
   recorded value (``!==``, so an unknown bit fails), or the replay fails.
   scan_out is only counted: it is not a functional output, and the tile's
   RTL ties its scan_out low where the netlist gives its last scan flop, so
   the sixteen tile chains differ at every edge. The replay dumps the nets
   of the top module alone (``$dumpvars(1, ...)``) over the window.
3. ``tests/gls/vcd_saif.py`` counts, for each bit of the dump, the time at
   0, 1, X and Z and the toggles between 0 and 1 over the window. OpenSTA's
   ``read_saif`` takes each record as a pin of the instance that holds it,
   so the script reads the cluster netlist and writes a record for each pin
   of each of the top's cells, with its net's activity, and one for each
   port bit, into the top's instance of the tiles' activity file. It fails
   on a net that the dump does not hold, on a window that the dump does not
   start or fill, and on a file whose duration is not the window.

With this the power check reads one activity file a run, tiles and top
together.

Results
=======

The figures below come from ``make -k own-sims`` at 8 threads in run 030
(71 minutes, beside other runs), on the tile's routed netlist (``final.v``,
the same as in runs 012 to 027) and the routed cluster of run 027 with its
``final.spef``. The scan, bench and SRAM rows read the same as in runs 024
and 027. In run 024 the standard cells drew 3.891, 22.901 and 69.777 mW
(5.6% and 32.8%).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - cell models
     - PASS: all 13 models equal to the kit's at 79,988 samples each. The
       fault case fails SDFHx2 (10,132 samples differ) and ICGx3 (9,389)
       and no other cell.
   * - scan, tile
     - PASS from both starts. Chain 0 has 1,311 flops and inverts, chain 1 has
       1,310 and does not. 513 and 514 bits compared.
   * - scan, cluster
     - PASS from both starts. Chains 0 to 15 as in the tile, 16 and 17 have
       1,973 flops each and invert, 18 has 200 and does not. 2,485 shift
       cycles, at least 513 bits compared on each chain.
   * - scan fault cases
     - SE cut: chain 0 fails with 259 of 513 bits wrong, chain 1 passes. SI
       tied: the trace fails on chain 0. The target passes.
   * - bench, cluster
     - BENCH PASS in all four runs. Idle: no enable of either bank in 600
       cycles. Quarter: 48 enabled cycles of 768 in each bank (6.25%).
       Workload: 256 of 1,152 in each bank (22.2%). BIST: 31,584 accesses
       of each bank. Runs of 2.2, 0.2, 0.3 and 0.4 s (BIST, idle, quarter,
       workload).
   * - SRAM fault case
     - Bank 0 enabled in every idle cycle, bank 1 in none. The target passes.
   * - replays
     - REPLAY PASS in all three runs: the outputs matched at all 600, 768
       and 1,152 dec_clk edges of the idle, quarter and workload windows
       (6.3, 10.5 and 29.7 s in Icarus). scan_out differed at every
       edge, since the tile's RTL ties its scan_out low (see Power ratios).
       In the conversion, no bit of the idle dump was ever unknown. Of the
       top's 19,759 net bits, 488 in the quarter dump and 141 in the
       workload dump had some unknown time. The conversion wrote 62,555 pin
       records of 18,797 cells and 395 port bits.
   * - tile clocks in idle
     - PASS: no edge at any tile's clock port in the 600 ns idle window, 64
       to 66 at each before it. The fault case fails u_tile5 alone, with 600
       edges, for the gate enable tied high in the netlist and for the RTL
       with load_hold bit 0 of tile 5 held at 1; the unchanged RTL passes.
   * - handshakes (RTL)
     - PASS: 1,672, 1,585 to 1,591 and 473 to 474 copies in each crossing in
       the reset runs with seeds 4 and 5 and the configuration run, none
       within 1 ns of a change of the hold register. The fault case fails
       the status crossing alone, with 7 and 11 such copies in the two reset
       runs, the first 0.22 ns after a change.
   * - power ratios
     - PASS. Standard cells draw 69.443 mW at full load, 22.606 mW at
       quarter load (32.6%, at most 40%) and 3.618 mW idle (5.2%, at most
       15%), SRAMs 5.65 mW (an estimate, see Not covered). 418 of
       1,054,800 pins (0.04%) have no activity from a run, as many as the
       top has clock tree dummy loads (``clkload*``), whose outputs drive no
       net. The eight tiles draw 60.06, 17.52 and 0.37 mW of these, the
       top 9.38, 5.09 and 3.25 mW.
   * - power fault case
     - The workload's activity at half its toggle counts, given as idle,
       fails the idle ratio (51.3%), and the quarter run cut to one tile
       fails its annotation (88.25% of pins unannotated). The target passes.
   * - replay fault cases
     - The flipped out_valid fails the replay at its edge alone (679,500
       ps); the conversion fails with the window 1 ns late and with one
       pin moved to a net that the dump lacks. The target passes.

The run of 017, before the replay, failed the power check on its
annotation: 63,410 pins, the top's own, had no activity, and with those at
OpenSTA's default the ratios read 30.7% idle and 50.6% at quarter load.

Not covered
===========

- No capture cycle is simulated (see Scan shift).
- Unknown values are not seen as such, because Verilator has two states. The
  second random start stands in for them in the scan shift.
- All runs are zero-delay, so they say nothing of timing. The SDF of the
  routed netlists is not used.
- The flop and clock gate models are our own. They are compared with the
  kit's models cell by cell under random inputs in zero delay
  (``make gls-models``), not in a netlist, and not for timing.
- Only the bench's BIST, idle, quarter and workload runs are repeated on the
  netlist here. The other eight runs on netlists are left to ``signoff``.
- The first dump left out every name that begins with an underscore, which
  is most cells and nets of both netlists; ``--trace-underscore`` in the dump
  build cured it.
- The top's activity comes from a second simulator, with the tile as its
  RTL. The replay's output comparison ties it to the Verilator run at the
  ports only; the top's internal nets are not compared between the two.
- Flops start random in Verilator and unknown in Icarus. A flop of the top
  that holds its power-up value through a window has a level in the one
  run and an unknown in the other; the quarter replay had some unknown
  time on 488 of the top's net bits (Results).
- The SRAMs take the bench's model, so BIST passes against that model and
  no other, since the kit has no layout or silicon data for the bank.
- SRAM power is an estimate. It comes from the fakeram7_64x256 Liberty, a
  single typical view that charges the clock pin in every cycle, enabled or
  not, so it hardly changes between idle and full load. It is kept out of the
  ratios.
