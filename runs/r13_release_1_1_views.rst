..  ===========================================================================
..  r13_release_1_1_views.rst  Release 1.1 with a SPEF for each corner
..  ===========================================================================

=============================================================
r13  Release 1.1 with a SPEF for each corner: make signoff
=============================================================

Run r13 is the release 1.1 build after the hand-off parasitics were
changed. Commit e4cf69b was cloned into a new folder, its build folder was
linked to an empty one, and ``make signoff ECO11_SIGNOFF_FLAGS=--record``
was run once on 8 threads. The target rebuilt release 1.0 to GDS, wrote
its views, ran the ECO stages on its final layout, extracted release 1.1's
final layout for the hand-off, wrote release 1.1's views, ran both full
sign-offs side by side (7 jobs each), and then the own checks, views check
and hand-off SDC check of each level. It took 126 minutes, about 68
of them in the two sign-offs, whose DRC ran for 4,038 and 4,042 s.
``signoff run signoff/bce_eco11.toml --release`` was then run on the same
build with its own output folder.

1. What changed since run r12
=============================

In run r12 the hand-off SDC check of release 1.1 failed one of its eight
mode and corner pairs: timed from the hand-off views alone, function-mode
setup at the slow corner read +0.627 ns against the sign-off's +0.390 ns.
Two causes were found on run r12's build by timing the handed netlist and
SDC in the timer with each SPEF in turn:

* The handed SPEF was the layout stage's nominal extraction, read at every
  corner. Sign-off times the slow corner at maximum RC and the fast corner
  at minimum RC, capacitance 12% above and below nominal (its corner SPEF
  files carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``). With sign-off's own
  slow-corner SPEF the handed netlist and SDC gave +0.390 ns, sign-off's
  figure, so the SDC was not at fault.
* The layout stages source the platform's wire settings, which leave every
  cut layer at a tenth of the technology LEF's resistance in the database
  (2 against 20 ohm a Via1 cut). With the capacitance scaled alone, hold at
  the fast corner read +0.089 ns against the sign-off's +0.045 ns, all of
  it in the clock arrivals (launch 0.850 against 0.901 ns, capture 0.886
  against 0.987 ns on ``u_axi.req_wdata[0]`` to ``u_regs.irq_status[0]``).

Commit ad67867 therefore extracts release 1.1's final layout once more
(``flow/extract.tcl``) with the kit's rules and the LEF's cut resistances,
and writes the slow, typical and fast SPEF from it with the capacitance
multiplied by 1.12, 1 and 0.88 (``flow/spef_corner.py``). The views, the
hand-off SDC, the views check and the hand-off SDC check of release 1.1
read the SPEF of their corner. Release 1.0 passes its single SPEF by the
same variables, and its views came out byte for byte equal. Commit e4cf69b
holds release 1.1's Liberty views written so. The layout of release 1.1 did
not change.

2. Sign-off
===========

Both sign-offs passed, with the same figures as in run r12: the record
check of release 1.0 compared its 16 figures with run r10's, and the ECO
level's ``--record`` wrote into ``runs/signoff.csv`` the figures that run
r12 had written, so the file did not change. The last lines of the ECO
level's sign-off::

    PASS  frozen       7 of 7 items passed, 789 s
    PASS  rtl          7 of 7 items passed, 1566 s
    PASS  lvs          12 of 12 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 1996 s
    PASS  drc          3 of 3 items passed, 4042 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 96 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bce_eco11: 32 passed; not applicable: levels, record

Its ``rebuilt`` check passed 4 of 4 items: the committed LEF and the three
Liberty views of ``views/1.1`` equal the rebuilt ones. The change targets,
goals of ``signoff/bce_eco11.toml`` that its ``frozen`` check measures
against release 1.0's final layout, are listed in the following table.

======================================================  ========================  =====================================
Change target                                           Goal                      Run r13
======================================================  ========================  =====================================
Cells added                                             at most 600               528 (53 flops, 3 clock gates, copied
                                                                                  cones, local change, clock, slew and
                                                                                  hold buffers)
Cells removed                                           at most 20                7 (dead gates of the replaced cones)
Cells resized                                           0                         0
Release cells moved                                     0                         0
Nets rerouted                                           at most 1,200             1,069
Ports, pins, pin order, outline, placement, clock tree  unchanged but the change  pass, with an ``except`` list naming
                                                                                  only the change
======================================================  ========================  =====================================

Release 1.0's sign-off on its rebuilt database ended with::

    PASS  drc          3 of 3 items passed, 4038 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bce: 31 passed; not applicable: frozen, levels, faults

Its ``rebuilt`` check found the committed views of ``views/`` unchanged.
``signoff run signoff/bce_eco11.toml --release`` on the same build gave
``SIGNOFF PASS bce_eco11: 33 passed; not applicable: levels`` in 26
minutes. It left out the kit's extra DRC rules, as the sign-off does for a
release of over 10,000 cells, and the extra bench.

3. Hand-off checks
==================

The hand-off SDC check of release 1.1, on the SPEF of each corner::

    handoff_sdc: func slow setup 0.346 ns, sign-off 0.390 ns, difference -0.044 ns, agrees
    handoff_sdc: func slow hold 0.282 ns, sign-off 0.284 ns, difference -0.002 ns, agrees
    handoff_sdc: func fast setup 2.686 ns, sign-off 2.693 ns, difference -0.007 ns, agrees
    handoff_sdc: func fast hold 0.048 ns, sign-off 0.045 ns, difference +0.002 ns, agrees
    handoff_sdc: shift slow setup 7.408 ns, sign-off 7.424 ns, difference -0.015 ns, agrees
    handoff_sdc: shift slow hold 0.282 ns, sign-off 0.284 ns, difference -0.002 ns, agrees
    handoff_sdc: shift fast setup 8.917 ns, sign-off 8.920 ns, difference -0.004 ns, agrees
    handoff_sdc: shift fast hold 0.048 ns, sign-off 0.045 ns, difference +0.002 ns, agrees

The views check of release 1.1 gave, model minus flat block::

    FIGURE views_arcs slow: 424 port checks, largest difference setup -0.0062 ns, hold -0.0020 ns
    FIGURE views_arcs typ: 424 port checks, largest difference setup -0.0015 ns, hold -0.0013 ns
    FIGURE views_arcs fast: 424 port checks, largest difference setup -0.0011 ns, hold -0.0008 ns

Release 1.0's checks gave the figures of run r10 (hand-off SDC largest
difference 0.113 ns, views 2.5 ps).

Over the endpoints within 3 ns of slack, a scratch timer session on run
r12's build (not kept in the project) compared the handed views of release
1.1 with the handed netlist and SDC on sign-off's own corner SPEF. Setup at
the slow corner read on average 0.057 ns worse on the handed SPEF, between
0.127 ns worse and 0.013 ns better over 2,647 endpoints, and hold at the
fast corner within 0.013 ns either way over 6,301 endpoints. The handed
SPEF is the layout tool's extraction and sign-off extracts with an engine
of its own; the spread was not traced further.

The mean register arrivals in the comment of the hand-off SDC moved with the
parasitics: ``clk_core`` 2.118, 1.359 and 0.915 ns at the slow, typical and
fast corners (run r12's file: 1.992, 1.291 and 0.873 ns), ``clk_axi``
2.105, 1.368 and 0.946 ns (2.009, 1.312 and 0.913 ns). The registers that
the port delays count from changed with them.

4. Own checks
=============

The own checks of both levels passed with run r12's figures, read again in
this run (release 1.1:
``clk_core`` insertion 2.095, 1.371 and 0.938 ns, skew 0.285 ns at the
slow corner, crossing difference 0.162 ns, idle 15.2% and partial 44.1% of
full load, 99.9% of flops behind gates, 8 chains shifting, no control
output unknown after reset; the coalescing runs pass on both netlists).
The own clock tree check still reads the layout stage's extraction at every
corner, as for release 1.0, so the figures of both releases compare.

5. Not measured
===============

The power runs keep ``HOLDOFF`` at 0, as in run r12. The own clock tree
check was not run on the corner SPEF files. Release 1.0's views keep the
layout stage's extraction, with its low via resistance.
