..  ===========================================================================
..  r22_bce4_a1_metal_fix.rst  Trial, change and first sign-off of bce4_a1
..  ===========================================================================

===================================================
r22  Trial, change and first sign-off of bce4_a1
===================================================

Run r22 made revision A1 of ``bce4`` (level ``bce4_a1``) in the working
build of commit 51c17f3, not from a clean checkout: first the trial of the
method on one spare cell, then the change list on ``bce4``'s released
layout, then ``signoff run signoff/bce4_a1.toml --record`` and the own
checks on it. Sign-off was at version 1.6d. ``make signoff`` over all four
levels was not run (section 5).

1. Start layout
===============

``bce4`` was built from main and compared with run r21's build of commit
dfaa703. The floorplan, placed and final DEF, the final netlists, the
slow-corner extractions, the abstract, the three Liberty views and the
spare list were equal byte for byte. The GDS files differed in 441 records, all
of them BGNLIB and BGNSTR dates (one library and 440 structures). The GDS
merge now writes no dates, two builds then gave the same file, and the sums
of ``tests/cases/bce4_layout.sha256`` were written from that build. ``make
check-bce4-layout`` runs ahead of every A1 stage, and a spare cell moved by
one site fails it (``make test-check-bce4-layout``).

2. Trial of the method
======================

One spare inverter (``spare_35_inv_2_0``) took ``u_regs.irq_status[0]`` as
a dummy load (``tests/cases/a1_trial_changes.txt``, ``make bce4-a1-trial``).
The first tries showed what the method needs:

- laypnr refuses a special wire drawn as a rectangle on a cut layer and one
  with both sides odd, so the scratch DEF writes vias as vias;
- removing only the Via1 on a cut pin left Metal2 over the pin, and the
  router found no access point (DRT-0073), so a cut removes the stub back to
  its junction;
- the stub left at the junction was an open end of the tie net, so the stub
  goes as far as no other pin needs it.

The branch then routed in 6 s (42 um on Metal4, 1 um on Metal3, 4 vias).
Sign-off's checks on the trial layout gave::

    PASS  frozen       11 of 11 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
    PASS  antenna      1 of 1 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed

3. The change
=============

The change list (``eco/a1_changes.txt``) uses 13 spare cells, 9 of group 35
beside the interrupt registers and 4 of group 20 beside the read data, and
moves 45 pins: 4 pins of placed cells are cut, 16 existing nets are tapped,
12 nets are new, and 32 nets are touched in all. Its netlist, made by
``scripts/a1_netlist.py`` on ``bce4``'s final netlist, was proved equivalent
to the A1 RTL in 42 s. A net that is cut and also tapped (``_08635_``,
``_32991_``, ``_33380_``, ``net4071``) first lost its whole wiring back to
the driver, which left nothing to tap, so such a net now loses only wiring
within 4 um of the cut pin. The stage report was::

    a1_eco: 45 pins moved, 33 cuts, 28 branches, 12 new nets, 32 nets touched
    a1_eco: 28 nets take branch wiring, all changed nets joined
    [INFO ANT-0002] Found 0 net violations.
    a1_finish: 0 router violations, 8 open wire ends and 11 taps on their own net

The branches routed in 6 s, 2,855 um in all. The longest new connections
run from the association's registers to group 20 (half perimeter 378 um on
``assoc_done`` and 349 um on ``assoc_replaced``). No antenna violation
arose, so no jumper or spare buffer was used. The open wire ends are the
rest of cut stubs within the 4 um, and the taps on their own net are where
a branch lands on the wire that it taps; neither is a rule of the kit, and
sign-off's DRC passed.

The two moved flops took ``clknet_leaf_10__00627_``, the leaf of the
register unit's gated clock that clocks ``irq_status[0]`` and ``[2]``.
``make bce4-a1-timing`` gave at the fast corner:

================  ===================  ======================  ========  ==========
Routing           Moved flops' clock   Reference flops' clock  Skew      Worst hold
================  ===================  ======================  ========  ==========
before (bce4's)   1.078 ns             1.077 to 1.080 ns       0.003 ns  0.076 ns
after (A1's)      1.085 ns             1.078 to 1.083 ns       0.008 ns  0.076 ns
================  ===================  ======================  ========  ==========

Both modes read the same. Their scan links met hold with 0.157 ns or more
before routing, so the spare buffers beside them stayed unused.

4. Sign-off and own checks
==========================

The verdict was::

    SIGNOFF PASS bce4_a1: 32 passed; not applicable: levels, record

with ``frozen`` 11 of 11 (``base_layers``, ports, pins, pin order, outline
and the six held layers), the goals 7 of 7 (no cell added, removed, resized
or moved, 32 nets rerouted against the goal of 32), ``equiv`` against the
resynthesized A1 RTL, ``rtl``, and the 13 RTL faults caught. Its 14 figures
were recorded in ``runs/signoff.csv``. ``signoff run signoff/bce4_a1.toml
--release`` on the same build, in the working tree between commits 00d78d3
and cfdecfc, whose changes since 51c17f3 leave the A1 build's inputs alone,
gave::

    SIGNOFF PASS bce4_a1: 33 passed; not applicable: levels

with the record check 16 of 16 against the figures just recorded. Setup and hold, clock, power and drop
figures equal ``bce4``'s of run r21 (setup +0.644 ns, hold +0.074 ns,
67.38 mW), since only 32 nets changed.

The own checks passed: scan shift through all 8 chains, reset from X on
both netlists, clock tree (``clk_core`` 2.450 ns, skew 0.257 ns, crossing
0.131 ns), idle 14.2% and partial 43.2%, gated share 100.0%, the 26 runs on
the final netlist, the views check (largest difference 8.0 ps) and the
hand-off SDC check. The four planted faults of the change list each failed
TRACK runs on their netlist (``make test-bce4-a1-changes-faults``). The
equivalence check had caught only two of them: it ended undecided on the
flop left on its old clock after 23 minutes.

``make bce4-a1-masks`` found Metal1 (the pads of 25 new Via1), Via1,
Metal2, Via2, Metal3, Via3 and Metal4 changed, every other layer equal, and
no cell placed differently.

The routed layout of ``bce4_a1`` is drawn in ``doc/bce4_a1_routed.png``
(``make doc/bce4_a1_routed.png``). At this scale it cannot be told from
``bce4``'s, since the branches are a few short wires around the register
unit.

5. Not run
==========

``make signoff`` over the four levels from a clean checkout was not run in
this session, so ``bce4_a1``'s figures and its release run come from a
working build, and ``bce4_a1`` is not released. ``bce4``'s hand-off
extraction still lacks the 0.975 factor of its stage extraction (integration
notes, section 13).
