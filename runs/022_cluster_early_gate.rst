Run 022: the early gate group delayed in the hold stage
=======================================================

``THREADS=8 make cluster-final`` on the routed cluster of run 016 (the
``6_route.odb`` of runs 017 to 020), with the flow scripts of the commit
that carries this record, alone on the machine. The cluster's synthesis
ran again, since ``flow/cluster.mk`` is one of its inputs, and gave the
same netlist, so the stages up to the route were not run again. The ECO ran
again, since ``flow/ldpc_cluster/tile_alignment.tcl`` is one of its inputs
(54 minutes); the hold stage took 40 minutes, finish and stream 4. Then, on
its final layout, ``signoff run signoff/ldpc_cluster.toml -j 7 --record``
(28 minutes) beside ``make -k own-sims``, ``make own-checks`` and ``make
own-checks-fault`` at 4 threads.

A first start stopped in the hold stage, in the second tile alignment:
``Error: eco_hold.tcl, 40 invalid command name "NULL"``. That alignment's
finer step (one clock buffer, removed again when it does not bring the
centres closer) had never been reached before, and it looked its buffer up
by the name it had asked for, to which ``insert_buffer`` appends a number.
It now finds the buffer as the driver of its loads. A probe session on run
019's ``6_eco_hold.odb`` took that branch once and left no buffer behind.

What changed
------------

Run 021 showed that the low end of the skew across the cluster is one gate
group, the 192 registers behind the clone of the dispatch's broadcast gate
(450.0 to 462.4 ps at SS against 464.8 ps for the next register of the top
and 465.6 ps for the first of a tile). The hold stage now delays the group
with the earliest register while all its registers lie before every other
register of the cluster and its earliest is more than half a delay step
ahead of them, and while the paths that its registers launch keep at least
the setup margin plus one step (``flow/ldpc_cluster/gate_alignment.tcl``),
and then lines the tiles up again. In the stage's log:

::

    eco_hold_tile_delay: 1 buffers of BUFx2_ASAP7_75t_L, -5.9 ps short at SS
    eco_hold_gate_delay: gate clone_1_u_dispatch.u_broadcast_gate.u_icg, registers 448.4 to 460.9 ps at SS, every other register from 463.3 ps (tiles from 465.6)
    eco_hold_gate_delay: one BUFx2_ASAP7_75t_L in front of clone_1_u_dispatch.u_broadcast_gate.u_icg, which was 14.9 ps ahead (worst launch slack 126.5 ps)
    eco_hold_gate_delay: gate g_bank\[1\].u_result_row.g_column\[0\].u_capture_gate.u_icg, registers 463.3 to 466.4 ps at SS, every other register from 465.6 ps (tiles from 465.6)
    eco_hold_gate_delay: the earliest group overlaps the others, no step
    eco_hold_again_tile_delay: 1.6 ps short at SS
    eco_hold_again_tile_delay_fine: one BUFx12_ASAP7_75t_L would leave -20.1 ps, not kept
    eco_hold: fast hold wns -11.6 ps before the repair
    [INFO RSZ-0046] Found 47 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 55 hold buffers.
    eco_hold: 57 cells added, 0 resized or moved, 114 nets on changed cells, 19715 nets routed again

The ECO made the same edits as in runs 019 and 020. The route passes of
the hold stage left 7,222, 745, 502, 2 and 0 markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 022
   * - sign-off setup WNS at SS
     - +21.0 ps
     - +22.6 ps
   * - sign-off hold WNS at FF
     - +9.0 ps
     - +9.6 ps
   * - skew across the cluster, flat, SS / TT / FF (own check)
     - 96.3 / 74.4 / 63.6 ps
     - 80.9 / 65.9 / 59.6 ps
   * - top's registers at SS, flat
     - 450.0 to 546.3 ps
     - 464.7 to 545.6 ps
   * - tile registers at SS, flat
     - 465.6 to 533.3 ps
     - 466.7 to 533.5 ps
   * - skew in each tile, SS / TT / FF
     - 55.0 / 46.3 / 41.4 ps
     - 55.0 / 46.3 / 41.4 ps
   * - flat hold WNS at FF, functional mode
     - +3.5 ps
     - +4.0 ps
   * - hold buffers of the hold stage
     - 39
     - 55
   * - top cell area (sign-off)
     - 2,997.1 um2
     - 2,998.4 um2
   * - router markers
     - 0
     - 0

Sign-off
--------

::

    SIGNOFF OPEN ldpc_cluster (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every group passed but goals, which holds the throughput goal
(``bench_values_per_cycle`` 56.89 against 63.9), pending by design. Power
81.96 mW. The figures are in ``runs/signoff.csv``.

Our own checks
--------------

- Netlist simulations (``make -k own-sims``, 4 threads): scan shift
  through all 19 chains, SRAM enables and BIST, the three replays (REPLAY
  PASS at every dec_clk edge of each window) and the power ratios pass:
  standard cells 3.953, 22.941 and 69.772 mW, idle 5.7% and quarter load
  32.9%, 413 of 1,054,886 pins unannotated. Every fault case of the
  simulations failed as it should.
- Own checks (``make own-checks``): every check passed. Flat timing in both
  modes at SS and FF, hold +4.0 ps at FF in the functional mode (from
  scan_in[2] into a tile's scan input, as in run 019); skew as in the table;
  SLVT 0%; every layout target; static drop at 1.25 times the workload's
  power 1.67% on VDD and 1.66% on VSS.
- Fault cases (``make own-checks-fault``): each check failed on its bad
  input, including the skew check with two corners missing.
