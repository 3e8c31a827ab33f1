Run 038: make signoff with both ECOs from a clean checkout (cut off)
====================================================================

A clean clone of b2baee6 in ``/work/r037`` with ``build`` linked to an empty
folder under ``/var/cache`` ran ``make THREADS=8 tile-final tile-views``
(66 minutes, beside other runs), and was then pulled forward to d030be4,
which changed no input of the tile's stages, for ``make THREADS=8
signoff`` (``scripts/signoff.sh``, every sign-off run with ``--release``).

Reached before the session landed:

- tile: built; ``signoff run signoff/ldpc_tile.toml -j 3 --release`` passed
  (1,149 s).
- released cluster: built (11,499 s); the four-state checks passed.
- ECO 1: built (3,955 s).
- ``signoff run`` of ``ldpc_cluster`` and ``ldpc_cluster_eco1`` with
  ``--release``: running when the session landed; no verdict.
- ECO 2: started with d030be4's ECO 2 scripts, which run 037 showed to be
  wrong; the clone was pulled forward to 90589cc during ECO 1's stages.
  Its result does not count.

The build folder is kept under ``/var/cache``. A later session can go on
from a clean clone of the landing commit with that folder linked: the
stages are redone only where their inputs' contents changed, which for the
tile, the released cluster and ECO 1 they have not. That continuation, with
the sign-off runs and our own checks, is still to be run.
