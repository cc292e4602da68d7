..  ===========================================================================
..  r16_three_levels_views.rst  make signoff over three levels, stopped at bce4's views check
..  ===========================================================================

=========================================================================
r16  make signoff over three levels, stopped at bce4's views check
=========================================================================

Run r16 is the second ``make signoff`` over all three levels. Commit b637bb0
was cloned into a new folder, its build folder was linked to an empty one,
and ``make signoff`` was started once, on the sign-off command version 1.6d.
It ran 66 minutes and stopped in ``bce4``'s views check, on a fault of that
own check, not of the layout. The fault was mended, and the steps that had
not run were run by hand on the same layout; run r17 then ran
``make signoff`` to its end.

1. Results
==========

Release 1.0 and ``bce4`` were rebuilt to GDS in 8 minutes, side by side on
8 threads each. Release 1.0's layout came out byte for byte as in run r13::

    floorplan/bce_top.def: OK
    place/bce_top.def: OK
    eco/bce_top.def: OK
    finish/bce_top.v: OK

The three sign-offs gave::

    SIGNOFF PASS bce: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS bce_eco11: 32 passed; not applicable: lock, levels
    SIGNOFF OPEN bce4 (not signed off): 29 passed; open: constrained;
        not applicable: lock, frozen, levels, faults

Each ``record`` check passed 16 of 16 items, ``bce4``'s against the figures
that run r15 recorded, so ``bce4``'s layout and sign-off figures came out
as in run r15 (setup +0.357 ns, hold +0.098 ns, workload power 66.21 mW).

The two ``tool:`` rows of ``constrained`` were tried again with sign-off
1.6d, and both still fail on the same 44 endpoints (the ``SCD`` pins and
scan outputs behind the spare flops, in function and in shift mode). In
the timer, the constants at the spare clock gate in shift mode read::

    GATE 0
    SCE 1
    CLK X
    GCLK 0

so the gate's output is taken as constant from the tied functional enable,
although the test enable is 1. With the tie taken off and ``GATE`` left
free the 80 spare flops are clocked; held at 0 by case analysis they are
not. In function mode the gate is closed by design, and its flops are
unclocked there.

The own checks of both releases (scan shift, reset, clock tree, power,
gated share, the coalescing runs on both netlists of release 1.1), their
views checks and their hand-off SDC checks passed. ``bce4``'s own checks,
power runs (with the coalescing run), its 20 runs on the synthesized and
final netlists and its hand-off SDC check passed, with the figures of run
r14: clock insertion at the slow corner 2.445 ns on ``clk_core`` and 2.314
ns on ``clk_axi``, skew 0.277 and 0.083 ns, idle 13.5% and 30% occupancy
42.8% of the full load.

2. The failed step
==================

``bce4``'s views check failed once::

    views: FAIL  antenna: adc_i[9] ANTENNADIFFAREA 2.0154 um2, the cells on its net have 0.0000 um2

The repair stage's antenna repair had put a diode (``ANTENNA_1``,
``sg13g2_antennanp``) on the net of ``adc_i[9]``, and the abstract gives
that pin the diode's diffusion area, 2.0154 um2, which is right. The check
summed only the gate area of cell inputs, and the diode's pin is an input
whose only figure is a diffusion area. The check now sums both areas of
every cell pin on a port net. A new failing case gives ``adc_valid`` a gate
area that no cell has, and the check rejects it. After the fix, on the same
layout:

- the views checks of release 1.0, release 1.1 and ``bce4`` pass, with
  their failing cases (``make test-check-views``,
  ``make test-bce4-check-views``);
- ``bce4``'s spare shift check passes at both corners (0 unclocked, 0
  unconstrained; setup +7.806 ns at the slow corner, hold +0.099 ns at the
  fast one), and fails with the gate closed;
- the pin order (219 pins), floorplan (52.1%) and global-route region checks
  pass with the figures of run r14;
- ``make bce4-slack-table`` gives the figures of run r15 (physical plan,
  section 3.5).

3. Flow against sign-off
========================

The worst setup path of the final layout reads +0.276 ns in the flow and
+0.357 ns at sign-off. Timing the flow's own SPEF in sign-off's timer gave
+0.276 ns too: the timers agree within 8 ps at setup, and the difference
comes from the extraction. Both use the kit's pattern rules and the LEF's
cut resistances; the layout tool's extraction gives 526.0 pF over the
block at nominal against sign-off's 512.7 pF (2.6% more), and along the
worst path each net reads 2 to 4% more. At hold the extractions agree
within 0.011 ns and the spread comes from the layout tool's timer, at
output ports and some flops (physical plan, section 3.5).

4. Scripts changed after the run
================================

Beside the views check, two scripts were reworked after this run, without
changing what they do: the repair stage's rounds share one procedure
(``flow/eco.tcl``), and the slack table and spare shift checks share one
loader (``scripts/final_session.tcl``). Release 1.0 rebuilt from an empty
build folder with the new repair stage matched run r13's checksums, and
``bce4``'s repair and final DEF, netlist and extraction equalled this run's
byte for byte.
