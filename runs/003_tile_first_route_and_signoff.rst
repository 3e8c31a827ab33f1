Run 003: the tile to GDS and its first whole sign-off
=====================================================

The placed tile of run 002 went through the clock tree, global route,
detailed route, fill and GDS (``make tile-final``, 6 threads), and then the
whole sign-off of the tile (``signoff run signoff/ldpc_tile.toml``, 4 cores,
31.5 minutes). The flow's own figures are with both corners in one session
and no OCV on the skew; the sign-off figures are the command's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Skew SS (ps)
     - Notes
   * - clock tree
     - +5.7
     - +4.9
     - 47.8
     - LVT BUFx12 tree, mean insertion 277 ps at SS
   * - global route
     - +2.9
     - +4.6
     - 47.5
     - no overflow, 39.6% of resources
   * - detailed route, extracted
     - -6.8
     - +3.6
     - 52.2
     - 0 router markers after 9,955, 2,008 and 1,652 in the first passes
   * - sign-off
     - -6.757
     - +1.196
     - \-
     - 3 of 5,253 endpoints miss setup

Sign-off passed lock, design, size, equiv, rtl, structure, crossings,
placement, grid, routing, drc, lvs, corners, parasitics, clocks, sdc,
constrained and exceptions. It failed:

::

    slack       setup/func/SS: -0.006757 ns, u_checks.syndrome[13]$_DFF_P_/QN to node[1].u_node.decision$_DFF_P_/D
    electrical  slew/func/SS: 9 pins over; worst u_noise.lfsr[11].state[38]$_DFF_P_/SE 0.3372 ns (at most 0.32)
    bench       test=resets: FRAME_COUNT reads 34, which it never held in the 20 ns before the read
    gatesim     final/test=workload: scan_out is 09694, expected 0 in the RTL
    record      runs/signoff.csv has no row for ldpc_tile

Causes:

- The setup miss is the syndrome register's SDFHx1 driving 23 loads at a
  277 ps slew. Repair did not size it because the scan flops are in the
  don't-use list during repair. The fix is an ECO on the routed database.
- The slew miss is the scan_en buffer chain, which the flow builds as a chain.
- The bench's reset run reads the counts within 16 ns of fab_rst_n, which the
  interface specification now excepts; the bench is being brought in line.
- The bench compares scan_out with the RTL's tied-low value, but the netlist
  drives the stitched chains there. scan_out is an inserted port and is not
  the bench's to compare.
- coverage, mutants, power and ir did not run, because a bench run failed.

Hold at FF is +1.2 ps at sign-off, short of the margin of about 10 ps that the
cluster's flat timing wants inside a tile.

The clock tree stage took 2 minutes, global route 3 and detailed route 56 at
6 threads, fill and the final files 2.5, and the views of the three corners
1.7 at 4 threads. Global routing used 39.6% of the resources (M2 57.6%, M3
58.2%, M6 2.8%), the detailed route ended at 263,570 um of wire, and fill
added 140,839 cells.

The tree's buffers were chosen in trials of the tree alone on the placed tile
(SS only, no repair). LVT BUFx12 gave a mean insertion delay of 281 ps and a
skew of 48 ps, against 347 ps and 52 ps with RVT buffers and balanced levels,
and with LVT buffers ``-balance_levels`` changed neither figure. A trial that
let repair size the SDFH flops from the clock tree on raised setup at the
clock tree from +5.7 to +11.0 ps but read +2.3 ps at global route, against
+2.9 ps without it, so the sizing was left to the ECO.

This run's views were written with the full SDC and ``set_drive 0`` on every
input, which leaves the SDC's driving cell in every arc. Their fast view gave
busy a clock-to-output of 251.3 ps at the smallest load, and a fast view
written from the same database without the driving cell gave 241.8 ps.

The test=resets failure above (FRAME_COUNT 34) was later traced to
``ldpc_handshake``, seen from both sides. While dec_clk is in reset, the
fab_clk side loads its hold register once more and then waits for an
acknowledge that the reset side does not give, so a write later in the reset
never reached the hold register, and the first copy after the release carried
the old value (test=resets +seed=5 at 14,689.5 ns, frame 0 decoded with the
SEED value written before the reset, 0x0BADF00D). The status crossing failed
the same way after fab_rst_n (test=resets +seed=4 at 947.1 ns, FRAME_COUNT 34
where 51 frames had left). The receiving side now takes its first copy after
its own reset as a handshake only (commit d032677), and all twelve runs pass.
