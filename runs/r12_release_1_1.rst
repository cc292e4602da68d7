..  ===========================================================================
..  r12_release_1_1.rst  Release 1.1: make signoff from a clean checkout
..  ===========================================================================

=======================================================
r12  Release 1.1: make signoff from a clean checkout
=======================================================

Run r12 is the release 1.1 build. Commit 7fc8c1d was cloned into a new
folder, its build folder was linked to an empty one, and ``make signoff
ECO11_SIGNOFF_FLAGS=--record`` was run once on 8 threads. The target rebuilt
release 1.0 to GDS, wrote its views, ran the ECO stages on its final layout,
wrote release 1.1's views, ran both full sign-offs side by side (7 jobs
each), and then the own checks, views check and hand-off SDC check of each
level. It took 113 minutes, about 65 of them in the two sign-offs, whose
DRC ran for 3,460 and 3,475 s. The share of gated flops, which became a
make target in the next commit, was run afterwards on the same build with
``make check-gated-share`` and its ECO-level counterpart.

1. Sign-off
===========

The summary lines of the ECO level's sign-off::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  crossings    4 of 4 items passed, 202 s
    PASS  bench        16 of 16 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 299 s
    PASS  corners      12 of 12 items passed, 301 s
    PASS  slack        39 of 39 items passed, 305 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  placement    3 of 3 items passed, 337 s
    PASS  antenna      1 of 1 items passed, 337 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  coverage     8 of 8 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 530 s
    PASS  clocks       16 of 16 items passed, 531 s
    PASS  constrained  19 of 19 items passed, 531 s
    PASS  sdc          21 of 21 items passed, 534 s
    PASS  frozen       7 of 7 items passed, 591 s
    PASS  power        4 of 4 items passed, 832 s
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  macros       15 of 15 items passed, 1046 s
    PASS  gatesim      24 of 24 items passed, 1107 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  rtl          7 of 7 items passed, 1467 s
    PASS  lvs          12 of 12 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 3475 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 72 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bce_eco11: 32 passed; not applicable: levels, record

The figures recorded in ``runs/signoff.csv`` under ``bce_eco11`` are those
of this run. Release 1.0's sign-off on its rebuilt database ended with::

    PASS  drc          3 of 3 items passed, 3460 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bce: 31 passed; not applicable: frozen, levels, faults

Its figures matched run r10's record, and its rebuilt views equal the
committed ones in ``views/``. ``signoff run signoff/bce_eco11.toml
--release`` was then run on the same build, with the figures this run had
recorded, and gave ``SIGNOFF PASS bce_eco11: 33 passed; not applicable:
levels``. It left out the kit's extra DRC rules, as the sign-off does for a
release of over 10,000 cells, and the extra bench, which does not count at
a release.

2. Before and after
===================

The figures of both levels are listed in the following table, release 1.0
from this run's rebuild, which reproduced run r10, and release 1.1 from the
ECO level.

=============================================  =====================  =====================
Figure                                         Release 1.0            Release 1.1
=============================================  =====================  =====================
Setup, function mode, slow / typ / fast        +0.613 / +2.040 /      +0.390 / +2.037 /
                                               +2.695 ns              +2.693 ns
Hold, function mode, slow / typ / fast         +0.285 / +0.174 /      +0.284 / +0.174 /
                                               +0.084 ns              +0.045 ns
Setup and hold, shift mode                     +7.420, +0.084 ns      +7.424, +0.045 ns
Sign-off clock latency, skew, port skew        2.105, 0.313,          2.108, 0.327,
                                               0.163 ns               0.166 ns
``clk_core`` insertion, slow / typ / fast      2.078 / 1.353 /        2.095 / 1.371 /
                                               0.921 ns               0.938 ns
``clk_core`` skew, slow / typ / fast           0.269 / 0.183 /        0.285 / 0.201 /
                                               0.133 ns               0.150 ns
``clk_axi`` insertion, slow / typ / fast       2.031 / 1.326 /        2.033 / 1.328 /
                                               0.922 ns               0.924 ns
``clk_axi`` skew, slow / typ / fast            0.106 / 0.050 /        0.106 / 0.050 /
                                               0.031 ns               0.031 ns
Clock difference at crossing registers, slow   0.144 ns               0.162 ns
Workload power (sign-off)                      54.27 mW               54.28 mW
Standard cells, workload / idle / partial      30.20 / 4.57 /         30.21 / 4.59 /
                                               13.32 mW               13.32 mW
Idle and 30% occupancy, of full load           15.1%, 44.1%           15.2%, 44.1%
Static drop, VDD and VSS                       0.054%, 0.047%         0.054%, 0.047%
Flops behind clock gates                       99.9%                  99.9%
Scan chains                                    1,085 to 1,087 x 7,    1,092 to 1,093 x 7,
                                               155                    155
Unknown control outputs after reset            0                      0
Placed cells, cell area                        51,501, 990,457 um2    52,022, 998,316 um2
Wire length                                    3,286,099 um           3,346,265 um
Views check, largest difference                2.5 ps                 2.6 ps
Hand-off SDC check, largest difference         0.113 ns               0.237 ns (fails)
=============================================  =====================  =====================

Setup at the slow corner fell by 0.223 ns, on the AXI read path into
``ack_rdata``, which gained one gate of the local change. Hold at the fast
corner fell by 0.039 ns, on the AXI-to-core paths into the new cones (run
r11, section 4). The worst hold path of release 1.0, a scan link inside the
register unit at +0.084 ns, is unchanged. The new scan links read 0.134 ns
or more at the fast corner on the flow's extraction. The extra ``clk_core``
insertion, 17 ps at the slow corner, is the new timer's gated branch below
the unit gate.

3. Hand-off SDC check of release 1.1
====================================

The last step, release 1.1's hand-off SDC check, failed in one of its eight
pairs, and ``make signoff`` stopped there::

    handoff_sdc: func slow setup 0.627 ns, sign-off 0.390 ns, difference +0.237 ns, differs
    handoff_sdc: FAIL func slow: a worst slack differs from sign-off's by more than 0.15 ns
    handoff_sdc: shift slow setup 7.536 ns, sign-off 7.424 ns, difference +0.112 ns, agrees
    handoff_sdc: func fast hold 0.101 ns, sign-off 0.045 ns, difference +0.055 ns, agrees

The check times the handed netlist, SPEF and SDC alone. Release 1.1's worst
setup path is the AXI read path from ``u_axi.req_addr[2]`` into
``ack_rdata[17]``, with 6.3 ns of data path through long nets. On it the
handed SPEF, the router's single extraction with the flow's rules, gives
smaller loads than the sign-off's slow-corner extraction (for example 59
against 64 fF at ``_39109_``), and the path comes out 0.32 ns shorter. The
launch clock is also 0.1 ns earlier. Release 1.0's worst path is short
arithmetic, where the two extractions lie closer, and its check passes
(largest difference 0.113 ns). The SDC itself was not found at fault, but
the check cannot tell the two apart, so the item stays open in
``signoff/pending`` under ``handoff_sdc``. Handing the sign-off's
per-corner extraction instead of the router's would change release 1.1's
Liberty views, which are written from the handed SPEF, and was not done.

4. Not measured
===============

The power runs keep ``HOLDOFF`` at 0, so the power of the register unit's
clock while the coalescing timer runs is not measured. The hand-off SDC of
release 1.1 was written from the ECO layout with the release's scripts and
compared only at its worst slacks.
