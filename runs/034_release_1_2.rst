Run 034: release sign-off for release 1.2
=========================================

``signoff run signoff/ldpc_tile.toml --release -j 3`` and ``signoff run
signoff/ldpc_cluster_eco1.toml --release -j 5``, each with its own ``--out``
folder, at 864a5d5 (the ECO's scripts of b25f6a7), on the files of runs 027
(the tile, as in release 1.1) and 032 (the ECO'd cluster), with the
``runs/signoff.csv`` that run 033 recorded. They ran beside run 033's
simulations and a CI dry run.

::

    SIGNOFF PASS ldpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The tile's record compared 16 of 16 figures with run 027's and the ECO's
cluster configuration its 22 figures with run 033's. Nothing was open in
either run, and neither configuration lists a fault case. While the cluster
run was going, a make run of the simulations copied the patched sources to
``build/eco1/src`` again with the same contents; every check passed all the
same.
