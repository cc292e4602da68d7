..  ===========================================================================
..  r09_clock_structure.rst  Clock structure attempts against the insertion target
..  ===========================================================================

====================================================
r09  Clock structure attempts against the insertion
====================================================

Run r09 takes the frozen RTL of commit 8a29bbe and the placement of run r08,
which is unchanged, and tries three ways to bring the clock insertion delay
under the 2.0 ns target of the physical plan. Each trial was judged at the
clock stage, on estimated wires, before anything was routed. The kept
structure was then routed, repaired and signed off in full.

1. Cause
========

In run r08 the latest ``clk_core`` register (in ``u_assoc``) sat eleven
stages from the port, 2.420 ns at the slow corner on the extraction. Its
clock path, read from the final layout, was::

    clkbuf_0_clk_core            sg13g2_buf_16   fanout 1   0.221 ns
    clkbuf_1_0__f_clk_core       sg13g2_buf_8    fanout 1   0.416 ns
    clkbuf_leaf_0_clk_core       sg13g2_buf_16   fanout 6   0.719 ns
    u_assoc.u_unit_gate          sg13g2_slgcp_1  fanout 1   1.055 ns
    clkbuf_0__00502_             sg13g2_buf_16   fanout 5   1.264 ns
    clkbuf_leaf_0__00502_        sg13g2_buf_16   fanout 6   1.407 ns
    clkbuf_leaf_6__00502_        sg13g2_buf_4    fanout 2   1.557 ns
    u_assoc.u_s1_gate            sg13g2_slgcp_1  fanout 1   1.812 ns
    clkbuf_0__00474_             sg13g2_buf_16   fanout 4   2.005 ns
    clkbuf_2_2__f__00474_        sg13g2_buf_4    fanout 5   2.234 ns
    clkbuf_leaf_14__00474_       sg13g2_buf_4    fanout 2   2.420 ns

The port reaches the 15 unit gates and 10 other sinks of its own net in 0.72
to 1.05 ns, over three or four buffers. The tree prices its clock wires by
the platform's clock estimate (2.49 ohm/um), between Metal2 and Metal3, and
routes them on Metal2 to Metal5, where Metal4 and Metal5 have 0.63 and 0.68
ohm/um. Leaf buffers drive as few as two registers, because the 60 um cluster
span is smaller than the spread of one gate's registers (122 registers of one
association track lie over 1,100 x 500 um). The ``sg13g2_buf_4`` stages take
0.15 to 0.23 ns each.

2. Attempts
===========

The figures in the following table are those of the clock stage at the slow
corner, on estimated wires and without derates (``build/cts/clocks.rpt``),
together with the hold buffers that the stage added and its worst slacks
after repair. Each trial started from the same placement.

===  ==========================================  ===========  =========  ========  ========  ======  ===========  ==========
No.  Trial                                       Insertion    Skew       clk_axi   Crossing  Hold    Setup slow   Hold fast
                                                 clk_core     clk_core   (ns)      (ns)      cells   (ns)         (ns)
===  ==========================================  ===========  =========  ========  ========  ======  ===========  ==========
r08  run r08 clock stage                         2.505        0.313      2.471     0.133     773     +0.323       -0.204
1a   leaf clusters 150 um                        2.368        0.319      2.382     0.182     623     +0.302       -0.172
1b   1a, unit gates at their loads' centre       2.440        0.295      2.371     0.135     579     +0.399       -0.207
2a   1a, clock trunks on Metal4-Metal5           2.172        0.240      2.155     0.163     491     +0.350       -0.155
2b   2a, own four-tap trunk before the tree      2.279        0.342      2.277     0.230     517     +0.401       -0.153
2c   2a, no ``sg13g2_buf_4`` in the tree         2.093        0.282      2.112     0.199     464     +0.275       -0.100
2d   2c, ``sg13g2_buf_8`` at every tree root     2.366        0.213      2.261     0.193     525     +0.348       -0.202
2e   2c, leaf clusters 250 um                    2.178        0.313      2.112     0.107     547     +0.387       -0.199
2f   2c, skew bound 0.3 ns                       2.115        0.332      2.112     0.151     483     +0.206       -0.112
2g   2c, clock gate copies allowed               2.093        0.282      2.112     0.199     464     +0.275       -0.100
===  ==========================================  ===========  =========  ========  ========  ======  ===========  ==========

Hold at the fast corner is repaired again at global route, as before. The SRAM
read pins led their capture registers by at least 0.07 ns at the slow corner
in every trial.

Attempt 1, the tree's shape from the sink spread. Leaf clusters of 150 um
let each leaf buffer drive up to eight registers of one gate, and took
0.137 ns off (1a). Moving each unit gate to the centre of its loads cost
0.072 ns (1b), so the gates stay where the placer puts them.

Attempt 2, a trunk on the upper metal. With the clock nets above the register
pins routed on Metal4 and Metal5 (``set_routing_layers -clock``), the tree
builder prices its trunks by those layers and plans fewer repeaters: 0.196 ns
less (2a). A trunk of the script's own, a root buffer at the port and four
tap buffers at the centres of the 25 root sinks, was buffered again by the
tree builder, which put its own root and a second tree on each tap net
(2b, 0.107 ns worse). A trunk that the tree builder leaves alone needs
``-clk_nets``, and the branches behind the gates are then no longer balanced
against each other. Without ``sg13g2_buf_4`` in the tree, the slowest stages
of 2a went (2c, 0.079 ns less). A weaker root buffer (2d), larger clusters
(2e), a looser skew bound (2f) and the tree builder's gate copies (2g, which
made none) gave nothing, and were not pursued further.

Attempt 3, one level of gating. Each unit gate's second level holds the
clock off that unit's gates and branch buffers while the unit is idle. The
project's power check was run on the r08 extraction and idle activity with
the branch nets between each unit gate and its local gates set to clock
activity, which is what they carry once the unit gate is taken out. Idle
power rose from 4.16 to 7.32 mW, 25.3% of the workload, against the 18%
limit. The units whose second level costs the most at idle are ``u_freq``
(0.44 mW), ``u_assoc`` (0.42 mW), ``u_regs`` (0.37 mW), ``u_scorer``
(0.33 mW) and ``u_freq.u_cordic`` (0.30 mW); only ``u_input``,
``u_energy.u_detect_gate`` and ``u_cyclic.u_write_gate`` run at idle anyway,
and none of them holds the latest registers. With 1.04 mW of margin to the
idle limit, no RTL change of the gating levels was made.

3. Kept structure
=================

Trial 2c is kept (commit 5fd5a57): clock trunks on Metal4 and Metal5, leaf
clusters of 150 um, and ``sg13g2_buf_8`` and ``sg13g2_buf_16`` for the tree.
The placement still prices every net on the signal layers, so it equals run
r08's. The latest ``clk_core`` path now has nine stages::

    clkbuf_0_clk_core            sg13g2_buf_16   fanout 1   0.227 ns
    clkbuf_1_0__f_clk_core       sg13g2_buf_8    fanout 4   0.481 ns
    clkbuf_leaf_1_clk_core       sg13g2_buf_16   fanout 3   0.716 ns
    u_assoc.u_unit_gate          sg13g2_slgcp_1  fanout 1   0.933 ns
    clkbuf_0__00502_             sg13g2_buf_16   fanout 6   1.107 ns
    clkbuf_leaf_4__00502_        sg13g2_buf_8    fanout 4   1.233 ns
    u_assoc.gen_track[1].u_gate  sg13g2_slgcp_1  fanout 1   1.467 ns
    clkbuf_0__00491_             sg13g2_buf_16   fanout 5   1.673 ns
    clkbuf_2_1__f__00491_        sg13g2_buf_8    fanout 6   1.906 ns
    clkbuf_leaf_10__00491_       sg13g2_buf_8    fanout 4   2.078 ns

The project's clock check (``make check-clock-tree``) on the final layout and
its extraction, without derates, gives the figures in the following table.

==========================================  ==================  ==================  ============
Figure, slow corner                         Run r08             Run r09             Target
==========================================  ==================  ==================  ============
``clk_core`` insertion / skew               2.420 / 0.386 ns    2.078 / 0.269 ns    2.0 / 0.4 ns
``clk_axi`` insertion / skew                2.239 / 0.049 ns    2.031 / 0.106 ns    2.0 / 0.4 ns
Largest difference at crossing registers    0.132 ns            0.144 ns            0.3 ns
==========================================  ==================  ==================  ============

At the typical corner the figures are 1.353 / 0.183 ns (``clk_core``),
1.326 / 0.050 ns (``clk_axi``) and 0.105 ns at the crossing; at the fast
corner 0.921 / 0.133 ns, 0.922 / 0.031 ns and 0.085 ns.

4. What limits the insertion
============================

The insertion target is still missed, by 0.078 ns on ``clk_core`` and
0.031 ns on ``clk_axi``. The tree is balanced, so the registers behind 92
gates lie within 0.1 ns of the latest, and no single branch can be cut.
Two gate levels, each about 0.22 ns in ``sg13g2_slgcp_1`` with a tree below,
and three buffer levels under gates of 65 registers and more (the fanout
limit of 8 allows 64 in two), set the depth. One level of gating would meet
the target but not the idle power limit (attempt 3). What might still close
it is a trunk that the tree builder leaves alone, with the gated branches
balanced by the script, or placement that keeps each track's registers
together.

5. Sign-off
===========

The final layout of commits 5fd5a57 to 787cdf5 (build of commit 787cdf5)
was signed off in full with ``signoff run signoff/bce.toml``, without
``--record``. Every check passed but the record check, which compares the
main figures with ``runs/signoff.csv`` of run r08::

    PASS  slack        39 of 39 items passed, 296 s
    PASS  clocks       16 of 16 items passed, 437 s
    PASS  power        4 of 4 items passed, 886 s
    PASS  drc          3 of 3 items passed, 3079 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 54.274, recorded as 52.97 (within 1.06)
    SIGNOFF FAIL bce (not signed off): 29 passed; failed: record

Power rose by 2.5%, 1.34 mW of it in the clock network (8.80 against
7.46 mW), which now has no ``sg13g2_buf_4``. The release run r10 records
the new figures. The sign-off figures of the two runs are compared in the
following table.

======================================  ==========  ==========
Figure                                  Run r08     Run r09
======================================  ==========  ==========
Setup, function mode, slow / fast       +0.547 ns   +0.613 ns
Hold, function mode, fast               +0.094 ns   +0.084 ns
Clock latency (sign-off, with derates)  2.422 ns    2.105 ns
Clock skew (sign-off)                   0.353 ns    0.313 ns
Port skew                               0.191 ns    0.163 ns
Power, workload                         52.97 mW    54.27 mW
Placed cells                            54,054      51,501
Cell area                               1,005,386   990,457 um2
======================================  ==========  ==========

The project's own checks pass on this layout (``make own-checks``): the
clock figures above, idle power 15.1% and 30% occupancy 44.1% of the
workload (14.4% and 43.6% in run r08), the eight scan chains, and no
control output unknown after reset. The tree stage added 464 hold buffers
against 773, and 2,553 fewer cells were placed in all.
