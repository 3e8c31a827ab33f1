Run 027: make signoff from a clean checkout, one pass
====================================================

``THREADS=8 make signoff`` in a fresh clone of the repository with
``build/`` a link to a new, empty folder under ``/var/cache``, started at
834972b (the fast views' earliest clock-to-output and the clock tree
stage's removal of unloaded buffers, run 026). It ran once, from the empty
build to the last own check, with no stage run again.

The clone was brought forward twice while the tile's first stages ran, each
time by ``git pull`` to a commit that changed no script of a stage that had
already run or was running:

- to fb41d9f at 02:15, during the tile's detailed route: the flat timing check
  (``scripts/stitch_spef.py``, ``scripts/flat_timing.tcl``,
  ``flow/checks.mk``), the run 026 record and documents;
- to 32aaaeb at 02:26, during the same route: the fast
  view's script (``flow/common/hold_view.tcl``), which first ran in the
  tile's views step at 02:51.

154fe5e, committed at 02:52 as the tile's views were written, changes
only how ``flow/common/hold_view.tcl`` writes the moved tables back (from
the last pin in the file to the first) and adds a check that the rewritten
view differs from the model only in its numbers. The tile's fast view of
this run is byte for byte the one that 154fe5e's script writes from the
same routed tile (compared with ``cmp``), so every stage of this run read
what it would have read at 154fe5e. The hand-off views and their read-back
(below) were made at the documents' commit after this run, from this run's
final files.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (8 threads)
   * - tile: synthesis to GDS and views
     - 49 min (detailed route 26 min, ECO 15 min)
   * - tile sign-off, with ``--record``
     - 6 min
   * - cluster: synthesis to GDS
     - 2 h 29 min (place to CTS 8 min, detailed route 45 min, ECO 52 min,
       hold stage 39 min, finish 2 min)
   * - cluster sign-off, with ``--record``
     - 24 min, beside the own simulations
   * - own simulations, own checks, their fault cases
     - see below

The tile
--------

The tile's ``final.odb`` is byte for byte that of run 024, since no input of
its stages changed; its SPEF differs only in the date line. ``signoff run
signoff/ldpc_tile.toml --record``:

::

    SIGNOFF PASS ldpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +9.8 ps at SS, hold +12.9 ps at FF and 7.11 mW, as in run 024.
The views step moved 150 clock-to-output tables of the fast view to the
earliest arrival (4.8 to 8.5 ps earlier).

The cluster
-----------

.. list-table:: The flow's own reports (both corners in one session)
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Notes
   * - CTS
     - \-
     - \-
     - 32 unloaded buffers removed; gate group means 423.1 to 477.5 ps at
       SS after the moves (run 024: 489.4)
   * - global route
     - -36.6
     - -0.5
     - 149 hold buffers (run 024: 29); the misses are input ports
       (``out_ready``, ``in_valid``) against the port budgets' reference
       register, which the stage picks before any parasitics (``flow``
       document, Open items)
   * - ECO
     - +11.8
     - -4.9
     - 154 cells added (112 hold buffers), 202 nets routed again, 0
       markers
   * - hold stage
     - \-
     - \-
     - one delay buffer in front of the tiles' trunk (20.7 ps short at SS),
       no top delay, one buffer to BUFx6f for slew, 9 hold buffers, 54 nets
       routed again, 0 markers
   * - final
     - +12.5
     - +10.0
     - 25,010 cells, 76,504.9 um2 with the macros

``signoff run signoff/ldpc_cluster.toml --record``, beside the own
simulations:

::

    SIGNOFF PASS ldpc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +23.4 ps at SS, hold +8.2 ps at FF, 81.63 mW, wire length
315,828 um and cell area 2,989.3 um2 outside the macros. Every check of the
command passed, drc and lvs with the bank as an empty cell.

Own simulations and checks
--------------------------

``make own-sims`` passed in 54 minutes: scan shift through every chain of
the tile and the cluster (19 chains), SRAM enables (none in 600 idle cycles,
6.25% at quarter load) and BIST on the final netlist, and the power ratios
on the routed cluster with 418 of 1,054,800 pins without activity: idle
3.62 mW and quarter load 22.61 mW against 69.44 mW of standard-cell power
at full load (5.2% and 32.6%).

``make own-checks`` (29 minutes) failed on one item:

::

    FAIL  setup func slow: WNS -4.8 ps, TNS -4.8 ps

on in_valid into ``u_input_stage.count[1]``. The flat session counts the
port budgets from the mean clock arrival of all 24,916 registers, the tiles'
included, so its reference register is one of ``u_tile3``'s (542.5 ps at
SS). Where the tiles are hardened blocks, as in sign-off's session, the
constraints' helper leaves them out of the mean. Every other item passed:
flat hold +31.8 ps at SS and +8.2 ps at FF (sign-off's figure), flat setup
+157.5 ps at FF, shift mode +416.5 and +461.3 ps setup, +58.7 and +11.9 ps
hold; no load outside its driver's network in any session; skew in each tile
53.3, 44.5 and 39.4 ps and across the cluster 89.4, 69.2 and 62.2 ps at SS,
TT and FF; SLVT 0%; every layout target; static drop 1.61% on VDD and 1.59%
on VSS at 99.31 mW. ``make own-checks-fault`` (14 minutes) then passed:
every fault case failed its check, the flat timing case on 33,549 drivers
and 322 loads in ``u_tile3`` (and the 75 top loads of its outputs) and in no
other tile. ``scripts/signoff.sh`` ended with ``signoff: 8 passed, 1
failed`` (own-checks).

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran at 154fe5e on this run's
final files, from the main checkout with ``HANDOFF_TILE`` and
``HANDOFF_CLUSTER`` set to this run's build. The views built, the cluster's
fast view with 250 clock-to-output tables moved to the earliest arrival, and
the read-back passed its 21 items. ``make handoff-check-fault`` failed each
damaged view for its own reason.

What it decided
---------------

Both levels are signed off from one pass from an empty build, and the flat
hold miss of run 024 is gone: flat timing and sign-off now read the same
hold at FF (+8.2 ps). One own check fails, on which registers a
hierarchical block's port budgets count from; the flow itself picks its
reference before its parasitics (``flow`` document, Open items). Release
1.0 was signed off on these files (run 028).
