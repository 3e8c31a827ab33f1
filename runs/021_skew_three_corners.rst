Run 021: skew at the three sign-off corners
===========================================

``make -k own-skew own-layout`` and ``make own-skew-fault`` at 4ccdd2d, on
the routed tile of run 016 and the cluster of run 019 (the same files as run
020 gave), 6 threads, 9 minutes and 4 minutes.

What changed
------------

The skew check read the arrivals of the functional sessions at SS and FF
only, while the sign-off loads three corners (slow, typical, fast). It now
takes a typical session too, and fails on its inputs unless each of the
three corners comes in exactly one arrivals file. The typical session is run
for its arrivals; its own setup and hold items are printed in its log and
are not judged by ``own-flat-timing``, which stays at SS and FF. The
cluster's layout check now prints the cluster's utilization, for which the
specification gives no target.

Results
-------

::

    PASS  tile skew u_tile0 typical: 46.3 ps over 2621 registers (359.3 to 405.6 ps), at most 80 ps wanted
    PASS  cluster skew typical: 74.4 ps over 24916 registers (334.3 to 408.6 ps; top 334.3 to 408.6 ps), at most 100 ps wanted
    PASS  cluster skew slow: 96.3 ps over 24916 registers (450.0 to 546.3 ps; top 450.0 to 546.3 ps), at most 100 ps wanted
    PASS  cluster skew fast: 63.6 ps over 24916 registers (268.4 to 332.1 ps; top 268.4 to 331.7 ps), at most 100 ps wanted
    PASS  setup func typical: WNS 138.1 ps, TNS 0.0 ps
    PASS  hold func typical: WNS 16.9 ps, TNS 0.0 ps
    info  utilization: 78.0% of the core with the macros; standard cells 12.8% of the core outside them; no target for this level

Every tile copy gives 46.3 ps at TT. The SS and FF figures are those of run
019. The fault case failed as it should, on the delay cell in each tile copy
(``FAIL tile skew u_tile0 slow`` and the other seven) and, given the same
arrivals alone with the default corners, on its inputs:

::

    FAIL  inputs: no arrivals for the corner(s) typical, fast; read: slow

Reading of the arrivals
-----------------------

The skew across the cluster at SS is the top's own span. Grouped by the
clock gate in front of each register (a script over the final netlist and
the SS arrivals, not committed), the low end is one group: the 192
registers behind the clone of the dispatch's broadcast gate arrive at 450.0
to 462.4 ps, and the next register of the top at 464.8 ps, the first tile
register at 465.6 ps. The high end is a few registers on the ungated tree
(the reset synchronizer's first stage at 546.3 ps, the result row's bus
registers at 542.7 to 544.3 ps). Run 022 takes up the low end.
