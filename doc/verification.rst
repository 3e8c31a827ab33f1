======================================
LDPC decoder cluster: verification
======================================

The cluster is verified by one self-checking testbench, ``ldpc_cluster_tb``
(``tb/ldpc_cluster_tb.sv``), which drives ``ldpc_cluster`` at its ports only.
It was written from the specification and the interface specification, not
from the RTL. Every frame that leaves on out_* is compared, decisions and
status, with the reference model (``model/ldpc_model.py``). The model's results
are generated ahead of the run by ``model/make_cases.py`` into ``tests/cases``
and committed with it. The bench reads those files with ``$readmemh`` and
calls nothing outside SystemVerilog. The SRAM macros are simulated by the
bench's own model (``tb/fakeram7_64x256.sv``), which reports accesses, writes
and word contents to the bench through ``ldpc_tb_pkg``, and can inject faults.

The tile is hardened on its own and has its own sign-off bench, described in
Tile testbench below. This bench decodes on all eight tiles where they stand,
but it cannot see their busy ports.

The figures of this bench come from the cluster's sign-off of run 024, on the
frozen RTL (commit 1ab7996), unless a row names another run or commit.

Test data
=========

``make_cases.py`` draws random codewords of the code, passes them through an
AWGN channel at a given Eb/N0 and quantizes them to 3-bit values. It decodes
every frame on its own tile (frame number mod 8) under each configuration that
its set is used with.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Set
     - Frames
     - Content
   * - workload
     - 288
     - 2.0 dB frames that reach the cap on their own tile
   * - random
     - 384
     - 2 to 7 dB, three in eight at 7 dB
   * - config
     - 360
     - 336 frames at 4.5 dB, then 24 frames in which every variable is, in
       one frame, a weak error (magnitude 0 or 1) whose three checks are all
       unsatisfied, with all other values strong and correct
   * - resets
     - 256
     - 3.0 and 4.5 dB
   * - tiles
     - 128
     - a capped frame whose result changes if the noise does not restart,
       six groups of eight frames with chosen statuses, five of which make
       the tiles of one row finish in the same cycle, and 64 mixed frames

Ten configurations are used. Beside the reset values they are T = -1, then
T = -1 with, added one at a time, w = 2, noise shift 1, seed 0x5EED1234,
seed 0 and a seed that zeroes the low word of LFSR 0 (R7). The last three are
T = +1 alone, and T = -32 and T = +31 with w = 2, noise shift 1 and that seed,
at which all four flip levels clamp.

The 24 weak-error frames are there for one mutant of the level select (bit 4
of L[3] stuck at 0), which survived a first run of the tile's mutants. It
shows only on a node whose three checks are all unsatisfied while L[3] is
negative, which needs T + 3w < 0. Under T = -32 every node meets that case,
and test=config catches the mutant.

Checks in every run
===================

- Each frame's decisions and status equal the model's under a configuration
  that the interface specification (Configuration) allows. The lower bound is
  the last write whose data phase ended 24 or more dec_clk cycles before the
  frame's beat 0 was taken. The upper bound is the last write before the
  frame's first output beat.
- Frames leave in order, four beats each, out_last on beat 3, the same status
  on all four beats, and out_* hold while out_ready is 0.
- out_valid never falls before its beat moves, and is never 1 with no frame in
  the cluster.
- Frame n is held in bank n mod 2 at address (n / 2) mod 64 when it leaves,
  checked against the last word that the SRAM model took at that address.
- Just after the third dec_clk edge after dec_rst_n falls, and through the
  third edge after it rises, in_ready and out_valid are 0. in_ready is 1
  within 32 dec_clk cycles of the release while fab_clk runs.
- An AHB-Lite monitor checks that ahb_hrdata is 0 and the response OKAY with
  no transfer in its data phase.
- A watchdog ends the run, and no output beat for 6,000 cycles with frames in
  the cluster and out_ready not held low fails it.

Count reads (FRAME_COUNT, FAIL_COUNT, STATUS.DRAINED) are checked against the
bench's own history of the counts. A read must return a value that the count
had in the 20 ns before its address phase. From the fall of dec_rst_n until
20 ns after its release it may return 0 or a count from the 20 ns before the
fall, or one more, since a last beat can still move in the three edges
before the counters clear.

Runs
====

The runs are listed in ``design.json`` and named by their plusargs. Cycles
and times are those of the bench check in the cluster's sign-off of run 024,
the time being Verilator's wall-clock time of the simulation alone. All twelve
together take about 3.1 s, and the bench check with the bench's build 330 s.
The cycle counts are the same as at commit ed3e743. Sections are those of the
specification and the interface specification, and review rows those of the
design review log.

.. list-table::
   :header-rows: 1
   :widths: 13 47 26 7 7

   * - Run
     - Drives and checks
     - Sections and review rows
     - Cycles
     - Time
   * - test=workload
     - 288 capped frames at full input rate, out_ready held at 1. Values a
       cycle over frames 16 to 272 must reach 8 x 256 / 36. All frames fail
       to converge, and both counts are exact after the burst.
     - Throughput; Frame schedule; Sizing; R4, R5
     - 1,438
     - 0.15 s
   * - test=quarter
     - One frame offered every 16 cycles. Every frame is taken 16 cycles
       after the one before, and each SRAM is enabled in at most 10% of the
       cycles.
     - Output stage; Acceptance and dispatch
     - 1,120
     - 0.10 s
   * - test=idle
     - Eight frames, then 600 idle cycles with out_valid 0, in_ready 1 and no
       SRAM enable.
     - Output stage
     - 823
     - 0.09 s
   * - test=random +seed=1, 2, 3
     - Random SNRs, in_valid gaps and withdrawn offers, out_ready random
       with long stalls. Seed 3 first holds out_ready at 0 until the reorder
       store is full (512 beats and at most the skid's 2 more). At least 90%
       of the 7 dB frames decode to the sent codeword.
     - Channel input; Decisions output; R1, C3
     - 1,331 to 2,575
     - 0.08 to 0.10 s
   * - test=resets +seed=4, 5
     - dec_rst_n alone with out_ready low, fab_rst_n alone with a write during
       it and a write and read-back in the first cycle after it, fab_rst_n
       while frames leave with count reads right after it, dec_rst_n in each
       of 28 cycles after a configuration write, fab_rst_n in each of 12,
       both resets in random order and overlap, and six long dec_rst_n pulses
       with register writes and a count read during them. Every reset is at
       its minimum length unless stated, over random traffic from a random
       start state, and no frame from before a dec_rst_n comes out.
     - Resets; Counts and status; R2, R3, R6
     - 17,761 and 16,982
     - 0.58 and 0.56 s
   * - test=registers
     - Reset values, read and write of every field, read-only and write-only
       registers, ERROR responses with no effect, IDLE, BUSY and unselected
       transfers, an address phase held by another slave, back-to-back
       transfers, count reads during a full-load burst, exact counts after it,
       and CONTROL.ENABLE = 0 stopping dispatch at a frame boundary.
     - Register bus; Counts and status; R5
     - 2,685
     - 0.14 s
   * - test=config
     - 432 frames at full load through eight configuration changes, then 29
       single frames to idle tiles with beat 0 taken 0 to 28 cycles after a
       THRESHOLD write, then the 24 weak-error frames under T = -32 (no node
       may flip) and T = +31 (every node flips).
     - Configuration; Frame schedule; Comparison levels; Noise; R6, R7
     - 4,747
     - 0.23 s
   * - test=bist
     - Bank and address of frames 0 to 3, a run on good memories with frames
       waiting and starts written during it, a start refused with frames in
       the cluster, seven fault runs (stuck bits, bridges, address aliases),
       fab_rst_n during a run, starts near fab_rst_n, and dec_rst_n during a
       run. Each complete run holds in_ready low for exactly 2,563 cycles and
       accesses each bank exactly 2,560 times, 1,280 of them writes.
     - BIST; Memory BIST; Resets
     - 43,230
     - 0.92 s
   * - test=tiles
     - Noise restart (frame 8 repeats frame 0 on tile 0), six groups in which
       the tiles of one row finish together, and TILE_CLOCK written at random
       under traffic. In five of the groups each bank must show writes 4
       cycles apart, which only waiting grants give.
     - Result rows; Noise; Clock and busy; C1, C2, C3
     - 1,732
     - 0.12 s

Figures
=======

All from the bench check of run 024, the same as in run 022 and at commit
ed3e743.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Figure
     - Value
     - Meaning
   * - values_per_cycle (test=workload)
     - 56.89
     - 256 frames in 1,152 cycles, 8 x 256 / 36 exactly. The bench fails
       below 56.889, above the specification's limit of 56.8.
   * - sram_enable_pct_quarter (test=quarter)
     - 6.25
     - worst bank over frames 7 to 55
   * - config_latest_old_ns (test=config)
     - 5.3
     - latest beat 0, after a write's data phase, of a frame that was decoded
       with the value before the write. The specification allows 24.
   * - quarter_from_ns, quarter_to_ns, idle_from_ns, idle_to_ns,
       workload_from_ns, workload_to_ns
     - see the log
     - windows of the power runs

The random runs decoded 43 of 43, 45 of 45 and 50 of 50 frames at 7 dB to the
sent codeword (run 024).

Netlists
========

The sign-off also runs the twelve runs on the synthesized and the final
netlists, each from three random start states and from all ones. In run 024
all 24 items passed (402 s). Scan shift, the SRAM enables and BIST on the
final netlist, and the four-state check after reset, are our own simulations
(Gate-level simulations of the netlists).

Coverage and mutants
====================

The figures below are those of the cluster's sign-off of run 024, with the
default draw of mutants (coverage 389 s, mutants 1,305 s at 8 jobs). The
bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20 in control
logic. ``signoff`` redraws a mutant that a proof shows to change no output,
and, without proof, one that changes only an SRAM's idle pins, unused reads,
word order or scan mode. In run 024, 15 mutants were set aside by that rule
and redrawn, and 3 were proved to change no output (2 in the whole draw and 1
in the control draw). Coverage and the two survivors are the same as in run
022 and at commit ed3e743, before the RTL freeze, where the first survivor
was numbered 12.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Lines
     - Branches
     - Mutants (all, control)
   * - ldpc_cluster
     - 568 of 570 (99.6%)
     - 225 of 227 (99.1%)
     - 29 of 30, 19 of 20

Lines and branches not reached, both out of reach from the ports:

- ``ldpc_tile_control``, ``next_buffer``: with NUM_BUFFERS = 1 the buffer
  index is always 0, so the function never counts up.
- ``ldpc_mbist``, the empty else after ``else if (busy)``: the result
  registers are clocked only in reset, in a start or refusal decision, or
  while BIST is busy, and each of these takes an earlier branch. Only scan
  shift reaches the else.

Surviving mutants and what was done. The last two rows are mutants of the
tile's own draw, which survived when the tile's sign-off configuration was
judged by this bench (commit ed3e743, 30 of 30 and 16 of 20). They are why
the tile has a bench of its own, which catches all four.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Answer
   * - ldpc_cluster, load_hold bit 0 of tile 5 stuck at 1 (survivor 11,
       ``load_hold[15]`` in the flattened register)
     - Keeps tile 5's clock running with no work. No function depends on the
       gating (TILE_CLOCK does the same), so no cluster port shows it, only
       the idle power. In simulation it shows at the tile's clock port alone.
       A copy of the bench that counted dec_clk edges at the clock ports of
       ``dut.u_tile0`` to ``dut.u_tile7`` over the 600 idle cycles of
       test=idle saw 600 edges at tile 5 with this fault in a copy of the
       RTL, and none at any tile without it (commit ed3e743). The design
       check refuses a bench that reaches inside the design (item
       bench/inside, seen to fail on that copy), so the check is not kept
       in this bench. Our own check of the tile clocks in idle
       (``make gls-clocks``, gate-level simulations document) binds the same
       count into the tiles, and its fault case runs it on the RTL with this
       mutant put in: 600 edges at u_tile5 in the 600 ns idle window and none
       at the other tiles, where the unchanged RTL has none at any (run 030).
   * - ldpc_handshake (status crossing), source_settled stuck at 1
       (survivor 108)
     - Lets the dec_clk side load the hold register at once after dec_rst_n,
       while the fab_clk side may still copy it. In zero-delay simulation a
       copy takes a whole word, old or new, and both are counts that the
       interface specification allows around dec_rst_n, so no port can show
       it. It is a timing hazard between asynchronous clocks. With the fault
       in a copy of the RTL, a probe in a copy of the bench (commit
       ed3e743) found 17 copies (test=resets +seed=4) and 19 (+seed=5)
       within one fab_clk cycle after a change of the hold register, the
       closest 0.056 ns after it, while every count read passed. Without the fault no copy in the twelve runs
       came within 5.0 ns of a change. The probe reads the crossing's own
       registers, which the design check refuses and which the synthesized
       netlist keeps only as flattened cell names, so it is not kept in this
       bench. Our own handshake check (``make gls-handshake``, gate-level
       simulations document) binds a monitor into each crossing of the RTL
       and fails on a copy within 1 ns of a change of the hold register. Its
       fault case puts this mutant in: the status crossing fails with 7 and
       11 such copies in the reset runs with seeds 4 and 5, the first 0.22 ns
       after a change, and the configuration crossing passes (run 030).
   * - ldpc_tile_control, three mutants that hold ``loading`` at 0
       (survivors 93, 97 and 107)
     - ``loading`` only keeps the tile's busy output high between beats of a
       load. The top sets the tile's clock enable with every ld_valid, so each
       beat is still written, and only the tile's busy port differs. The
       cluster bench cannot see that port. The tile testbench catches all
       three.
   * - ldpc_tile_result, res_valid left out of busy (survivor 105)
     - busy then falls one cycle early, but the top holds the tile's clock for
       three more edges, longer than res_valid needs to clear. Again only the
       busy port differs, and the tile testbench catches it.

Bad inputs
==========

When the bench was first written, the energy term without the channel sign
failed the 7 dB decode rate, a flipped expected bit failed its frame, and a
missing results file failed the load. Each check added or changed since was
seen to fail on a copy of the RTL with one fault put in for the purpose
(commit 5b4e4fd):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault put in
     - Failure seen
   * - dispatcher ignores a credit returning in its cycle
     - test=workload: 55.351 values a cycle, expected at least 56.889
   * - in_ready not cleared by the synchronizer output
     - test=resets: in_ready 1 just after the third edge since dec_rst_n fell
   * - out_valid not cleared by the synchronizer output
     - test=resets: out_valid 1 just after the third edge
   * - out_valid held one cycle after a frame's last beat
     - test=idle: out_valid 1 with no frame in the cluster
   * - in_ready held low one cycle longer after BIST
     - test=bist: in_ready low for 2,564 cycles, expected 2,563
   * - last March element stopped at address 31
     - test=bist: 2,432 accesses a bank, expected 2,560
   * - tile capture register clocked only in the done cycle
     - test=config: frames decoded with the wrong configuration
   * - status crossing loading only every 32nd cycle
     - test=registers: FRAME_COUNT older than 20 ns
   * - status crossing left running in dec_rst_n, counts reset to 0xDEAD
     - test=resets: FRAME_COUNT reads 57005 around dec_rst_n
   * - address bit 5 of both banks inverted for frames
     - test=random: no SRAM holds frame 0 at address 0
   * - BIST start count not cleared by fab_rst_n
     - test=bist: START and fab_rst_n in the next cycle gives 1 run
   * - arbiter grants only with no bus cycle reserved
     - test=tiles: groups do not make grants of a row contend

Faults found by the resets runs
===============================

The two resets runs found one fault of ``ldpc_handshake``, seen from both
sides. After a reset of one side, the first copy across the crossing could
carry a word from before that reset (a stale configuration after dec_rst_n,
stale counts after fab_rst_n). Neither check was relaxed. The receiving side
now takes its first copy after its own reset as a handshake only (no
dest_loaded, no update of its data), so the second copy, loaded after the
reset has ended, is the first one used (commit d032677). The failing runs
are described in the record of run 003, whose sign-off showed the stale
counts.

Not tested, and known weaknesses
================================

- The specification gives no bound on how late decoding may start after beat
  0, so a frame may take any configuration written before its first output
  beat. The idle-tile sweep of test=config shows where the design switches,
  but only the lower bound is a rule.
- STATUS.CONFIG_LOADED = 0 after dec_rst_n is not checked. A read placed
  after the 8 fab_clk cycles of stale values and before the configuration
  arrives would need the configuration to arrive later than it does.
- A start written to BIST_CONTROL one to five fab_clk cycles before fab_rst_n
  may run or be lost. The bench checks only that it runs at most once and
  not late.
- The fall of dec_rst_n always comes 0.3 of a period after a dec_clk edge.
  The fourth-edge case of the synchronizer's setup window cannot occur in RTL
  simulation.
- The in_ready low stretch is not checked for a BIST run cut by dec_rst_n.
- SRAM faults are stuck bits and bridges on the read path and address
  aliases on the write path. Transition and coupling faults are not modelled.
- The contention check infers waiting grants from SRAM write times. The
  round-robin order among waiting tiles is not checked.
- FRAME_COUNT and FAIL_COUNT are not run to their wrap at 2^32.
- Scan and shift mode are not exercised, and only +period_ns=1 is run.
- The tile's busy port is seen only through the top's clock gating. The tile
  testbench checks it at the port.
- The gating itself is not checked by this bench. A tile clock left running
  in idle changes no port, and the bench may not look at the tiles' clock
  ports (surviving mutant 11). Our own ``make gls-clocks`` checks it on the
  netlist and catches the mutant on the RTL.
- The settle wait of the crossings' hold registers after a reset of their
  own side is not checked by this bench, since zero-delay simulation shows
  no port change when a copy meets a change (surviving mutant 108). Our own
  ``make gls-handshake`` watches the hold registers on the RTL and catches
  the mutant.

Tile testbench
==============

The tile has a self-checking testbench of its own, ``ldpc_tile_tb``
(``tb/ldpc_tile_tb.sv``), which is its sign-off bench
(``designs/ldpc_tile.json``). It drives ``ldpc_tile`` at its ports only. It
was written from the specification (Frame schedule, Tile, Clock gates in the
tile) and the interface specification (Tile ports, Load, Result, Clock and
busy), and it reads the same test data as the cluster bench. The model decoded
every frame on the tile given by its position in its set (mod 8), so a run
sets tile_id once and sends only that tile's frames. The nine runs use all
eight tile numbers.

Reference of the schedule
-------------------------

The bench keeps a reference of the tile, which it advances at every edge from
the inputs that it applied. A frame starts in the cycle after its beat 3, or
in the cycle after the done cycle that frees the tile if it was loaded
earlier. From the frame's model status the reference takes its done cycle
(2k + 1 for a frame converged after k updates, 31 at the cap) and its release
cycle (the done cycle, or 29 if that comes first). From the first reset on,
every output is compared in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Expected
   * - ld_free
     - one pulse in the cycle after the release, 30 cycles after cycle 0 for
       a frame at the cap
   * - res_valid
     - 1 from the second cycle after the done cycle that loads the snapshot
       through G + 5
   * - res_data, res_status
     - in G + 2 to G + 5, beats 0 to 3 of the model's decisions and the
       model's status under the frame's configuration
   * - res_last
     - 1 in G + 5 only
   * - busy
     - 1 in cycle t exactly when in cycle t - 1 a load was under way (beat 0
       written, beat 3 not yet), a buffer held a frame, a frame decoded, the
       snapshot was full, a beat was on res_data, the buffer was released, or
       ld_free was 1

A frame's configuration is the value on cfg_* in the cycle before its cycle 0,
the last cycle that the capture register takes (Frame schedule). A frame that
finds the snapshot full holds in its done cycle and leaves it in G + 5 of the
earlier frame, once that frame's beat 3 has been read out of the snapshot.

The interface specification gives the conditions of busy and res_valid, but
not the cycle in which each output follows them. We take both as registered,
one cycle after the condition, because every tile output is driven by a
register, and we take the end of a hold as G + 5. These readings are exact
where the specification is not. A tile that raised busy a cycle earlier would
still serve the top and would fail this bench.

The driver keeps to the top's side of the protocol:

- Beats are sent only with a credit. There is one after reset (NUM_BUFFERS),
  and each ld_free seen returns one, so beat 0 comes at the earliest in the
  cycle after ld_free.
- res_ready is 1 for one cycle, only after res_valid has been seen after
  G + 5 of the last grant.
- No beat or grant is sent while dec_rst_n is low, nor in the first cycle
  after it rises, because the tile registers its reset once more (Resets).
- Inputs change a quarter period after the edge, after any test step woken
  at the edge, and outputs are read at the edge. scan_en is 0 and scan_out is
  not read.
- Outside test=workload, ld_beat and ld_data carry random values while
  ld_valid is 0, and cfg_* carries random values in every cycle that the
  capture register does not take.

Runs
----

The runs are listed in ``designs/ldpc_tile.json`` and named by their
plusargs. Cycles and times are those of the bench check in the tile's
sign-off of run 024, the time being the simulator's wall-clock time. All nine
together take about 0.49 s, and the check with the build of the bench 298 s.
The cycle counts are the same as at commit 809f3e8.

.. list-table::
   :header-rows: 1
   :widths: 22 56 11 11

   * - Run
     - Drives and checks
     - Cycles
     - Time
   * - test=workload
     - The 36 workload frames of tile 0 back to back at the tile's full rate,
       no gaps, a grant as soon as each request is seen, cfg_* held at the
       reset values. Every frame must reach the cap, and the ld_free pulses
       of frames 2 to 35 must be 35 cycles apart on average, beside the
       exact check of each pulse.
     - 1,292
     - 0.07 s
   * - test=random +tile=1 +seed=1, +tile=6 +seed=2
     - The random set's 48 frames of the tile. A gap of 1 to 6 cycles before
       one beat in five, grants after 0 to 8 cycles, and one grant in ten
       after 20 to 99 cycles, so that later frames hold in their done cycle.
       Idle stretches between some frames. Then 20 frames with a grant after
       each fixed delay from 0 to 9 cycles.
     - 1,833 and 2,079
     - 0.07 and 0.04 s
   * - test=config +tile=2 +seed=3, +tile=5 +seed=4
     - The configuration set's 45 frames of the tile, with one of its nine
       configurations, drawn at random, on cfg_* in every cycle that the
       capture register takes. One grant in four waits 20 to 99 cycles, and
       the run fails unless some frame starts straight after a held done
       cycle. Then the three weak-error frames under T = -32 and under
       T = +31.
     - 2,472 and 2,115
     - 0.07 and 0.10 s
   * - test=resets +tile=4 +seed=5, +tile=7 +seed=6
     - dec_rst_n for 4 cycles (longer after every third offset), so that the
       tile is in reset from each frame cycle 1 to 36 of a capped frame and
       its request, from each cycle after beats 0 to 2 of a load with gaps
       of three cycles, from each cycle G + 2 to G + 7 of a transfer, and
       while a frame holds in its done cycle. Then the resets set's 32 frames
       of the tile with random traffic, configurations 0, 1 and 7, and resets
       of 4 to 11 cycles at random. After every reset the next load starts
       in the first cycle that the tile takes it, and no frame from before
       the reset comes out.
     - 3,012 and 2,507
     - 0.07 and 0.07 s
   * - test=schedule +tile=0 +seed=7, +tile=3 +seed=8
     - The tiles set's 16 frames of the tile, each with a gap of 1 to 5
       cycles before one beat and a grant after 0 to 9 cycles, drained after
       every fourth frame. 100 idle cycles. Three frames held behind a full
       snapshot for 120 cycles. The 16 frames back to back. Then one frame
       of every status from 0x0F to 0x1F, from any set and configuration of
       the tile, so that every early release is seen.
     - 2,001 and 1,382
     - 0.08 and 0.08 s

Every run also fails if a frame is lost or comes out twice, or if a run
without resets drops a frame.

Figures
-------

From the bench check of run 024, the same as in run 016 and at commit 809f3e8.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Figure
     - Value
     - Meaning
   * - cycles_per_frame (test=workload)
     - 35.00
     - A frame at the cap releases its buffer in cycle 29 and pulses ld_free
       in cycle 30. The bench sends beats 0 to 3 in cycles 31 to 34, and the
       next frame starts in cycle 35. The bench fails on any other value. In
       the cluster a frame takes 36 cycles (Throughput), because the credit
       and the beats pass one more register in the top.
   * - cycles (test=workload)
     - 1,292
     - length of the workload run, from which the tile's power is taken

Over the nine runs, 436 frames were compared with the model and 124 were
dropped by resets (run 024, as in run 016).

The nine runs also pass on the synthesized and the final netlists of the
tile, each from three random start states and from all ones (18 of 18 items,
342 s in the sign-off of run 024).

Coverage and mutants
--------------------

From the tile's sign-off of run 024 (coverage 110 s, mutants 431 s at 8
jobs), on the default draw, which is the same as when the cluster bench
judged the tile (commit ed3e743). The figures are the same as in run 016
and at commit 809f3e8.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Bench
     - Lines
     - Branches
     - Mutants (all, control)
   * - ldpc_tile_tb
     - 126 of 128 (98.4%)
     - 46 of 47 (97.9%)
     - 30 of 30, 20 of 20

Two more control mutants were proved to change no output and were redrawn:
bit 0 of the result beat count stuck at 0 while sending, and the phase bit
stuck at 0 on an update. The lines and the branch not reached are the count-up
of ``next_buffer`` in ``ldpc_tile_control``, which NUM_BUFFERS = 1 never
uses.

The four survivors of the cluster bench are caught. In run 024 ``signoff``
recorded test=workload as the catching run of each (in run 016 test=schedule
+tile=3 +seed=8, at commit 809f3e8 test=random +tile=1 +seed=1), and all
nine runs fail on the copies of three of them that we made by hand (see Bad
inputs).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Caught by
   * - 93, ``loading`` stuck at 0 in busy
     - busy 0 in the second cycle after beat 0 of a load into an idle tile,
       where only ``loading`` holds it
   * - 97, reset stuck at 1 as the condition of ``loading``
     - the same cycle, since ``loading`` then stays 0
   * - 107, ``~last_beat`` stuck at 0 in ``loading``
     - the same cycle
   * - 105, res_valid left out of busy
     - busy 0 in G + 6 when the tile has no other work, one cycle after beat
       3 was on res_data

Bad inputs
----------

Each check was seen to fail on a copy of the RTL with one fault put in by hand,
built and run in a scratch folder under ``build`` with the final bench and all
nine runs (commit 809f3e8). The test data checks were seen to fail on a copy of ``tests/cases`` and on a
directory without it.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Fault put in
     - Failure seen
   * - ``loading`` left out of the control busy (as mutant 93)
     - all nine runs: busy 0, expected 1, in cycle 12, the second cycle
       after the first beat 0
   * - ``loading`` never set (as mutants 97 and 107)
     - all nine runs, in the same cycle
   * - res_valid left out of the result busy (as mutant 105)
     - all nine runs: busy 0, expected 1, in the cycle after a res_last
       with no other work (test=workload at cycle 1,279)
   * - busy held at 1
     - all nine runs: busy 1, expected 0, in cycle 9 after reset
   * - first result beat taken from the second quarter of the snapshot
     - all nine runs: res_data of beat 0 differs from the model
   * - res_last on beat 2
     - all nine runs: res_last 1, expected 0
   * - buffer released after the last check, not after update 15
     - all nine runs: ld_free late. test=workload: 37.00 cycles a frame,
       expected 35
   * - no release on a zero syndrome before cycle 29
     - all runs but test=workload, whose frames all reach the cap: ld_free
       missing after an early done cycle
   * - frame done after 14 updates
     - all nine runs: res_valid two cycles early. test=workload: 0 of 36
       frames reached the cap
   * - flip levels loaded in every cycle, not only in cycle 0
     - the config and resets runs: decisions or ld_free differ from the
       model
   * - capture register clocked only in the done cycle
     - the config, resets and schedule runs
   * - active state not cleared by reset
     - the resets runs: busy 1, expected 0, after a reset in mid-frame
   * - snapshot loaded while still full
     - all runs but test=workload, which never holds: decisions of a held
       frame lost
   * - ld_free left out of busy
     - no run fails (see Weaknesses)

The bench's own checks, each on a copy of the bench or its data:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Bad input
     - Failure seen
   * - one decision bit of data frame 8 inverted in a copy of
       ``results_c0.hex``
     - test=workload: frame 1, beat 1 differs from the model
   * - no ``tests/cases``
     - test data: set 0 has first frame 0 and 0 frames
   * - no long grants in test=config
     - no frame started straight after a held done cycle
   * - drops by reset not counted
     - test=resets: 91 frames sent, 30 compared and 0 dropped by reset, and
       no frame was dropped by a reset
   * - a reset inside test=random
     - frames dropped with no reset
   * - grants without a request
     - res_ready answers a res_valid for which the reference holds no request
   * - random cfg_* in the capture cycles
     - a frame starts with a cfg_* value that is no configuration of the
       test data
   * - configuration 7 allowed in test=config
     - no model result for data frame 874 under configuration 7
   * - no reset at power-up
     - the reset never reached the tile's reset register, and not drained
   * - a reset that never ends
     - watchdog at 40,000 cycles
   * - grants not held in the hold case of test=resets
     - the second frame is not holding in its done cycle

Weaknesses
----------

- busy, res_valid and the end of a hold are checked in the cycles that we
  read from the specifications (Reference of the schedule). The interface
  specification does not give those cycles.
- The tile's clock runs free. The bench does not gate it as the top does, so
  a tile that needs its clock while busy is 0 is found only by the exact
  comparison of busy, not by a lost beat or a stuck output.
- The ld_free term of busy is never the only term that holds it. In the
  cycle of an ld_free pulse the tile either decodes (release in cycle 29, or
  a held done cycle) or has a full snapshot (release in the done cycle), so
  no port can show that term.
- Loading the flip levels in every cycle is caught only by the runs that
  change the configuration between frames, because elsewhere the capture
  register holds one value in every cycle that it takes.
- Only NUM_BUFFERS = 1 is run. The reference keeps a queue of loaded frames
  for more buffers, but no run uses it.
- tile_id is fixed in each run. Tile numbers 0 and 3 get two runs, the others
  one.
- A run sends only its tile's frames of a set, at most 48 of them.
- The first cycle after dec_rst_n rises never carries a beat or a grant, so
  the tile's answer to one there is not checked. Nor is a res_ready with no
  request, within a transfer, or for two cycles.
- Resets are at least 4 cycles long, the cluster's minimum.
- Only +period_ns=1 is run, and scan is not exercised.

ECO 1: ITERATION_COUNT
======================

The patch of ECO 1 (``eco/iteration_count.patch``) changes the cluster bench
and the reference model together with the RTL. The bench was written from the
interface specification's text for the register, not from the RTL change.
It still has twelve runs, the most that sign-off allows, so the new checks
sit in existing runs:

- The count history holds ITERATION_COUNT beside FRAME_COUNT and FAIL_COUNT,
  built from the model's status of each released frame. Every read of it in
  the registers, resets and random runs must be a value that the history held
  within 20 ns, and back-to-back reads in the order FRAME, ITERATION, FAIL,
  ITERATION, FRAME must match history points that never go back in time.
- After every drain all three counts equal the model exactly (quarter,
  workload, random, registers, config, tiles and the reset recovery).
- Isolated frames: 12 frames, each sent alone with nothing behind its last
  beat, in the idle run after its power window, with an exact read after
  each. All 64 quarter-load frames are isolated as well (design review E1).
- dec_rst_n alone while frames leave (6 trials in each resets run) and
  fab_rst_n alone (4 trials), each with back-to-back count reads from the
  first fab_clk cycle after the release, under the specification's rule for
  the first read after each reset.
- The register map: 0x2C reads 0 after reset, a write to it gets OKAY and
  changes nothing, and 0x30 and above, unaligned and narrow accesses get
  ERROR.
- An interval holding dec_rst_n: the counts after it equal the frames since
  the reset alone.

The main bench cannot reach 2^32, so a wrap bench of our own
(``tests/iteration_wrap/`` in the patched copy, Icarus) starts the counter
near 2^32 by a force and release on the RTL register before any traffic,
then checks every one of 78 reads across the wrap against the model and the
mean of two exact reads across it (295 updates over 64 frames). It reaches
inside the design, so it is no sign-off bench; ``make eco-bench`` runs it and
CI runs it on every landing (design review E2).

Each new check was seen to fail on a copy of the patched RTL with one fault:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Fault
     - Runs that fail
     - First failure
   * - counter adds 1 per frame
     - all 12
     - "ITERATION_COUNT reads 4, which it never held in the 20 ns before
       the read" (random, seed 1)
   * - counter without its reset
     - resets (seeds 4 and 5), bist
     - "the released frames took 0" after dec_rst_n
   * - counter behind the output flag gate (E1)
     - all 12
     - "isolated frames, frame 8: ITERATION_COUNT reads 105, the released
       frames took 135" (idle)
   * - saturating counter
     - none of the twelve; the wrap bench fails
     - "ITERATION_COUNT reads ffffffff, the model held no such value"
   * - fabric copy from the previous handshake copy
     - random (3 seeds), resets (2 seeds), registers
     - "the counts do not come from one dec_clk edge for each copy"
   * - fabric copy not cleared by fab_rst_n
     - resets (seeds 4 and 5)
     - first read after fab_rst_n "never held in the 20 ns before the read"
   * - counter resets to 7
     - all 12
     - "register 02c reads 00000007, expected 00000000"
   * - 0x30 mapped, 0x2C unmapped, or a write to 0x2C answered with ERROR
     - registers (all 12 for 0x2C unmapped)
     - the response check of that address
   * - a write to 0x2C stores its data, and reads return it
     - registers (the only run built on this fault)
     - "register 02c reads ffffffff, expected 00000000" after the writes to
       the read-only registers

``make eco-bench-fault`` repeats the saturating case on every landing, and
a writable ITERATION_COUNT (``flow/eco1/write_fault.sh``): in a copy of the
patched RTL a write to 0x2C stores its data, and reads of 0x2C return it from
then on. The patched bench's registers run (seed 1), built with Verilator on
that copy, must fail, first where it reads every register after writing ones
to the read-only ones ("register 02c reads ffffffff, expected 00000000"),
and then at both of its reads after writes to 0x2C (the read in the cycle
right after a write, and the read after the writes). It failed so, with 36
checks failed. The other faults were applied by hand to copies once and are
not kept as targets.

On the patched copy, the sign-off command's mutant run caught 29 of 30 drawn
mutants and 19 of 20 in control logic, with the two survivors of release 1.1
(load_hold bit 15 stuck at 1, the status crossing's source_settled stuck at
1), which our own gls-clocks and gls-handshake checks catch. No mutant was
drawn in the new counter logic, so the fault cases above stand in for it.
Coverage reached 99.65% of lines and 99.13% of branches.
