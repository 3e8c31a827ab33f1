Run 028: release sign-off of run 027
====================================

``signoff run signoff/ldpc_tile.toml --release -j 3`` and ``signoff run
signoff/ldpc_cluster.toml --release -j 5``, each with its own ``--out``
folder under ``/var/cache``, in the clone of run 027 on its final files,
with the configurations and limits of that run and the
``runs/signoff.csv`` that its sign-off steps recorded. The tile's run began
once the tile's recorded sign-off had passed and ran beside the cluster's
layout (about 15 minutes); the cluster's began once the cluster's recorded
sign-off had passed and ran beside the own simulations and checks (about 41
minutes).

::

    SIGNOFF PASS ldpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (record: 16 of
16 items for the tile, 24 of 24 for the cluster) and gave the figures of
run 027: tile setup +9.8 ps at SS, hold +12.9 ps at FF, 7.11 mW; cluster
setup +23.4 ps at SS, hold +8.2 ps at FF, 81.63 mW. Nothing was open in
either run, and neither configuration lists a fault case.
