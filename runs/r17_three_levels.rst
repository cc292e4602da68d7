..  ===========================================================================
..  r17_three_levels.rst  make signoff over three levels, to its end
..  ===========================================================================

===================================================
r17  make signoff over three levels, to its end
===================================================

Run r17 is the first ``make signoff`` over all three levels that reached
its end. Commit b496c10 was cloned into a new folder, its build folder was
linked to an empty one, and ``make signoff`` was started once, with the
sign-off command at version 1.6d. It ended with exit status 0 after 72
minutes: the builds and views took 8, the three sign-offs side by side
ended after 60 (their DRC took 2,323, 2,433 and 2,696 s), and the own checks
of the three levels the rest.

1. Results
==========

Release 1.0's layout came out byte for byte as in run r13, and the three
verdicts were::

    SIGNOFF PASS bce: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS bce_eco11: 32 passed; not applicable: lock, levels
    SIGNOFF OPEN bce4 (not signed off): 29 passed; open: constrained;
        not applicable: lock, frozen, levels, faults

Each ``record`` check passed 16 of 16 items and each ``rebuilt`` check
found the committed views unchanged. ``bce4``'s open check is
``constrained``, on the 44 scan inputs and outputs behind the spare flops,
under its two ``tool:`` rows of ``signoff/pending``.

Every own check that ``make signoff`` runs then passed, for each level:
scan shift, reset on both netlists, clock tree at three corners, power and
gated share, the views check with the antenna sum of run r16 mended, and
the hand-off SDC check; for release 1.1 the coalescing runs on both
netlists, and for ``bce4`` its power runs with coalescing, the 20 runs on
the synthesized and final netlists, the spare shift check, pin order,
floorplan, global-route regions and the slack table.

``bce4``'s figures are listed in the following table. They equal those of
runs r15 and r16.

===========================================  ==============================
Figure                                       ``bce4``, run r17
===========================================  ==============================
Setup, slow corner                           +0.357 ns
Hold, fast corner                            +0.098 ns
Workload power                               66.21 mW
Clock insertion, slow, clk_core / clk_axi    2.445 / 2.314 ns
Clock skew, slow, clk_core / clk_axi         0.277 / 0.083 ns
Crossing difference, slow                    0.112 ns
Idle / 30% occupancy, of full load           13.5% / 42.8%
30% occupancy with coalescing on             44.1%
Flops behind clock gates                     100.0%
Views against the flat block                 6.6 ps largest (slow, hold)
Flow less sign-off, setup, worst / range     -0.082 / -0.108 to +0.019 ns
Flow less sign-off, hold, worst / range      +0.001 / -0.071 to +0.011 ns
===========================================  ==============================

2. Not run
==========

``signoff run signoff/bce4.toml --release`` was not run, since it allows no
open item. ``make bce4-survivors``, added after this run, runs outside
``make signoff``; it passed on the same sources.
