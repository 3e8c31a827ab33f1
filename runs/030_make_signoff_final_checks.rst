Run 030: make signoff with the final checks
===========================================

``THREADS=8 make signoff`` once more in the clone and build of run 027, after
run 029. It was started at da9d123, which added the tile clock and handshake
checks to the own simulations, and brought forward to 1c4667b (the cell
model check) while the tile's sign-off ran, before the own simulations began.
No input of a layout stage had changed, so no stage ran, and both sign-off
runs read the files of run 027.

::

    tile passed 2
    cluster passed 2
    xcheck passed 9
    xcheck-fault passed 10
    signoff-tile passed 388
    signoff-cluster passed 1649
    own-sims passed 4263
    own-checks passed 1416
    own-checks-fault FAILED 165
    signoff: 8 passed, 1 failed

The own simulations took 71 minutes, beside the release runs of run 031 and
a CI dry run. The fault cases failed in ``own-flat-references-fault``, new in
run 029, on its second pass in this build:

::

    test ! -e build/checks/own/references_fault/references.txt
    make[2]: *** [flow/checks.mk:117: own-flat-references-fault] Error 1

Its first case requires that the register pick without the tile's view
writes no register file, and its second case writes one into the same
folder, which run 029 had left there. The target now starts from an empty
folder (88c9e8a). ``make own-checks-fault`` at 88c9e8a in the same build then
passed (12 minutes), with the lines of run 029.

``SIGNOFF PASS ldpc_tile`` (27 passed) and ``SIGNOFF PASS ldpc_cluster`` (29
passed), with the figures of run 027: tile setup +9.8 ps at SS and hold
+12.9 ps at FF, cluster setup +23.4 ps at SS and hold +8.2 ps at FF,
81.63 mW. The own checks gave the figures of run 029 (flat setup at SS
+9.8 ps, flat hold at FF +8.2 ps, skew 53.3 ps in a tile and 89.4 ps across
the cluster at SS, drop 1.61% and 1.59%).

New in the own simulations
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Result
   * - ``gls-models``
     - all 13 of our flop and clock gate models equal to the kit's at
       79,988 samples each, every output taking both values
   * - ``gls-models-fault``
     - our SDFHx2 without its scan mux (10,132 samples differ) and our ICGx3
       with its latch always open (9,389) fail, no other cell
   * - ``gls-clocks``
     - no edge at any tile's clock port in the 600 ns idle window, 64 to 66
       edges at each before it
   * - ``gls-clocks-fault``
     - tile 5's gate enable tied high: 600 edges at u_tile5, none elsewhere;
       the RTL passes; the RTL with load_hold bit 0 of tile 5 held at 1
       (survivor 11): 600 edges at u_tile5, none elsewhere
   * - ``gls-handshake``
     - reset runs with seeds 4 and 5 and the configuration run on the RTL:
       1,585 to 1,672 copies in each crossing in the reset runs, none within
       1 ns of a change of the hold register
   * - ``gls-handshake-fault``
     - the status crossing's source_settled held at 1 (survivor 108): 7 and
       11 copies within 1 ns of a change in the two reset runs, the first
       0.22 ns after it; the configuration crossing passes

The other simulations gave the figures of run 027: scan shift through all 19
chains, SRAM enables (none in idle, 6.25% at quarter load), BIST, and power
ratios of 5.2% idle and 32.6% at quarter load (3.62 and 22.61 mW against
69.44 mW).

CI
--

A dry run of ``.ci/run`` on a clean clone of 1c4667b, with an empty HOME and
``THREADS=4``, beside this run, passed 16 of 16 steps, among them the cell
model and handshake checks with their fault cases. A second dry run on a
clean clone of 62f15ac, the commit of these records, with ``THREADS=8``
passed 16 of 16 too (25 minutes). The commits after it change documents
only.
