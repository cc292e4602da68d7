..  ===========================================================================
..  r23_release_1_2_bce4_b0.rst  Scorer mend, release 1.2 and bce4 B0
..  ===========================================================================

=====================================================
r23  Scorer mend, release 1.2 and bce4 revision B0
=====================================================

Run r23 laid out the two levels that carry the scorer's replacement clear,
release 1.2 and ``bce4`` revision B0, each from its RTL, and signed both
off with ``--record`` on a working build of the tree of commit 36a13c3.
Sign-off was at version 1.6d. The layouts are the ones that ``make
signoff`` rebuilds in run r24.

1. Fault and mend
=================

With the scorer enabled, a train of one-sample bursts 42 samples apart
outruns the scorer, which takes the lowest pending track and needs about
270 cycles a track. Track 2 was replaced by records 14 and 26 without being
scored in between, so its one-bit generation came back to the value that
its stored result carried, and the result counted as current again. The
new testbench run ``scorer_replaced`` drives that input and failed on the
released RTL::

    train: record 26 (track 2, new track): field 12 0e72, expected 0032
    train: record 26 (track 2, new track): field 13 000f, expected 0000
    train: record 26: RESULT[2] 00000fe1, expected 00000000

and on records 27 to 35 in the same way (30 errors). The association now
tells the scorer which track writes replace their track
(``trk_replace``), and the scorer clears that track's valid bit at the
same edge, ahead of a scoring of the same track that ends there. The
generation check stays for a scoring whose snapshot came before the
replacement. The model ends a replaced track's stored result in the same
way, and no case file changed. The planted fault
``tests/faults/scorer/01_replace_keeps_result.patch`` takes the clear out
and fails ``scorer_replaced`` alone.

2. Levels
=========

Every level's layout held the fault: releases 1.0 and 1.1, ``bce4`` A0 and
``bce4_a1``. Release 1.1 was an ECO on release 1.0's layout and A1 a metal
fix on A0's, and a mend of either would have been a second change on top
of the first. The mend was instead laid out once for each product, from
RTL that holds every change: release 1.1's coalescing patch was applied to
the tree itself, which is now release 1.2, and ``bce4`` B0 is release 1.2
with four lags and A1's RTL patch. The ECO and metal-fix rules stay in the
tree outside the build and run at commit 43545c8.

Before the mend, the release flow was tried on release 1.2's RTL without
it, in the same session. Both layouts routed clean and their sign-offs
passed every layout, timing, DRC and LVS check (setup +0.249 ns, hold
+0.094 ns for the release, +0.688 and +0.094 ns for ``bce4``). They failed
only the checks that needed the new run, which did not exist yet, and the
record and views checks.

Laid out from its own RTL, release 1.2's pin placer put some signal pins
elsewhere than release 1.1's abstract has them. The release settings now
take every signal pin from release 1.1's abstract, as ``bce4`` did, so
both levels keep the chip top's pins; ``bce4``'s layout came out byte for
byte the same.

3. Results
==========

The verdicts were::

    SIGNOFF PASS bce: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS bce4: 31 passed; not applicable: frozen, levels, record

Each run wrote its figures into ``runs/signoff.csv``. The ``faults`` check
caught 13 of 13 planted faults in the release and 14 of 14 in ``bce4``.
Every own check passed, and both layouts' checksums were written. The
figures are listed in the following table, against the levels they
replace.

=====================================  ===============  ===============  ===============  ===============
Figure                                 Release 1.1      Release 1.2      ``bce4`` A0      ``bce4`` B0
                                       (run r13)        (run r23)        (run r21)        (run r23)
=====================================  ===============  ===============  ===============  ===============
Setup, slow corner                     +0.390 ns        +0.444 ns        +0.644 ns        +0.498 ns
Hold, fast corner                      +0.045 ns        +0.084 ns        +0.074 ns        +0.097 ns
Workload power                         54.28 mW         54.26 mW         67.38 mW         66.63 mW
Clock insertion, slow, ``clk_core``    2.263 ns         2.300 ns         2.450 ns         2.096 ns
Clock skew, slow, ``clk_core``         0.319 ns         0.341 ns         0.257 ns         0.271 ns
Idle / 30% occupancy, of full load     15.2% / 44.1%    14.1% / 43.4%    14.2% / 43.2%    13.5% / 42.7%
Utilization at placement               (ECO)            54.1%            52.0%            51.7%
Hand-off views, largest difference     6.2 ps           2.4 ps           8.0 ps           6.8 ps
=====================================  ===============  ===============  ===============  ===============

Release 1.2's placed cells take 54.1% of the free area, 0.1 point over
the 52% +- 2 target. The outline is locked at release 1.0's, and the same
flow places release 1.0's RTL at 53.8% (commit 43545c8, rebuilt in this
session), so the coalescing logic and the clear add the rest. The miss is
listed in ``signoff/pending``, and the floorplan check reports it as open
only while the list holds it. ``bce4``'s flow against sign-off reads setup
within -0.087 to +0.040 ns and hold within -0.066 to +0.009 ns, with 82
output ports beyond the 0.02 ns hold target, as in run r21.

4. Not run
==========

The ``bce4`` power check with coalescing and its own failing case
(``test-bce4-power``) were not run by hand. ``make bce4-survivors`` names
A0's mutant numbers and was not run on B0. Release 1.2 and B0 read the same
``ID`` as release 1.1 and A1.
