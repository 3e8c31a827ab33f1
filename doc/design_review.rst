=======================================
LDPC decoder cluster: design review log
=======================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the plan as it then
stood. Each row gives the failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The energy term without the channel sign flips a correct -7 with three
       satisfied checks (E = -1 for T = 0, w = 2), so every -1 node goes to +1
       and frames report converged on the all-ones word. A model from the same
       formula agrees, and an all-zero codeword bench cannot see it.
     - serious
     - E = x*c*(2m+1) + w*sum + q. Benches use random codewords.
     - test=random (every frame against the model, decode rate at high SNR);
       the model's own check fails with the sign left out
   * - R2
     - (a) After dec_rst_n with out_ready low, reorder valid bits behind a
       gate that only writes and reads open keep their values, and ten old
       frames are sent. (b) The tile's own reset register still holds
       "asserted" when its gate closes, so the first load edge is a reset
       edge and drops beat 0.
     - serious
     - Every gate enable is ORed with its domain's reset, and a tile's gate is
       held for the two cycles that the release needs to reach the tile.
     - test=resets, seeds 4 and 5 (each reset alone and both together in
       mid-traffic with out_ready low)
   * - R3
     - With fab_rst_n through a two-stage synchronizer, the slave is still in
       reset at the end of the first address phase, so the first write is
       dropped and a read returns 0 with OKAY.
     - serious
     - The slave uses fab_rst_n directly as a timed synchronous reset.
     - test=resets (write and read-back in the first cycle after release)
   * - R4
     - With one buffer released after the last check and a registered credit
       loop, a tile takes 39 cycles a frame, about 52 values a cycle.
     - serious
     - The buffer is released after update 15 (cycle 29): 36 cycles a frame
       with one buffer, about 57 values a cycle. The first synthesis set
       NUM_BUFFERS to 1 (specification, Sizing).
     - test=workload (values_per_cycle figure)
   * - R5
     - Single events passed into fab_clk at full load (one frame every 4 ns)
       lose about every second frame from the counts.
     - moderate
     - Counts in dec_clk at the output stage, copied to fab_clk over a
       handshake loop. A read is at most 8 fab_clk cycles old.
     - test=registers (exact counts after a full-load burst)
   * - R6
     - A threshold write reaches dec_clk at a phase-dependent cycle, so a
       frame in mid-decode uses the old value for some updates and the new
       one for the rest.
     - moderate
     - Tiles load the configuration in cycle 0 of each frame. A frame taken
       24 or more cycles after the write uses the new value.
     - test=config
   * - R7
     - With the seed and tile number mapped one to one into an LFSR, one seed
       leaves some tile's LFSR at zero, and the bit-exact model copies it.
     - moderate
     - Seeding forces bit 70 of every LFSR to 1.
     - test=config (seed 0 and a seed that zeroes the low state bits)
   * - R8
     - A pre-sum register added after the outline is fixed needs an 83 um
       tile in place of 75 um and about 2 mW a tile.
     - moderate
     - Decided from the first placed timing, before the outline is fixed.
     - run 002 (first placed tile, -7.0 ps at SS without the register)
   * - R9
     - M5 and M7 are vertical and the SRAM blocks M1 to M4, so out_* can
       cross bank 1 only on M6, and default pins on M4 land inside the
       obstruction.
     - moderate
     - out_* pins on the east edge on M6, routed over bank 1 on M6.
     - floorplan check in CI; cluster routing (runs 007 and 009)
   * - R10
     - With a checkerboard at 50 um each rail has one bump per 5,000 um2, and
       the top's share of 1.85% holds only below about 0.9 W/mm2 (an
       estimate from scaling the kit's measured case).
     - moderate
     - The tile gets 0.3% and the top 2.05%. The top's drop is checked on the
       placed grid with estimated tile currents before routing.
     - our own drop check on the placed cluster, which found the spine's
       outer rows short of vias (fixed in the power grid stage); sign-off ir
       at both levels (runs 009 and 010)

Second review
=============

These cases were found by reading the plan, and each held for it. The
specification now settles each one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A registered res_valid/res_ready handshake on a shared row bus loses a
       beat when ready falls while the tile shows beat 1, or takes a beat
       twice if the tile waits for the captured ready. The peak workload
       never contends, so it cannot show this.
     - serious
     - res_ready is a one-cycle grant for a whole frame. The tile sends four
       consecutive beats, which the top always takes, and the row arbiter
       reserves the collector cycles so that frames never overlap.
     - test=tiles (groups of one row finishing together)
   * - C2
     - If a TILE_CLOCK bit were an enable, clearing it stops a tile that will
       still receive frames. Its frame never arrives in the reorder store,
       and the in-order output hangs until reset.
     - serious
     - TILE_CLOCK bits only force a clock on, ORed with the automatic enable.
     - test=tiles (bits cleared and set under traffic)
   * - C3
     - The plan did not say when the LFSRs are seeded or stepped, so the
       second frame of a tile got different noise in the RTL and in a model
       that restarts per frame.
     - moderate
     - Every frame restarts the LFSRs from its seed and tile in cycle 0, and
       they step once in each update cycle only.
     - test=tiles (frame 8 repeats frame 0 on tile 0), test=random

ECO 1 review
============

The plan of ECO 1 (ITERATION_COUNT, after release 1.1) was reviewed once, from
the requirements and the plan. The plan was fixed for each finding before the
patch and the ECO scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clock gate of its own on a tree leaf puts a gate and a buffer stage,
       about 67 ps at SS, behind that leaf. Behind the out_* port registers'
       leaf (up to 504.7 ps) the new registers land near 572 ps, behind the
       result rows' leaf (542.6 ps) near 610 ps, both outside the window of
       442.6 to 553.1 ps that 100 ps of skew allows. Behind the flag gate, a
       frame whose last beat moves with nothing queued is not counted,
       because that gate is closed then.
     - serious
     - The counter shares the frame count's gate, whose enable (frame
       released, or reset) is exactly its own. The new registers hang on the
       same leaf nets as the frame count, hold and copy registers of the same
       bit, and hold is repaired at every endpoint on the extracted wires.
     - Own skew check at SS, TT and FF on the ECO'd cluster (run 033:
       89.4, 72.2 and 66.5 ps); test=idle and test=quarter (isolated frames,
       exact counts after each)
   * - E2
     - At the peak rate ITERATION_COUNT wraps every 1.29 s against 17.2 s
       for FRAME_COUNT. Reads 2.0 s apart with every frame at the cap give a
       mean of 5.34 in place of 15, and a dec_rst_n between the reads gives
       about 1.
     - moderate
     - The interface specification limits the two reads of a mean to less
       than 1.28 s apart and states that an interval holding a dec_rst_n
       gives no mean. No reset count is added, since firmware issues the
       resets.
     - Wrap bench (count started near 2^32 through the bench, in CI);
       test=resets (dec_rst_n in mid-traffic, counts restart at 0)
   * - E3
     - The finish stage fills every gap with filler, so an ECO that moves and
       removes nothing cannot legalize about 300 new cells, and new cells
       without a global connect fail the grid check and LVS.
     - moderate
     - The ECO takes the filler out, legalizes the new cells with every
       released cell locked, fills again and connects every supply pin.
     - Sign-off of the ECO configuration: frozen (placement, pins, pin order,
       outline, ports), grid, drc and lvs (run 033, all pass)
