=============================================
LDPC decoder cluster: interface specification
=============================================

This document gives what is seen at the pins of ``ldpc_cluster`` and
``ldpc_tile``: ports, transfers, registers, resets, and the outcome wherever
requests meet on one address or resource. The function behind it is in the
specification. Pin sides and layers, the clocks' insertion delays and the port
budgets are in the integration notes.

Cluster ports
=============

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - dec_clk
     - in
     -
     - decoder clock, 1.0 GHz
   * - dec_rst_n
     - in
     - async
     - decoder reset, active low, at least 4 dec_clk cycles
   * - fab_clk
     - in
     -
     - register bus clock, 400 MHz
   * - fab_rst_n
     - in
     - fab_clk
     - bus reset, active low, released synchronously to fab_clk, at least 2
       fab_clk cycles
   * - in_valid
     - in
     - dec_clk
     - a beat is offered
   * - in_ready
     - out
     - dec_clk
     - a beat offered in this cycle is taken
   * - in_data[191:0]
     - in
     - dec_clk
     - 64 channel values; value k in bits 3k+2:3k
   * - out_valid
     - out
     - dec_clk
     - a beat is offered
   * - out_ready
     - in
     - dec_clk
     - the beat offered in this cycle is taken
   * - out_data[63:0]
     - out
     - dec_clk
     - 64 decisions
   * - out_last
     - out
     - dec_clk
     - marks beat 3 of a frame
   * - out_status[4:0]
     - out
     - dec_clk
     - {converged, updates[3:0]} of the frame, on all four beats
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - fab_clk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     - fab_clk
     - AHB-Lite slave outputs
   * - scan_en
     - in
     -
     - scan shift enable; 0 in functional mode
   * - scan_in[18:0], scan_out[18:0]
     - in, out
     - dec_clk, fab_clk
     - scan chains 0 to 15 (tiles, two each), 16 and 17 (top, dec_clk), 18
       (top, fab_clk); scan_out is 0 in the RTL and carries the chains only
       while scan_en is 1, so its functional value has no meaning

Channel input
-------------

A beat moves when in_valid and in_ready are both 1 at a rising edge of
dec_clk. A frame is four beats in order, beat b carrying the values of
variables 64b to 64b + 63. There is no frame marker: the cluster counts beats
from its last reset, so the first beat taken after dec_rst_n is beat 0 of
frame 0. in_valid may fall between beats of a frame. It may also fall before
its beat moves. in_data is only read when a beat moves.

Channel value bits: bit 2 is the sign (1 for a negative value, which stands
for the code bit 1), bits 1:0 the magnitude m (0 to 3).

in_ready is driven by a register. It is 0 only during dec_rst_n and until the
configuration has arrived after it (at most 32 dec_clk cycles after the later
release of dec_rst_n and fab_rst_n, while fab_clk runs), for two cycles after
a BIST start request reaches dec_clk, whether it is then started or refused,
while BIST runs, and whenever the two-entry input skid is full. The skid fills
when the next frame cannot be dispatched: its tile has no free buffer, 128
frames are in the cluster, or CONTROL.ENABLE is 0.

Decisions output
----------------

A beat moves when out_valid and out_ready are both 1 at a rising edge of
dec_clk. Frames leave in the order in which they came in, four beats each,
beat b carrying the decisions of variables 64b to 64b + 63 (bit i for variable
64b + i), with out_last on beat 3. While out_valid is 1 and out_ready is 0,
out_data, out_last and out_status hold. out_valid never falls before its beat
moves. out_ready may be 0 for any time; the cluster then stops taking input
once 128 frames are in it, and loses nothing.

out_status[4] is 1 when the frame's syndrome reached zero; out_status[3:0] is
the number of updates it took (0 to 15). A frame that reached the cap reports
15 and not converged.

The decoded frame is a function of its channel values, the configuration in
force when its decoding starts, its tile (frame number mod 8) and nothing
else. The reference model gives it.

Throughput
----------

With out_ready held at 1 and every frame at the cap, each tile takes a frame
every 36 cycles (32 to decode and 4 to load the next frame into its one
buffer), so the cluster takes 8 frames every 36 cycles, 56.9 values a cycle,
in steady state. A frame that converges after k updates releases its buffer in
cycle min(2k + 1, 29), and its tile takes the next frame 7 cycles later, so
the input rate, at most one beat a cycle, sets the throughput for k up to 12.

Register bus
============

The slave is AHB-Lite with zero wait states for accepted transfers. A transfer
is an address phase with ahb_hsel = 1, ahb_htrans[1] = 1 (NONSEQ or SEQ) and
ahb_hready = 1. It is accepted when the address is mapped, ahb_hsize is 2
(word) and ahb_haddr[1:0] is 0. Any other transfer gets an ERROR response and
has no effect: ahb_hreadyout = 0 and ahb_hresp = 1 in the first data-phase
cycle, then ahb_hreadyout = 1 and ahb_hresp = 1. IDLE and BUSY transfers get
OKAY with no wait. Outside its data phases, and during fab_rst_n, the slave
drives ahb_hreadyout = 1 and ahb_hresp = 0.

A write takes ahb_hwdata at the end of its data phase. Read data is valid in
the data phase and 0 outside it. A read in the address phase that follows a
write to the same register returns the written value. Writes to read-only
registers are ignored with OKAY. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x1
     - [0] ENABLE: new frames are dispatched
   * - 0x04
     - THRESHOLD
     - RW
     - 0x00
     - [5:0] T, signed
   * - 0x08
     - WEIGHT
     - RW
     - 0x0
     - [1:0] w - 1 (w = 1 to 4)
   * - 0x0C
     - NOISE_SHIFT
     - RW
     - 0x2
     - [1:0] arithmetic right shift of the noise sample
   * - 0x10
     - SEED
     - RW
     - 0x00000001
     - [31:0] LFSR seed
   * - 0x14
     - TILE_CLOCK
     - RW
     - 0x00
     - [7:0] force tile t's clock on; ORed with the automatic enable
   * - 0x18
     - STATUS
     - RO
     - see text
     - [0] DRAINED, [1] BIST_BUSY, [2] CONFIG_LOADED
   * - 0x1C
     - FRAME_COUNT
     - RO
     - 0
     - [31:0] frames released on out_*, wrapping
   * - 0x20
     - FAIL_COUNT
     - RO
     - 0
     - [31:0] released frames that did not converge, wrapping
   * - 0x24
     - BIST_CONTROL
     - WO
     - 0
     - [0] START: writing 1 requests a BIST run; reads 0
   * - 0x28
     - BIST_RESULT
     - RO
     - 0
     - [0] BUSY, [1] DONE, [2] PASS, [3] REFUSED, [4] FAIL_BANK,
       [10:5] FAIL_ADDRESS, [12:11] FAIL_BACKGROUND

Configuration
-------------

THRESHOLD, WEIGHT, NOISE_SHIFT, SEED, TILE_CLOCK, CONTROL and BIST_CONTROL
reach dec_clk over one handshake loop, which copies all of them together.
A tile loads the configuration in cycle 0 of each frame and decodes the whole
frame with it (R6).

- A frame whose first beat is taken on in_* 24 or more dec_clk cycles after
  the end of a write's data phase is decoded with the written value.
- An earlier frame is decoded with either the old or the new value, the same
  one for the whole frame.
- A frame never uses an older value than an earlier frame of its tile.

TILE_CLOCK bits only force a tile's clock on. They never stop a tile that has
work, so no setting can hang the cluster. CONTROL.ENABLE = 0 stops dispatch at
the next frame boundary; frames already in the cluster finish and leave. A
write to CONTROL.ENABLE takes effect for every frame whose first beat is taken
24 or more dec_clk cycles after the end of its data phase.

Counts and status
-----------------

FRAME_COUNT and FAIL_COUNT count in dec_clk, as each frame's last beat moves
on out_*, and reach fab_clk over a second handshake loop with STATUS and
BIST_RESULT. A read returns a value that these registers held at some time no
more than 20 ns (8 fab_clk cycles) before the read's address phase begins
(R5). So after the last frame of a burst has left, a read 8 fab_clk cycles
later returns the exact counts. The one exception is the first 20 ns after
fab_rst_n rises, when the fab_clk copy may still hold its reset value, so a
read returns either 0 or a value from the 20 ns before it.

STATUS.DRAINED is 1 when no frame is in the cluster and the input skid is
empty. STATUS.CONFIG_LOADED is 1 once the configuration has arrived in dec_clk
after the last dec_rst_n. STATUS.BIST_BUSY equals BIST_RESULT.BUSY.

BIST
----

Writing 1 to BIST_CONTROL.START requests a run. When the request reaches
dec_clk, at most 24 dec_clk cycles after the end of the write's data phase:

- If the cluster is drained and BIST is not running, BIST starts: BUSY = 1,
  DONE = 0, PASS = 0, REFUSED = 0, and in_ready stays 0 until it ends. At the
  end, BUSY = 0, DONE = 1, and PASS = 1 if no read miscompared. Otherwise
  PASS = 0 and FAIL_BANK, FAIL_ADDRESS and FAIL_BACKGROUND give the first
  miscompare. When both banks miscompare on the same read, FAIL_BANK is 0. The
  FAIL fields are undefined when PASS = 1.
- If the cluster is not drained, the request is refused: REFUSED = 1, and BUSY,
  DONE, PASS and the banks are unchanged.
- A request while BIST runs is ignored.

A run takes 2,560 dec_clk cycles of March operations (four backgrounds of
640). BUSY is 1 for 2,561 cycles and in_ready is 0 for 2,563. Frames offered
meanwhile wait at in_*. A write of 0 to START does nothing. A START written
after dec_rst_n and before STATUS.CONFIG_LOADED is 1 may be lost, so software
waits for CONFIG_LOADED before it starts BIST.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Own domain
     - Other domain and crossings
   * - dec_rst_n alone
     - All frames in the cluster and tiles are dropped, counts, valid bits,
       credits and BIST state clear, and frame numbering restarts at 0. No
       frame from before the reset is sent afterwards. in_ready and
       out_valid are 0 from the third dec_clk edge after dec_rst_n falls (the
       fourth if the fall meets the synchronizer's setup window), a cycle
       before the logic behind them enters reset. in_ready stays 0 until the
       configuration has arrived after the release.
     - Register values are kept. The crossings recover by themselves; the
       configuration arrives again without a write. A START that has not been
       started or refused when dec_rst_n falls is lost. Count reads return
       values from after the reset within 8 fab_clk cycles of its release.
   * - fab_rst_n alone
     - Registers take their reset values. A transfer whose address phase is in
       the first fab_clk cycle after release is taken.
     - Decoding goes on. Frames whose first beat is taken 24 or more dec_clk
       cycles after the release use the reset configuration. A BIST run that
       is going on completes, and its result can be read afterwards. A start
       request lost to the reset is not carried out. A write whose data phase
       ends less than 24 dec_clk cycles before fab_rst_n falls may be lost,
       and frames up to 24 cycles after the release may then use the value
       from before it.
   * - both
     - As above, in any order and overlap.
     -

During dec_rst_n the AHB-Lite slave keeps working.

Tile ports
==========

Every tile output is driven by a register. Every input is captured by a
register, except that ld_valid and ld_beat reach the beat clock gates through
one gate, ld_data goes straight into the buffer, and tile_id is static.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - dec_clk
     - in
     - gated tile clock
   * - dec_rst_n
     - in
     - registered reset from the top, active low
   * - tile_id[2:0]
     - in
     - tile number, static
   * - ld_valid
     - in
     - a beat is on ld_data for this tile
   * - ld_beat[1:0]
     - in
     - beat number within the frame
   * - ld_data[191:0]
     - in
     - 64 channel values, as in_data
   * - ld_free
     - out
     - one-cycle pulse: a channel buffer was released
   * - res_valid
     - out
     - the snapshot holds a frame (request), and beat valid during a transfer
   * - res_ready
     - in
     - one-cycle grant for a whole frame
   * - res_data[63:0]
     - out
     - decisions, beat b carrying variables 64b to 64b + 63
   * - res_last
     - out
     - marks beat 3
   * - res_status[4:0]
     - out
     - {converged, updates[3:0]}, on all four beats
   * - cfg_threshold[5:0], cfg_weight[1:0], cfg_noise_shift[1:0],
       cfg_seed[31:0]
     - in
     - configuration, loaded in cycle 0 of each frame
   * - busy
     - out
     - the tile has work and needs its clock
   * - scan_en, scan_in[1:0], scan_out[1:0]
     - in, in, out
     - scan; scan_out is 0 in the RTL

Load
----

The top sends a frame's four beats only when the tile has a free buffer, and
only in beat order. A beat on the port when ld_valid is 1 is written at that
edge. After beat 3 the buffer is full, and the frame can start in the next
cycle. The tile returns the buffer with one ld_free pulse in the cycle after
its release. The top starts with NUM_BUFFERS credits after reset.

Result
------

Seen at the tile's ports, with the grant in cycle G (res_ready = 1 for that one
cycle):

- res_valid is 1 while the snapshot holds a frame that has not been granted.
- Beats 0 to 3 are on res_data in cycles G + 2 to G + 5, with res_valid = 1,
  and res_last = 1 in cycle G + 5. res_status holds the frame's status in
  those cycles.
- From cycle G + 6 res_valid again means a request, for the next frame.
- The top grants only a tile whose res_valid it has seen outside such a
  window, and grants a tile again only after G + 5.

Clock and busy
--------------

The top stops a tile's clock only when the tile's busy output has been 0 and no
load is under way. busy is 1 while a buffer is being loaded or holds a frame, a
frame decodes, the snapshot is full or being sent, or an ld_free pulse is due.
Every tile output is a register, so busy follows these conditions one cycle
late.
After reset the top runs the tile's clock until the release has reached the
tile's reset register.
