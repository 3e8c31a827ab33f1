Run 029: flat timing against sign-off's reference registers
============================================================

Run 027 passed every step of ``make signoff`` but our own flat timing check,
which failed setup at SS by 4.8 ps on in_valid into
``u_input_stage.count[1]``. Sign-off read +23.4 ps on the same path.

Cause
-----

The constraints count each port budget from the register nearest the mean
clock arrival (``at_mean_arrival``). Where the tiles are hardened blocks, as in
sign-off's session, the flow and the hand-off SDC, that mean is taken over the
cluster's own registers. In the flat session the tiles are netlists, so the
same call took the mean over all 24,914 registers, 20,968 of them inside the
tiles. In run 027's flat arrivals that mean lies 22.7 ps after the top's at
SS (503.8 against 481.1 ps) and 20.1 ps at FF, and the pick was a register of
``u_tile3``. Every input budget therefore started later and every output
budget ended later than sign-off's, which the one input path with little
slack could not absorb.

Fix
---

``scripts/reference_pins.tcl`` loads the cluster's netlist with the tile's
timing view of the session's corner and the top's SPEF, reads the constraints
and writes the register picked for each clock. The flat session reads a copy
of the constraints in which each pick is that register, with the clocks
propagated as the pick would have done, and stops if a clock is left ideal or
a register is missing. A first try without the propagation passed setup at
SS by 62.1 ps on ideal clocks. That is why the session now stops on an ideal
clock, seen to fail once on a copy of the script without the propagation.
``own-flat-references-fault`` fails on a missing tile view and on a register
that the netlist lacks.

The skew check also counted the two SRAM clock pins among the registers,
because ``all_registers`` returns them. They are now written as SRAM pins
only (24,914 registers). Both lie inside the spans, so no skew figure moved.

The run
-------

``THREADS=8 make signoff`` in the clone of run 027 with its build, started at
fad64e8 and brought forward to 95c464c (the SRAM pins) during the own
simulations, before the own checks began. The tile's views were written
again, because ``flow/common/hold_view.tcl`` had changed after run 027 (154fe5e).
They came out byte for byte the same, so no stage of the cluster ran.

::

    tile passed 73
    cluster passed 3
    signoff-tile passed 392
    signoff-cluster passed 1424
    own-sims passed 1437
    own-checks passed 1343
    own-checks-fault passed 652
    signoff: 9 passed, 0 failed

``SIGNOFF PASS ldpc_tile`` (27 passed) and ``SIGNOFF PASS ldpc_cluster`` (29
passed) with the figures of run 027.

.. list-table:: Flat timing, worst slack in ps
   :header-rows: 1

   * - Session
     - Run 027 setup
     - Run 029 setup
     - Run 027 hold
     - Run 029 hold
   * - func SS
     - -4.8
     - +9.8
     - +31.8
     - +31.8
   * - func FF
     - +157.5
     - +181.4
     - +8.2
     - +8.2
   * - shift SS
     - +416.5
     - +416.5
     - +58.7
     - +58.7
   * - shift FF
     - +461.3
     - +461.3
     - +11.9
     - +11.9

The worst setup path at SS now lies inside the tiles, ``noise_shift[1]``
into ``node[118].u_node.decision``, at the +9.8 ps of the tile's own
sign-off. Flat hold at FF equals sign-off's +8.2 ps. At SS the flat session
counted dec_clk from ``u_input_stage.g_entry[1].beat_data[145]`` and sign-off
from ``g_bank[0].u_reorder.g_status[13].entry[1]``; in the flat arrivals the
two lie 0.5 ps apart. At FF they were
``g_bank[0].u_reorder.g_status[43].entry[2]`` and
``u_config_crossing.dest_data[0]``, 0.3 ps apart. On fab_clk both picked
``u_ahb_regs.seed[7]``.

The flow's reference registers
------------------------------

A probe (an OpenROAD session not part of ``make``) read the routed databases
of run 027, the ECO stages' input, with the SDC read before their SPEF, as
every stage does, and after it, and wrote the registers that the port
budgets count from.

.. list-table:: Reference register from the mean with wires, ps
   :header-rows: 1

   * - Level, clock
     - SDC before SPEF, SS
     - FF
     - SDC after SPEF, SS
     - FF
   * - cluster, dec_clk
     - +10.7 (``u_mbist.pending``)
     - +3.3
     - +0.2
     - -0.2
   * - cluster, fab_clk
     - +7.3 (``u_status_crossing.dest_data[17]``)
     - +4.3
     - +0.2
     - 0.0
   * - tile, dec_clk
     - +0.6 (``levels[12]``)
     - +2.1
     - +0.1
     - +0.1

The cluster's stages repair its ports against budgets up to 10.7 ps from
sign-off's. Reading the SDC after the parasitics would change every stage
from global route on at both levels and needs a new build of both. It was
not done in this run.
