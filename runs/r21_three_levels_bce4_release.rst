..  ===========================================================================
..  r21_three_levels_bce4_release.rst  make signoff and the release of bce4
..  ===========================================================================

=================================================
r21  make signoff and the release of bce4
=================================================

Run r21 is ``make signoff BCE4_SIGNOFF_FLAGS=--record`` from a clean
checkout of commit dfaa703 with an empty build folder, with sign-off at
version 1.6d and nothing else running beside its three sign-offs. It ended
with exit status 0 after 92 minutes. Once it had recorded ``bce4``'s
figures, ``signoff run signoff/bce4.toml --release`` was run on the same
build and checkout, in a folder of its own, and took 25 minutes.

1. Results
==========

Release 1.0's layout matched its checksums, and the verdicts were::

    SIGNOFF PASS bce: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS bce_eco11: 32 passed; not applicable: lock, levels
    SIGNOFF PASS bce4: 29 passed; not applicable: lock, frozen, levels,
        faults, record

and on the release run::

    SIGNOFF PASS bce4: 30 passed; not applicable: lock, frozen, levels, faults

The record checks of ``bce`` and ``bce_eco11`` and every ``rebuilt`` check
passed, so their views and records are unchanged. ``bce4``'s run wrote its
figures into ``runs/signoff.csv``, which the release run's record check
then passed. ``bce4``'s ``constrained`` check passed in both modes with
49,664 timed endpoints and noted no register input that no mode times. Its
``rebuilt`` check found the committed abstract, Liberty views and spare
list equal to those just built.

Every own check of the three levels passed: scan shift, reset on both
netlists, clock tree at three corners, power and gated share, the views
check and the hand-off SDC check; for release 1.1 its coalescing runs, and
for ``bce4`` its power runs with coalescing, the 20 runs on the synthesized
and final netlists, pin order, floorplan, global-route regions and the slack
table. Release 1.0's and release 1.1's own figures equal run r17's.

``bce4``'s figures are listed in the following table, against run r17.

===========================================  ====================  ====================
Figure                                       Run r17               Run r21
===========================================  ====================  ====================
Setup, slow corner                           +0.357 ns             +0.644 ns
Hold, fast corner                            +0.098 ns             +0.074 ns
Workload power                               66.21 mW              67.38 mW
Wire length                                  3.452 m               3.536 m
Clock insertion, slow, clk_core / clk_axi    2.445 / 2.314 ns      2.450 / 2.319 ns
Clock skew, slow, clk_core / clk_axi         0.277 / 0.083 ns      0.257 / 0.073 ns
Crossing difference, slow                    0.112 ns              0.121 ns
Idle / 30% occupancy, of full load           13.5% / 42.8%         14.2% / 43.2%
30% occupancy with coalescing on             44.1%                 44.6%
Flops behind clock gates                     100.0%                100.0%
Utilization at placement                     52.1%                 52.0%
Views against the flat block                 6.6 ps                8.0 ps
Flow less sign-off, setup, range             -0.108 to +0.019 ns   -0.079 to +0.096 ns
Flow less sign-off, hold, range              -0.071 to +0.011 ns   -0.079 to +0.010 ns
===========================================  ====================  ====================

Setup gained from the wire settings of the physical plan, section 3.5, and
the layout now reads both the spare flops' clocks and the gathered unit
gates. The 116 output ports beyond the hold correlation target stay open
under ``flow_correlation``, and the clock insertion target under
``clock_insertion``.

2. Not run
==========

``make bce4-survivors`` runs outside ``make signoff`` and was not run on
this commit.
