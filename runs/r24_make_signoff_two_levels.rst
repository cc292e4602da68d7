..  ===========================================================================
..  r24_make_signoff_two_levels.rst  make signoff of release 1.2 and bce4 B0
..  ===========================================================================

=====================================================
r24  make signoff of release 1.2 and bce4 B0
=====================================================

Run r24 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit d2b1106 with an empty build folder, sign-off at version 1.6d. It
rebuilt release 1.2 and ``bce4`` revision B0 to GDS, checked both layouts
against the checksums of run r23, ran both sign-offs with the release bars
side by side and then the own checks of both levels. It ended with exit
status 0 after 53 minutes.

1. Results
==========

Every checksum of both layouts matched (floorplan, placed and final DEF,
final netlist, GDS), and the verdicts were::

    SIGNOFF PASS bce: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS bce4: 31 passed; not applicable: lock, frozen, levels

The ``record`` checks passed 16 of 16 figures against run r23's record,
``rebuilt`` found the committed views equal to the built ones, and
``faults`` caught 13 of 13 and 14 of 14 planted faults. The checkout has no
copy of the locked limits beside it, so ``lock`` had nothing to compare;
the working tree's own runs compare them.

The own checks passed and gave run r23's figures, among them::

    FIGURE clock_insertion_clk_core_slow_ns 2.300
    FIGURE clock_insertion_clk_core_slow_ns 2.096
    gate runs: PASS, 9 runs on the synthesized and the final netlist
    gate runs: PASS, 27 runs on the netlists of synth finish
    views: PASS on build/views/bce_top.lef and build/views
    views: PASS on build/bce4/views/bce_top.lef and build/bce4/views
    slack_table: setup meets the 0.1 ns target (worst +0.011 ns, endpoints -0.087 to +0.040 ns)
    slack_table: hold misses the 0.02 ns target (worst +0.001 ns, endpoints -0.066 to +0.009 ns)

Sign-off's slack, power and cell figures equal run r23's: release 1.2 at
+0.444 ns setup, +0.084 ns hold and 54.26 mW, ``bce4`` at +0.498 ns,
+0.097 ns and 66.63 mW.

2. Not run
==========

The release's floorplan check is not a step of ``make signoff``; CI runs it
on the placed release, where it reports the open ``utilization`` item.
