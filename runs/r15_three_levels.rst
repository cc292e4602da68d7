..  ===========================================================================
..  r15_three_levels.rst  First make signoff over all three levels
..  ===========================================================================

==================================================
r15  First make signoff over all three levels
==================================================

Run r15 is the first ``make signoff`` with ``bce4`` in it. Commit a72e282
was cloned into a new folder, its build folder was linked to an empty one,
and ``make signoff BCE4_SIGNOFF_FLAGS=--record`` was started once. Release
1.0 and ``bce4`` were rebuilt to GDS side by side on 8 threads each, with
release 1.1 on release 1.0's final layout, and the views of all three were
written, in 8 minutes. The three full sign-offs then ran side by side (5
jobs each) and ended 75 minutes after the start, their DRC taking 3,616,
3,709 and 3,937 s.

1. Results
==========

Release 1.0's layout came out byte for byte as in run r13::

    floorplan/bce_top.def: OK
    place/bce_top.def: OK
    eco/bce_top.def: OK
    finish/bce_top.v: OK

The three verdicts were::

    SIGNOFF PASS bce: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS bce_eco11: 32 passed; not applicable: lock, levels
    SIGNOFF OPEN bce4 (not signed off): 28 passed; open: constrained;
        not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable in a clone that stands alone. Releases 1.0 and
1.1 give their recorded figures (the ``record`` check passed 16 of 16 items
for each), and their ``[[rebuilt]]`` views are unchanged. ``bce4``'s record
run wrote its 14 figures into ``runs/signoff.csv``. Its one open check is
``constrained``, on the 44 scan inputs and outputs behind the spare flops
(``signoff/pending``, two ``tool:`` rows); on the final layout the
electrical check now passes, with the repair stage's further round.

The main figures of the three levels are listed in the following table.

============================  ===========  ===========  ===========
Figure                        bce          bce_eco11    bce4
============================  ===========  ===========  ===========
Setup, slow corner            +0.613 ns    +0.390 ns    +0.357 ns
Hold, fast corner             +0.084 ns    +0.045 ns    +0.098 ns
Workload power                54.27 mW     54.28 mW     66.21 mW
Cells synthesized             41,765       42,004       45,818
Die area                      2,468,237    2,468,237    2,836,735
                              um2          um2          um2
============================  ===========  ===========  ===========

``bce4`` also read a static drop of 0.074%, clock latency 2.329 ns and skew
0.224 ns at the slow corner, port skew 0.097 ns, 57,702 placed cells and
no router violation.

On the sign-off's extraction of ``bce4``'s final layout,
``make bce4-slack-table`` (run by hand in the same clone once the sign-off
had written its parasitics) gave a worst setup of +0.276 ns in the flow
against +0.357 ns, 0.082 ns apart, with the endpoints within 1 ns between
-0.108 and +0.019 ns, and a worst hold of +0.099 against +0.098 ns, the
endpoints between -0.071 and +0.011 ns.

2. A failed step
================

``bce4``'s own checks stopped at their first step. The simulator of the
scan shift check reported that it could not read its file list
(``build/bce4/src/gate_sim.f``), and make stopped::

    make[3]: *** [scripts/checks.mk:89: check-scan-shift] Error 1
    make[1]: *** [Makefile:275: signoff-checks-bce4] Error 2

The scan shift simulation reads the copy's netlist file list, which
``bce4-own-checks`` did not name as a prerequisite; in the working tree of
run r14 it existed from earlier netlist runs. The target now names it. The
release levels' own checks, views checks and hand-off SDC checks went on,
and those that had ended passed. After the fix, ``bce4``'s own checks were
started again by hand in the same clone: the scan shift through all eight
chains, the reset check on both netlists and the clock tree check at every
corner passed (``clk_core`` insertion 2.445 ns at the slow corner, as in run
r14), and the power runs had not ended when this record was written. ``make signoff`` over three levels must therefore be
run again from a clean checkout and recorded to its end.
