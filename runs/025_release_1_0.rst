Run 025: release sign-off of run 024
====================================

``signoff run signoff/ldpc_tile.toml --release -j 4`` and ``signoff run
signoff/ldpc_cluster.toml --release -j 6``, each with its own ``--out``
folder, in the clone of run 024 on its final files (the tile's after the
first pass of run 024, the cluster's after its third), with the
configurations and limits of 091ff86 and the ``runs/signoff.csv`` that run
024 recorded. The tile's run ran beside the cluster's ECO, the cluster's
beside the own simulations of run 024.

::

    SIGNOFF PASS ldpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (record: 16 of
16 items for the tile, 24 of 24 for the cluster) and gave the figures of
run 024: tile setup +9.8 ps at SS, hold +12.9 ps at FF, 7.11 mW; cluster
setup +13.4 ps at SS, hold +7.7 ps at FF, 81.96 mW. The tile's run took
about 20 minutes, the cluster's about 32.

Nothing was open in either run, and neither configuration lists a fault
case, so the release bars added no item to those of the ordinary runs.
