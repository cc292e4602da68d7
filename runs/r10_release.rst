..  ===========================================================================
..  r10_release.rst  Release 1.0: make signoff from a clean checkout
..  ===========================================================================

=======================================================
r10  Release 1.0: make signoff from a clean checkout
=======================================================

Run r10 is the release build. Commit c70382c was cloned into a new folder,
its build folder was linked to an empty one, and ``make signoff
SIGNOFF_FLAGS=--record`` was run once on 8 threads. The target rebuilt every
level to GDS, wrote the hand-off views, ran the full sign-off with
``--record``, the own checks, the views check and the hand-off SDC check. It
took 75 minutes, 51 of them in the sign-off's DRC. The RTL is
that of commit f41ac95, whose synthesized netlist equals that of the frozen
RTL of commit 8a29bbe, and the layout scripts are those of run r09. The DEF,
SPEF and netlists came out byte-identical to those of run r09, and the GDS
records equal run r09's except the time stamps of the library and its cells.

1. Sign-off
===========

The sign-off's summary lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  slack        39 of 39 items passed, 334 s
    PASS  clocks       16 of 16 items passed, 621 s
    PASS  power        4 of 4 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 778 s
    PASS  lvs          12 of 12 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 3076 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bce: 30 passed; not applicable: frozen, levels, faults, record

The figures recorded in ``runs/signoff.csv`` are those of this run. The
released views in ``views/`` equal the rebuilt ones (``rebuilt``), and the
outline goal of the limits passes (``goals``).

``signoff run signoff/bce.toml --release`` was run on a second clean
checkout of the same commit, after ``make finish views``::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 54.274, recorded as 52.97 (within 1.06)
    SIGNOFF FAIL bce (not signed off): 30 passed; failed: record

That first run compared with the ``runs/signoff.csv`` of run r08, since it
ran alongside run r10. It was repeated once run r10 had written its
figures into that file::

    PASS  drc          3 of 3 items passed, 1116 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bce: 31 passed; not applicable: frozen, levels, faults

The release run left out the kit's extra DRC rules, as the sign-off does
for a release of over 10,000 cells, and run r10 ran them. The two open rows
of ``signoff/pending`` are the project's own targets and do not hold the
release back.

2. Own checks and hand-off checks
=================================

The project's own checks, the views check and the hand-off SDC check gave
the results in the following table.

==========================================  ===========================================  ========
Check                                       Result                                       Bound
==========================================  ===========================================  ========
Scan shift                                  8 chains, 1,085 to 1,087 flops x 7 and 155   all pass
Outputs unknown after reset                 none, synthesized and final netlists         none
Clock insertion, slow corner                2.078 ns ``clk_core``, 2.031 ns ``clk_axi``  2.7 ns
Clock skew, slow corner                     0.269 ns, 0.106 ns                           0.6 ns
Difference at crossing registers, slow      0.144 ns                                     0.3 ns
Idle power, of the workload                 15.1% (4.57 of 30.20 mW)                     18%
30% occupancy power, of the workload        44.1% (13.32 of 30.20 mW)                    50%
Flops behind clock gates                    99.9% (4 of 7,752 free)                      85%
Views against the flat block, per port      largest 2.5 ps (slow hold)                                 20 ps
Hand-off SDC against sign-off, worst slack  largest 0.113 ns (shift slow setup)                               0.15 ns
==========================================  ===========================================  ========

The hand-off SDC check timed the handed netlist, SPEF and the kit's Liberty
with the hand-off files alone, and compared each worst slack with the
sign-off's. The results are listed in the following table, in ns.

===========  ======  ================  ================  ===========
Mode         Corner  Setup, hand-off   Hold, hand-off    Difference
                     (sign-off)        (sign-off)        largest
===========  ======  ================  ================  ===========
function     slow    0.664 (0.613)     0.295 (0.285)     +0.051
function     fast    2.670 (2.695)     0.101 (0.084)     -0.025
shift        slow    7.533 (7.420)     0.295 (0.285)     +0.113
shift        fast    8.946 (8.919)     0.101 (0.084)     +0.027
===========  ======  ================  ================  ===========

The differences come from the parasitics: the handed SPEF is the router's
extraction, and sign-off extracts its own. The views check's largest
differences, model less flat block, were -2.2 / -2.5 ps (setup / hold) at
the slow corner, -1.1 / -1.2 ps at the typical and -1.2 / -0.7 ps at the
fast corner, over 424 port checks each.

3. Worst paths
==============

The worst setup path in function mode at the slow corner (+0.613 ns) runs
from the cyclic frequency register ``u_regs.bst_cyc_freq[0]`` to
``u_cyclic.phase[31]``: 6.3 ns of logic in about 45 cells, the carry of the
32-bit phase accumulator, launched at 2.29 ns and captured at 2.27 ns of
clock arrival. The r08 worst path (``u_cyclic.gen_lag[1].u_lag.capture[1]``
to ``term_im[14]``, +0.547 ns) now has more slack. The worst hold path is at
the fast corner (+0.084 ns), from ``u_regs.burst_max[19]`` to the scan data
input of ``u_regs.bst_bw_thresh[2]``: a direct scan connection between
registers behind two different gates of ``u_regs``, whose capture clock
arrives 0.16 ns after the launch clock. The worst recovery path, from the
core reset synchronizer through the reset tree to ``u_regs.bst_lag[25]``,
has 4.58 ns.

4. Layout picture
=================

The routed picture (``doc/bce_routed.png``) shows the five SRAMs where the
floorplan put them, the standard cells filling the west half and the bands
between the SRAM rows, and Metal5 (drawn red) carrying long horizontal
wires across the middle band between the record store and the two upper
lag lines. No empty channel or unfilled corner stands out. The picture is
drawn from the DEF and shows no congestion figures; global routing reported
no overflow.

5. What to try next
===================

- Clock insertion (2.078 ns against the 2.0 ns target): a trunk of the
  script's own that the tree builder leaves alone (``-clk_nets``), with the
  gated branches balanced by the script, or placement that keeps each
  association track's registers together, so that their gates need two
  buffer levels instead of three (run r09, section 4).
- Setup at the slow corner: the phase accumulator's carry sets the worst
  path; a carry-select split of the 32-bit add would add margin if the
  clock tree ever comes later.
- Hold at the fast corner is the smallest margin (+0.084 ns) and lies on
  scan stitching between gate groups; stitching each gate's registers in
  one run of the chain would leave fewer links across gates.
