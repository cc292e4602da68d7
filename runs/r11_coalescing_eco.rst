..  ===========================================================================
..  r11_coalescing_eco.rst  Release 1.1 ECO on the release 1.0 layout
..  ===========================================================================

=====================================================
r11  Release 1.1: the coalescing ECO and its closure
=====================================================

Run r11 is the set of sign-off runs (``signoff run signoff/bce_eco11.toml``,
by groups and then whole) that brought the release 1.1 ECO to closure. Each
ran on a build of release 1.0's final layout with ``make eco11`` on top. The
scripts are those of commit 1f505f4 with the fixes below, and the last whole
run used the RTL patch of commit e106fad before its testbench part was in.

1. The change in the layout
===========================

``flow/eco11_cones.py`` compared every input pin of the 7,983 cells that the
patched netlist and release 1.0's final netlist share (registers, clock
gates, SRAMs and named cells), 25,308 pins, by random simulation and, in
``u_regs``, by proof. It found 27 changed points. Two take the whole new cone
from the patched netlist, 25 take the local change of
``flow/eco11_delta.sv``. The insert stage reported::

    changed cone u_regs.irq_status[0]$_DFFE_PN0P_/D
    changed cone u_regs.ack_error$_SDFFE_PP0P_/D
    eco11_insert: 438 cells, 53 flops, 3 clock gates, 27 pins rewired
    eco11_insert: 7 dead cells removed
    eco11_insert: 8 buffers added to trees and gated clocks
    eco11_insert: 619 nets changed, 48961 cells and 50499 nets held

The local change covers the 22 read-data bits of word 18, the two ``ID``
version bits and the unit gate enable. It puts one gate on the AXI read
path, with the old data on its faster input. The 53 flops went into the
seven ``clk_core`` chains, at the points listed in the following table. The
``clk_axi`` chain 7 is unchanged.

=====  ======  ===========  =================================================  ==========
Chain  Before  After        Between                                            Wire added
=====  ======  ===========  =================================================  ==========
0      1,085   1,093 (+8)   ``u_assoc.gen_track[9].start_q[4]`` and            687 um
                            ``u_regs.ack_rdata[1]``
1      1,085   1,093 (+8)   ``u_assoc.gen_candidate[11].hop_q[12]`` and        561 um
                            ``u_assoc.gen_track[10].hop_q[11]``
2      1,087   1,093 (+6)   ``u_assoc.gen_track[10].hop_q[7]`` and             101 um
                            ``u_assoc.s0_hop[18]``
3      1,085   1,093 (+8)   ``u_assoc.gen_track[8].count_q[6]`` and            0 um
                            ``u_assoc.s1_dt[30]``
4      1,085   1,093 (+8)   ``u_assoc.gen_track[5].count_q[6]`` and            188 um
                            ``u_assoc.gen_track[5].count_q[4]``
5      1,085   1,093 (+8)   ``u_scorer.snap_dur[11]`` and                      583 um
                            ``u_assoc.gen_track[0].duty_q[11]``
6      1,085   1,092 (+7)   ``u_freq.gen_bin[19].count_q[15]`` and             1,278 um
                            ``u_record.read_slot[2]``
7      155     155          unchanged (``clk_axi``)
=====  ======  ===========  =================================================  ==========

The longest chain grows by 6 flops, because chain 2 had only 6 places to
spare below 1,093.

2. Missing parasitics of the new cells
=======================================

The first sign-off of the routed ECO failed ``parasitics``::

    fail slow_1p08V_125C: 192 of 52269 loaded nets have no or partial
         parasitics (unrouted or open?): eco11_156_Y, eco11_168_X, ...

Every one of the 192 nets touched a new flop. The release cells carry the
netlist's escaped brackets in their names (``u_regs.irq_status\[0\]...``),
and the insert stage had created the new flops with plain brackets. The
extraction wrote those names one way and the netlist the other, so the new
flops' pins had no parasitics, and the timer read the new paths without
their wires. The insert stage now escapes the brackets as the release's
names do, and the check passes.

3. Setup on the holdoff timer
=============================

With the wires read, function-mode setup at the slow corner failed::

    fail setup/func/slow_1p08V_125C: -0.22703 ns (at least 0),
         u_regs.holdoff_timer[1]$_DFF_PN0_/Q to u_regs.holdoff_timer[23]$_DFF_PN0_/D

Synthesis had built the timer's 24-bit increment as a ripple chain of 22
gates, at about 0.33 ns each at the slow corner, and the flop's output also
drove a scan link of several hundred um (50 fF). The flow's own extraction
read this path at +0.108 ns, 0.335 ns better than the sign-off, which
extracts each corner with rules of its own. Both the clock at the launching
flop (2.17 against 2.34 ns) and the data path came out shorter in the flow.
The cause was not looked into further. In the RTL, the upper 16 bits of the timer now step on a carry taken
one edge before the low byte wraps, and the flush compares the upper 16
bits with ``HOLDOFF``. The function is unchanged (``doc/verification.rst``,
section 8.3). The results are listed in the following table.

=======================================  ===============  ===============
Figure (sign-off)                        24-bit adder     Split timer
=======================================  ===============  ===============
Setup, function mode, slow               -0.227 ns        +0.390 ns
Worst setup path                         timer[1] to      ``u_axi.req_addr[2]``
                                         timer[23]        to ``ack_rdata[17]``
Flow's own extraction, slow setup        +0.108 ns        +0.471 ns
Hold, fast corner                        +0.091 ns        +0.045 ns
Cells added                              518              528
=======================================  ===============  ===============

The worst path is now the AXI read path into ``ack_rdata``, which runs
through release 1.0's hold buffer on that bit and the one gate of the local
change.

4. Hold at the fast corner
==========================

Hold stays positive but smaller than release 1.0's::

    hold_slack_ns=0.045201
    0.0452 u_axi.req_wdata[0] to u_regs.irq_status[0]
    0.0587 u_axi.req_wdata[25] to u_regs.coalesce_holdoff[9]
    0.0645 u_axi.req_addr[10] to u_regs.ack_error

These are the AXI-to-core paths into the new cones, which carry the 0.5 ns
of uncertainty between the clocks. With the 24-bit adder the worst was
+0.091 ns. The split timer changed the patched synthesis and with it the
copied cones, and the shorter hold paths were not traced further. The route stage's repair reads them at
0.100 ns or more on its own extraction, where release 1.0's worst hold is
also 0.100 ns. A repair round with a hold margin of 0.10 ns added 53 hold
buffers and was undone by the repair itself, as it cost more than it won,
so the margin stays at release 1.0's 0.05 ns. The new scan links have
0.134 ns or more at the fast corner on the flow's extraction.

5. Whole sign-off before the test patch
=======================================

The whole sign-off of this layout, with the RTL part of the patch alone,
passed every layout and logic check::

    PASS  equiv        6 of 6 items passed, 234 s
    PASS  frozen       7 of 7 items passed, 481 s
    PASS  routing      6 of 6 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 1041 s
    PASS  lvs          12 of 12 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 3147 s

``bench``, ``gatesim``, ``power`` and ``ir`` failed on release 1.0's
testbench, whose reset probe expects ``ID`` version 1 (``rdata 0bce0203,
expected 0bce0100``), which is the second fault of the design review's
finding 18. With the coalescing runs added, the design check failed on the
sign-off's limit of twelve bench runs::

    fail bench/runs: 20 runs (at most 12)

The coalescing runs therefore became an extra bench of the ECO level, and
``make eco11-own-checks`` runs them on both netlists (commit ae34db7).
