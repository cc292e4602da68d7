..  ===========================================================================
..  r18_bce4_clock_tree.rst  bce4's clock tree against the insertion target
..  ===========================================================================

=====================================================
r18  bce4's clock tree against the insertion target
=====================================================

Run r18 takes ``bce4`` at commit 074e91a, whose clock tree is the release
structure over the taller core, and designs the tree stage for its outline
against the 2.0 ns insertion target. The layout was rebuilt with
``make THREADS=8 bce4``, extracted with ``make bce4-extract`` and measured
with the clock tree check of the level rule (``check-clock-tree`` under
``BCE4_LEVEL``), slow corner, per-corner parasitics, no derates. The rebuild
gave run r17's figures exactly.

1. Cause
========

The latest ``clk_core`` sinks sit eleven cells from the port. The clock
enters at the southwest corner, and the tree builder reaches the centre of
the unit gates (913, 920 um) over two repeaters of fanout 1, 1.6 mm in all,
then splits in two and feeds 150 um leaf clusters that hold one or two unit
gates each. The unit gates see the clock at 0.97 to 1.30 ns, five buffers
from the port. Below them the release structure repeats: a root buffer of
fanout 1 after each gate, one or two levels to the local gates at 1.79 to
2.12 ns, and a root and a leaf level to the registers. The path to the
latest register of the level, a spare flop, and to the latest other one
read::

    clkbuf_0_clk_core              sg13g2_buf_16    24,  202 um   0.073 ns
    clkbuf_1_0_0_clk_core          sg13g2_buf_8    564,  429 um   0.254 ns
    clkbuf_2_0__f_clk_core         sg13g2_buf_8    913,  920 um   0.493 ns
    clkbuf_leaf_1_clk_core         sg13g2_buf_16  1224, 1049 um   0.750 ns
    clkbuf_leaf_9_clk_core         sg13g2_buf_8   1369,  811 um   0.964 ns
    gen_lag[0] u_unit_gate         sg13g2_slgcp_1 1359,  796 um   1.114 ns
    clkbuf_0__00652_               sg13g2_buf_16  1348,  799 um   1.324 ns
    clkbuf_leaf_0__00652_          sg13g2_buf_8   1692,  471 um   1.577 ns
    gen_lag[0] u_capture_gate      sg13g2_slgcp_1 1511,  259 um   1.866 ns
    clkbuf_0__00548_               sg13g2_buf_16  1504,  263 um   2.132 ns
    clkbuf_leaf_0__00548_          sg13g2_buf_8   1299,  259 um   2.306 ns
    gen_lag[0] capture[4]          sg13g2_sdfrbpq_2                2.433 ns

The spare flops, behind ``spare_clock_gate`` and spread over the whole
core, reach 2.445 ns the same way. The tree is balanced, so 3,620 of the
7,976 ``clk_core`` sinks lie within 0.1 ns of the latest, and ``clk_axi``
follows ``clk_core`` through the four balance buffers at its root. The
earliest unit gates are those with the deepest trees below them:
``u_freq`` (0.968 ns), whose local gates lie between the frequency bins in
the northeast and the product gate beside the clock entry, and ``u_assoc``
(0.984 ns), whose track registers spread over some 900 um.

2. Attempts
===========

Each trial was judged at the clock stage on the placement of the rebuild,
with the stage's estimated wires (``cts/clocks.rpt``), as listed in the
following table with the stage's slacks after repair.

===  ===============================================  ==========  =========  =========  ========  ==========  =========
No.  Trial                                            Insertion   Skew       clk_axi    Crossing  Setup slow  Hold fast
                                                      clk_core    clk_core   (ns)       (ns)      (ns)        (ns)
===  ===============================================  ==========  =========  =========  ========  ==========  =========
0    release structure (commit 074e91a)               2.393       0.227      2.358      0.082     +0.358      +0.062
1    ``sg13g2_buf_16`` alone in the tree              2.428       0.353      2.417      0.195     +0.067      -0.180
2    leaf clusters 300 um                             2.372       0.272      2.361      0.130     +0.231      +0.077
3    buffers up to 1,600 um apart                     2.398       0.226      2.358      0.082     +0.251      +0.057
4    gated nets built first, root nets after          2.992       1.094      2.766      0.781     +0.070      -0.170
5    local gates at the centre of their registers     2.504       0.289      2.472      0.100     +0.362      -0.038
6    unit gates gathered, not held                    2.393       0.227      2.353      0.084     +0.387      +0.062
7    unit gates gathered and held                     2.259       0.249      2.183      0.117     +0.171      +0.097
===  ===============================================  ==========  =========  =========  ========  ==========  =========

The buffer choice, the repeater distance and a non-default rule for the
clock nets (which changes nothing before routing) do not touch the
structure. Trial 2 was run to the end: on the extraction it read 2.450 and
2.398 ns, worse than before, and was dropped. Two tree builder calls, the
gated nets first, did not keep the first trees balanced against the root
(trial 4). Trials 5 and 6 showed that the tree builder places the clock gates
itself: the gates moved by the script came back to the builder's places, in
trial 6 exactly, so the structure was unchanged.

3. Change
=========

Trial 7 is kept (commit 3687c7d). Before the tree is built, the stage
gathers the unit gates, the 17 gates on the root clock net that drive other
gates, at their common centre (883, 818 um) and holds them there with
``set_dont_touch``. The top tree then ends in one cluster at the centre.
On the final layout ``u_cyclic.u_write_gate`` sees the clock at 0.919 ns,
against 1.247 ns before. ``flow/bce4.tcl`` sets
``cts_unit_gates_together``, which release 1.0 leaves unset. The spare clock
gate drives flops alone, so it stays where it was placed, and the change does
not depend on how the spare flops are clocked.

4. Results
==========

The clock tree check and the flow's final report give the figures in the
following table (slow corner unless named).

==========================================  ==================  ==================  ============
Figure                                      Before (run r17)    After (run r18)     Target
==========================================  ==================  ==================  ============
``clk_core`` insertion / skew               2.445 / 0.277 ns    2.334 / 0.304 ns    2.0 / 0.4 ns
``clk_core`` mean arrival                   2.337 ns            2.219 ns
``clk_axi`` insertion / skew                2.314 / 0.083 ns    2.212 / 0.064 ns    2.0 / 0.4 ns
Largest difference at crossing registers    0.112 ns            0.099 ns            0.3 ns
``clk_core`` insertion, typ / fast          1.568 / 1.063 ns    1.517 / 1.033 ns
Setup, flow, slow                           +0.276 ns           +0.171 ns
Hold, flow, fast                            +0.099 ns           +0.097 ns
==========================================  ==================  ==================  ============

The latest ``clk_core`` register is now ``u_cyclic.line_filled``, behind
three gates, at 2.334 ns. Its path on the final layout reads::

    clkbuf_0_clk_core              sg13g2_buf_16    25,  202 um   0.074 ns
    clkbuf_1_0__f_clk_core         sg13g2_buf_8    546,  426 um   0.253 ns
    clkbuf_leaf_0_clk_core         sg13g2_buf_8    886,  837 um   0.472 ns
    clkbuf_leaf_1_clk_core         sg13g2_buf_8    889,  826 um   0.643 ns
    clkbuf_leaf_4_clk_core         sg13g2_buf_8    876,  841 um   0.793 ns
    u_cyclic.u_write_gate          sg13g2_slgcp_1  885,  834 um   0.919 ns
    clkbuf_0__00650_               sg13g2_buf_16   949,  837 um   1.155 ns
    clkbuf_2_0__f__00650_          sg13g2_buf_16   648,  384 um   1.434 ns
    clkbuf_leaf_3__00650_          sg13g2_buf_8    822,  463 um   1.640 ns
    u_cyclic.u_pointer_gate        sg13g2_slgcp_1  884,  482 um   1.760 ns
    u_cyclic.u_pointer_high_gate   sg13g2_slgcp_1  885,  486 um   1.945 ns
    clkbuf_0__00580_               sg13g2_buf_16   883,  478 um   2.183 ns
    u_cyclic.line_filled           sg13g2_sdfrbpq_1                2.334 ns

A first build that also gathered ``u_pointer_gate``, which drives a gate but
sits behind one, read 2.654 ns on this register (skew 0.528 ns); the kept
stage leaves such gates alone.

5. What limits the insertion
============================

The 2.0 ns target is still missed, by 0.334 ns on ``clk_core`` and 0.212 ns
on ``clk_axi``; the 2.7 ns limit is met. Gathering the unit gates took
about 0.15 ns off the top tree, but below them the depth is the
release's: two gate levels, three in ``u_cyclic``'s pointer, each gate about
0.2 ns at the slow corner behind a root buffer of fanout 1, and local
trees of two or three levels over registers spread by placement. The slow
corner's cells take 0.13 to 0.29 ns a stage, so the target needs the latest
path at nine cells or fewer.

6. Not checked
==============

The idle power ratio was not run (``scripts/bce4_bench.mk``); the gating is
unchanged, but the gated branches now run from the core centre, so their
wire differs. Sign-off was not run on the new layout. The setup slack fell
by 0.105 ns in the flow, still positive; the paths to the gathered gates'
enables were not traced. Release 1.0's layout was rebuilt after the change
(``make THREADS=8 finish``) and ``make check-release-layout`` passed.
