Run 031: release sign-off for release 1.1
=========================================

``signoff run signoff/ldpc_tile.toml --release -j 3`` and ``signoff run
signoff/ldpc_cluster.toml --release -j 5``, each with its own ``--out``
folder under ``/var/cache``, in the clone of runs 027 and 030 at 1c4667b, on
run 027's final files, with the ``runs/signoff.csv`` that run 027 recorded.
The tile's run began once run 030's tile sign-off had passed (about 15
minutes), the cluster's once run 030's cluster sign-off had passed (about 47
minutes, beside the own simulations and a CI dry run).

::

    SIGNOFF PASS ldpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (record: 16 of
16 items for the tile, 24 of 24 for the cluster) and gave the figures of
run 027: tile setup +9.8 ps at SS, hold +12.9 ps at FF, 7.11 mW; cluster
setup +23.4 ps at SS, hold +8.2 ps at FF, 81.63 mW. Nothing was open in
either run, and neither configuration lists a fault case. The design and
layout files are those of release 1.0, so these are run 028's results again
at the commit of release 1.1.
