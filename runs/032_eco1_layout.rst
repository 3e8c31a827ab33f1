Run 032: ECO 1 on the released cluster
======================================

``make eco`` at 8 threads in ``/work/main``, with ``build/`` holding a copy
of run 027's build (the released final database of release 1.1, not built
again), at commits 98922c0 and b25f6a7 and the working tree between them.
The patched copy's synthesis took under a minute. Three routes that stopped
or failed decided the scripts:

- Try 1 ran the edits in one session and the global route in the next. The
  scan stitch joined each new group to the chain's last register itself,
  which left the buffers that led to three chains' output buffers without
  loads, and the detailed router stopped on them::

      [ERROR DRT-0222] Pin _20085_/Y is not visited by any guide

  The groups now start after those buffers.
- Try 2 converged to no markers but stopped on ``eco_route: unrouted nets
  after the ECO route``: the new nets had no guides, since the global route
  follows only connections made after its incremental start. The edit stage
  now opens that window before its first edit and closes it with the global
  route, as the cluster's own ECO does; the route stage runs the detailed
  router alone.
- Try 3 routed with no markers (setup +22.8 ps at SS, hold +7.0 ps at FF on
  our extraction), but the hold stage found 17 slew violations: the four
  out_status registers, about 100 um east of the counter, drove its first
  bits unbuffered (437 ps at SS against 320 ps), because repair leaves
  released nets alone. Its ``repair_design`` then stopped on a net of the edit
  stage (RSZ-0074, a global route tree that reached one of two pins), and
  OpenSTA's fanout count crashed in the same session. The edit stage now
  puts a lead buffer beside each released driver more than 20 um from a new
  cell that it drives (34 of them), and the hold stage repairs slew only
  where the extracted wires break a limit, without the fanout count.

An earlier edit, with each new cell at the mean of everything it joins,
spread the counter between the frame count (x = 201 to 206 um) and the
out_status registers (x = 293 um) and read -311 ps of setup at SS after
repair. New registers now start on the released register of the same bit
and other new cells at the mean of the new cells they join: +26.3 ps before
repair.

The fourth pass (edit, route, hold, finish and stream, about 45 minutes):

::

    eco: 348 cells added, 264 from the patched synthesis and 84 by hand
    eco: 117 new inputs moved to a nearer copy of their released net
    eco: 34 lead buffers beside released drivers
    eco: chain 16 gains 32 registers after g_bank\[0\].u_reorder.g_status\[42\].entry\[2\]$_DFF_P_
    eco: chain 17 gains 32 registers after g_bank\[1\].u_reorder.valid\[56\]$_SDFFE_PP0P_
    eco: chain 18 gains 32 registers after u_status_crossing.dest_data\[32\]$_SDFF_PN0_
    eco: 484 changed nets, 40 nets for pins at risk, 135 wired nets routed again
    eco_hold: 0 slew and capacitance violations on the extracted wires
    router DRC markers 0

The detailed route took 33 minutes. The hold stage changed nothing: eight
endpoints lie between 7.4 and 10 ps of hold slack at FF, among them the scan
input of ``u_output_stage.frame_count[14]``, whose capture clock the new
registers on its leaf net made later. Their nets are released ones, which
the stage does not touch, and hold is met there.

.. list-table:: Flow reports, released final (run 027) and ECO'd final
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - cells (fill apart)
     - 25,010
     - 25,399
   * - cell area (um2)
     - 76,504.9
     - 76,564.2
   * - setup WNS at SS (ps)
     - +12.5
     - +24.5
   * - hold WNS at FF (ps)
     - +10.0
     - +7.4
   * - skew across the cluster at SS / FF (ps)
     - 89.4 / 62.2
     - 89.4 / 65.9
   * - router DRC markers
     - 0
     - 0

The released report read its constraints before the parasitics and the
ECO's after them, so port paths count from different registers: the input
hold at FF and output setup at SS moved by that (the flow's open item), not
by the ECO. Sign-off and our checks on these files are in run 033.
