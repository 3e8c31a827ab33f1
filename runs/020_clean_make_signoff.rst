Run 020: make signoff from a clean checkout, with the tile alignment
====================================================================

``THREADS=8 make signoff`` in a fresh clone, with ``build/`` linked to an
empty folder, started at c4a6083 beside runs 018 and 019. The clone was
brought forward by ``git pull`` twice while the tile was still being built,
before any cluster stage had started: to c9b279c (the tile alignment in the
hold stage) and to 5deaf54 (the replay of the power runs). So every cluster
stage and every own check ran with the scripts of 5deaf54; the tile's stages
do not read any file that these commits changed. Later commits changed only
documents, records and one comment in ``tests/gls/replay_tb.v``.

Times, beside the other runs: the tile to GDS with its views 59 minutes,
its sign-off 7 minutes (beside the cluster), the cluster to GDS 2 h 40 min
(through its first route 51 minutes after synthesis, ECO 56 minutes, hold
stage 49, finish and stream 3).

Results
-------

- Tile: ``SIGNOFF PASS ldpc_tile: 26 passed``, setup +9.8 ps at SS, hold
  +12.8 ps at FF, 7.11 mW, as in runs 012 and 016. Its ``final.v`` is the
  same file as theirs (SHA-256 07524cec...).
- Cluster: the ECO and hold stages made the edits of run 019 and gave the
  same ``final.odb`` (SHA-256 2cf6d26b...) and ``final.v``: one delay
  buffer in front of the top's tree in the ECO, one in front of the tile
  trunk in the hold stage, 39 hold buffers, no router marker; setup
  +21.0 ps at SS and hold +9.0 ps at FF in the flow's report.
- Cluster sign-off: ``SIGNOFF OPEN ldpc_cluster (not signed off): 28
  passed; open: goals``, setup +21.0 ps at SS, hold +9.0 ps at FF, clock
  skew 96.3 ps, power 81.96 mW, as in run 019. Its record in
  ``runs/signoff.csv`` is the same as run 019's.
- Own simulations (48 minutes): scan shift through every chain, SRAM
  enables and BIST, the three replays (REPLAY PASS at every edge) and the
  power ratios pass, with the figures of run 019: standard cells 3.950,
  22.938 and 69.771 mW, idle 5.7% and quarter load 32.9%, 413 pins
  unannotated. Every fault case of the simulations failed as it should.
- Own checks (20 minutes): every check passed. Flat hold +3.5 ps at FF,
  skew across the cluster 96.3 ps at SS and 63.6 ps at FF, static drop
  1.67% on VDD and 1.66% on VSS.
- Fault cases of the own checks (12 minutes): each failed as it should.

``scripts/signoff.sh`` ended with ``signoff: 9 passed, 0 failed`` after
5 h 1 min, beside runs 018 and 019, their sign-off and checks, and a CI dry
run for much of it.
