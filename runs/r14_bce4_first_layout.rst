..  ===========================================================================
..  r14_bce4_first_layout.rst  First layout and sign-off of bce4
..  ===========================================================================

=================================================
r14  First layout and sign-off of bce4
=================================================

Run r14 took the four-lag derivative ``bce4`` from the patched sources to a
full sign-off, in the working tree ahead of commit, on 8 threads. It ran in
steps: a trial placement, the placement on the derived outline, the layout
to GDS, its views, a full ``signoff run signoff/bce4.toml``, and, after two
flow changes, the layout once more. The release builds of run r13 were
rebuilt beside it from the same tree to show that release 1.0 comes out
unchanged, and the clock tree check of both releases was run again on
per-corner parasitics.

1. Outline
==========

Synthesis of the four-lag RTL gave 45,824 cells (8,041 registers), against
41,770 at three lags. A trial placement on release 1.x's width with 391
rows, spares in, took 944,974 um2 of cells in 1,742,424 um2 of free rows
(54.2%, ``check_floorplan.py`` failed it). At 52% the free area must be
1,817,258 um2, which with the 947,728 um2 of SRAMs and halos inside the core
gives 402 rows (physical plan, section 3.1). The placement on 402 rows read
52.1%.

2. Layout
=========

Every stage ran as in the release, with ``flow/bce4.tcl`` read after the
release settings. The route and repair stages read, at the slow corner,
+0.326 and +0.287 ns of setup on the flow's constraints, with hold +0.099 ns
at the fast corner, no router violation and no antenna violation. The spare
cells (40 groups, 602 cells with the clock gate and ties) were placed and
listed by ``make bce4-spares``.

3. Sign-off of the first layout
===============================

The full sign-off (6 jobs, 48 minutes, 2,847 s of it in DRC) passed 29
checks and failed two::

    FAIL  constrained  17 of 19 items passed, 456 s
            fail endpoints/func: 46 endpoints are unconstrained: scan_out[1],
            u_assoc.gen_candidate[10].hop_q[26]$_DFF_PN0_/SCD, ... and 41 more
            fail endpoints/shift: 46 endpoints are unconstrained: ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bce4: run once with --record

The 46 endpoints are the scan inputs and scan outputs fed by a spare flop.
In function mode the spare clock gate is closed by design, so the spare
flops have no clock. In shift mode ``scan_en`` opens the gate, but the
timer still reads it closed: with the netlist, SPEF and shift constraints in
the timer, ``spare_00_flop_0/CLK`` carries no clock, with the gate's test
enable held at 1 as well, and the clock passes once the tie is taken off
the functional enable and that is held at 1. The item stays open under two
``tool:`` rows in ``signoff/pending``, and ``make bce4-check-spare-shift``
stands in: it times shift mode with the gate opened that way, at both
corners, and finds 0 unclocked spare flops and 0 unconstrained endpoints
(slow setup +7.719 ns, fast hold +0.099 ns). Equivalence (scan_en held at
0), LVS, DRC, antennas and the gate-level runs passed with the spares in.
The record check fails until the first run with ``--record``.

Other figures of this sign-off: setup +0.534 ns at the slow corner, hold
+0.099 ns at the fast corner, static drop 0.94 mV (0.08%), workload power
66.2 mW, clock latency 2.376 ns and skew 0.230 ns at the slow corner, port
skew 0.104 ns, 57,997 placed cells, 3.44 m of wire.

4. Flow against sign-off
========================

On this layout the final netlist was timed endpoint by endpoint in function
mode (``scripts/slack_table.tcl``, ``.py``). The table is in the physical
plan, section 3.5: the worst slacks agree within 4 ps at slow setup and
0.4 ps at fast hold. Over the endpoints within 1 ns, setup differs by
-0.105 to +0.014 ns (two endpoints beyond the 0.1 ns target), which the
timer on the two SPEF files alone also shows (-0.099 to +0.014 ns), so it
comes from the layout tool's extraction against sign-off's. Hold differs by
-0.072 to +0.010 ns (128 of 24,307 endpoints beyond 0.02 ns), all at the
record stream and scan outputs; on the same SPEF the two timers differ by up
to 0.071 ns there, and the extractions alone by 0.011 ns.

5. Two flow changes
===================

* The pins had been placed by the pin placer inside the release regions,
  so their order along each edge differed from release 1.0's
  (``scripts/pin_order.py`` failed all three edges). ``flow/pins.tcl`` now
  takes every signal pin of a level with ``pin_reference`` where that
  abstract has it, north pins moved up with the edge. With the fixed pins
  the layout read +0.137 ns of setup at the slow corner on the flow's
  constraints.
* On the new layout one net missed its slew limit at sign-off's electrical
  check (``load_slew19929/A``, 1.009 ns against 1.0, slow corner): a buffer
  that the repair stage added drove 0.42 pF round the upper east lag line.
  The flow saw it too (``eco: 1 slew and fanout violators after repair``)
  but had no further round. ``flow/eco.tcl`` now repairs and routes again,
  up to two more rounds, while violators remain on the new extraction. One
  round cleared it and left +0.276 ns of setup and +0.099 ns of hold.

The second full sign-off of the new layout was stopped in its DRC, since the
layout changed again; the sign-off of the final layout is run r15.

6. Release 1.0 and release 1.1
==============================

After each edit of a shared stage script, release 1.0 was rebuilt from the
working tree in an empty build folder (``make finish``, 8 threads), and its
floorplan, placed and final DEF and final netlist matched the checksums of
run r13's build (``make check-release-layout``)::

    floorplan/bce_top.def: OK
    place/bce_top.def: OK
    eco/bce_top.def: OK
    finish/bce_top.v: OK

Release 1.1's extraction for its views was run again after the extraction
script took the shared cut resistance reader, and its SPEF was byte for byte
equal. The clock tree check now reads per-corner parasitics for both
releases; its figures are listed in the following table (ns, slow corner,
on run r13's layouts).

===========  ======================  ======================
Figure       Release 1.0 old / new   Release 1.1 old / new
===========  ======================  ======================
clk_core     2.078 / 2.254           2.095 / 2.263
clk_axi      2.031 / 2.127           2.033 / 2.130
Skew         0.269 / 0.310           0.285 / 0.319
Crossing     0.144 / 0.107           0.162 / 0.131
===========  ======================  ======================

7. Not run
==========

The own checks of ``bce4`` and its hand-off checks ran only in part in this
run (spare shift, pin order, spares list, floorplan, equivalence of the
placed netlist); the whole set runs in ``make signoff`` (run r15).
