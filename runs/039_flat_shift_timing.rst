Run 039: flat timing in the shift mode with every register timed
================================================================

Why
---

In the shift mode scan_en is held at 1, and the kit's ICG cells put the
condition ``(ENA) + (!ENA * SE)`` on their CLK to GCLK fall arc beside an
arc without a condition. OpenSTA then takes the conditional arc as the one
that applies and disables the other as its default, so no rising edge passed
any clock gate. Our flat shift sessions (runs 029, 030, 033 and 036) and the
register pick before them read the kit's SEQ views as shipped, and so timed
only the top's ungated registers and the ports, while each session judged
WNS and TNS alone. The shift figures of those runs (hold +58.7 / +11.9 ps at
SS / FF on release 1.1, +58.2 / +11.6 ps on release 1.2) rest on that.

What changed
------------

- ``scripts/icg_liberty.py`` writes a run-time copy of each SEQ view with that
  condition removed from the GCLK timing group of all ten ICG cells (power
  groups unchanged). ``scripts/kit_timing.tcl`` reads the kit with these
  copies; the flat session (``scripts/flat_timing.tcl``), the register pick
  (``scripts/reference_pins.tcl``) and the hand-off SDC
  (``flow/handoff/sdc.tcl``) read it.
- Each flat session judges two more items: clocks (every register has a data
  pin with a finite setup or hold slack) and endpoints (``check_setup`` counts
  no clock pin without a clock and no unconstrained endpoint).
- ``tests/flat_timing/run.sh`` (CI): four cells at FF in the shift mode.
  Mended: hold -61.9 ps on the first flop's SI. Shipped: hold +6.1 ps on the
  gate's enable alone, clocks and endpoints items fail. With 100 ps of minimum
  input delay all pass. It failed, as it should, with the clocks item forced
  to pass.

How it was run
--------------

The machine was new and its build folder empty. A clean clone of 31b3ea9,
with its build folder a link to a new folder under ``/var/cache``, ran
``make THREADS=8 eco``: the tile, the released cluster (release 1.1) and
ECO 1 (release 1.2) from the committed files. That commit holds none of the
changes above, and none of them is an input of a layout stage. The sessions
ran from the working tree, with the scripts of the commits named below, on the same build
folder, by the ``own-flat-session-*`` targets (``make`` names no layout file
as their prerequisite), one sta session each, side by side.

The build took about 4 h 15 min: the tile with its slow view 1 h, the
released cluster 2 h 25 min, ECO 1 50 min. Its figures equal those of runs
027, 032 and 036 (flow reports, setup at SS / hold at FF): tile final
+9.8 / +14.0 ps; released cluster at global route -36.6 / -0.5 ps, ECO stage
+11.8 / -4.9 ps, final +12.5 / +10.0 ps, tile clock pins 247.1 to 252.6 ps
at SS; ECO 1 edit stage +26.3 / +5.0 ps, final +24.5 / +7.4 ps.

Release 1.1 (build/ldpc_cluster), scripts of 15a4d40
------------------------------------------------

.. list-table:: Flat sessions, slack in ps
   :header-rows: 1

   * - Session
     - Registers timed
     - Setup
     - Hold
     - Before (run 030)
   * - func SS
     - 25,116 of 25,116
     - +9.8
     - +31.8
     - +9.8 / +31.8
   * - func FF
     - 25,116 of 25,116
     - +181.4
     - +8.2
     - +181.4 / +8.2
   * - shift SS
     - 25,116 of 25,116
     - +416.5
     - +31.8
     - +416.5 / +58.7
   * - shift FF
     - 25,116 of 25,116
     - +461.3
     - +8.2
     - +461.3 / +11.9

Every session passed all six items; ``check_setup`` counted no clock pin
without a clock and no unconstrained endpoint. The worst shift hold at FF is
ahb_hwdata[9] into ``u_ahb_regs.seed[9]`` (fab_clk, behind a clock gate),
+8.2 ps, the functional mode's figure. Shift setup is unchanged: its worst
path (dec_rst_n into the reset synchronizer) has no gate.

The shift pick now names the functional mode's registers at each corner (at
SS dec_clk counts from ``u_input_stage.g_entry[1].beat_data[145]`` and
fab_clk from ``u_ahb_regs.seed[7]``). The clock arrivals of the 24,916 dec_clk register
and SRAM clock pins are the same to 0.0 ps in the shift and functional
sessions at SS and at FF, so with the copies the shift mode's clock paths
are those of the functional mode with every gate open.

Fault case (``make own-flat-icg-fault``, the shipped views): the shift
session at FF failed on the clocks item, 25,048 of 25,116 registers untimed
(top 4,080, each tile 2,621), and on the endpoints item (49,242
unconstrained endpoints), while hold read +11.9 ps, run 030's figure. The
target passed.

Hand-off SDC of release 1.1 (``make build/handoff/ldpc_cluster_shift.sdc``,
after the tile's typical view): the shift SDC counts dec_clk from
``g_bank[1].u_collector.g_quarter[1].quarter_data[59]`` (-0.6, +0.2 and
+0.5 ps from the mean at SS, TT and FF) and fab_clk from
``u_ahb_regs.seed[7]`` (within 0.2 ps), the functional SDC's registers;
before, it counted dec_clk from ``tile_clock_enable[5]`` (6.7 ps from the
mean of the ungated registers, run 027). With the gates as shipped 68 of
the 25,116 registers had a timed data pin.

Release 1.2 (build/eco1/ldpc_cluster), scripts of 15a4d40
----------------------------------------------------------

.. list-table:: Flat sessions, slack in ps
   :header-rows: 1

   * - Session
     - Registers timed
     - Setup
     - Hold
     - Before (runs 033 and 036)
   * - func SS
     - 25,212 of 25,212
     - +9.8
     - +31.4
     - +9.8 / +31.4
   * - func FF
     - 25,212 of 25,212
     - +186.8
     - +7.4
     - +186.8 / +7.4
   * - shift SS
     - 25,212 of 25,212
     - +417.3
     - +31.4
     - +417.3 / +58.2
   * - shift FF
     - 25,212 of 25,212
     - +461.7
     - +7.4
     - +461.7 / +11.6

Every session passed all six items. The worst shift hold at FF is
``u_status_crossing.hold[46]`` into ``u_output_stage.frame_count[14]``,
+7.4 ps, one of ECO 1's eight endpoints below the flow's 10 ps margin and
the functional mode's figure. The five worst hold paths of each clock in
the session's report all lie in the top.
The shift picks equal the functional ones at both corners, and the clock
arrivals of the 24,980 dec_clk register and SRAM clock pins are the same to
0.0 ps in both modes at SS and FF.

No shift miss showed on either release, so no layout change was made.

The hand-off SDCs of release 1.2 were written again on its files (``make
build/eco1/handoff/ldpc_cluster_shift.sdc
build/eco1/handoff/ldpc_cluster_func.sdc HANDOFF=build/eco1/handoff
HANDOFF_CLUSTER=build/eco1/ldpc_cluster``): both modes count dec_clk from
``g_bank[1].u_collector.g_quarter[1].quarter_data[43]`` (-0.7, +0.2 and
+0.6 ps from the mean at SS, TT and FF) and fab_clk from
``u_ahb_regs.seed[18]`` (within 0.1 ps).

Not run here: ``make own-checks`` as a whole (skew, SLVT, layout and drop
on these files; their inputs are the functional sessions, whose figures are
unchanged), the simulations, the sign-off command, and ``make
handoff-check``.

CI
--

``.ci/run`` on a clean clone of 5267d25 with an empty HOME at THREADS=8:
22 of 22 steps passed in 11 minutes, the new four-cell test among
them (6 s).
