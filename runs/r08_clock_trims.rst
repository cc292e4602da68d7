..  ===========================================================================
..  r08_clock_trims.rst  Clock trims on the routed block, and the final sign-off
..  ===========================================================================

=============================================================
r08  Clock trims on the routed block, and the final sign-off
=============================================================

Run r08 takes the frozen RTL of commit 8a29bbe and the layout scripts of
commit fe6b74d, which add clock trims to the repair stage on the routed
block. Before the change, the layout of run r07 was rebuilt from the
committed files on 8 threads and signed off again in full: ``SIGNOFF PASS``
with every figure of ``runs/signoff.csv`` unchanged.

1. Cause
========

On the extraction of run r07 the project's clock check read 0.525 ns of
``clk_core`` skew at the slow corner, against the 0.4 ns target, and a
largest arrival difference of 0.385 ns at the crossing registers, against
the 0.3 ns target. The second miss had not been listed as open. The arrivals
of the final layout showed the causes:

- The ``clk_core`` registers spread from 2.045 to 2.421 ns (0.376 ns). The
  earliest sinks were SRAM clock pins at 1.896 to 2.025 ns. The tree stage
  feeds an SRAM clock pin from further up the tree when it leads its capture
  registers by less than 0.05 ns on estimated wires; on the extraction the
  read clock pins led by 0.20 to 0.31 ns.
- The tree stage had put six buffers at the ``clk_axi`` root, and the
  routing stage one more, to balance ``clk_axi`` to ``clk_core`` on
  estimated wires. On the extraction the ``clk_axi`` crossing registers came
  0.20 ns after the mean of the ``clk_core`` ones.

2. Change
=========

The repair stage on the routed block (``flow/eco.tcl``, procedures in
``flow/clocks.tcl``) now trims the tree on the routing stage's extraction
before it repairs setup and hold:

- ``clk_axi`` root buffers are taken out, the one at the port first, while
  that lowers the largest difference at the crossing registers. Two came
  out; the difference fell from 0.400 to 0.141 ns on the stage's timing.
- Each SRAM read clock pin that leads its capture registers by more than
  0.15 ns gets a buffer at the pin, of the cells ``sg13g2_buf_2``, ``_4``
  and ``_8`` the one that leaves the least lead of 0.08 ns or more. Each of
  the five read pins took one buffer.
- A lag line's write clock pin, which has no capture registers, is trimmed
  the same way against the read clock pin of its own SRAM, to within
  0.05 ns ahead of it and no later. One of the three took a buffer; the
  other two were already within one buffer delay.

The constraints are read again after the trims, so that the port budgets
follow the new mean arrivals. The repair stage then routed 614 nets again.
The lines of the stage::

    eco: before repair, slow setup 0.505 ns (TNS 0.000), hold 0.129 ns
    eco: after the clock trims, slow setup 0.601 ns (TNS 0.000), hold 0.029 ns
    eco: extracted, slow setup 0.602 ns (TNS 0.000), hold 0.263 ns
    eco: extracted, fast setup 2.126 ns (TNS 0.000), hold 0.103 ns
    eco: 0 slew and fanout violators after repair

3. Clock figures
================

The project's clock check (``make check-clock-tree``) on the final layout and
its extraction, without derates, gives the figures in the following table.

==========================================  ==================  ==================  ============
Figure, slow corner                         Run r07             Run r08             Target
==========================================  ==================  ==================  ============
``clk_core`` insertion / skew               2.421 / 0.525 ns    2.420 / 0.386 ns    2.0 / 0.4 ns
``clk_axi`` insertion / skew                2.487 / 0.050 ns    2.239 / 0.049 ns    2.0 / 0.4 ns
Largest difference at crossing registers    0.385 ns            0.132 ns            0.3 ns
Least SRAM read-pin lead                    0.199 ns            0.078 ns            0 ns
==========================================  ==================  ==================  ============

At the typical corner the figures are 1.569 / 0.243 ns (``clk_core``),
1.433 / 0.037 ns (``clk_axi``) and 0.104 ns at the crossing; at the fast
corner 1.084 / 0.172 ns, 0.975 / 0.022 ns and 0.074 ns, where the SRAM read
pins lead their capture registers by 0.018 to 0.078 ns. Skew and crossing
now meet their targets at every corner. Insertion still misses the 2.0 ns
target at the slow corner in both domains.

The latest ``clk_core`` registers, in ``u_assoc``, sit eleven stages from
the port: three buffer levels to the unit clock gate, the gate, three levels
to the local clock gate, that gate, and three levels to the registers. The
fanout limit of 8 in the library sets three levels under each gate, and each
gate takes 0.2 to 0.3 ns. The trims cannot shorten this; a single level of
gating, or the planned trunk with the unit gates at its taps, could.

4. Sign-off
===========

``signoff run signoff/bce.toml --record`` on the final layout gives
``SIGNOFF PASS``, with new figures in ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    4 of 4 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  coverage     8 of 8 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 185 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  corners      12 of 12 items passed, 198 s
    PASS  slack        39 of 39 items passed, 199 s
    PASS  macros       15 of 15 items passed, 205 s
    PASS  exceptions   3 of 3 items passed, 344 s
    PASS  constrained  19 of 19 items passed, 345 s
    PASS  clocks       16 of 16 items passed, 346 s
    PASS  sdc          21 of 21 items passed, 347 s
    PASS  power        4 of 4 items passed, 435 s
    PASS  ir           2 of 2 items passed, 527 s
    PASS  gatesim      24 of 24 items passed, 528 s
    PASS  routing      6 of 6 items passed, 593 s
    PASS  lvs          12 of 12 items passed, 731 s
    PASS  rtl          7 of 7 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  drc          3 of 3 items passed, 2676 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that moved are listed in the following table.

==========================================  ==================  ==================
Figure                                      Run r07             Run r08
==========================================  ==================  ==================
Setup slack, ``func``, slow corner          +0.442 ns           +0.547 ns
Hold slack, fast corner                     +0.086 ns           +0.094 ns
Clock latency, skew, port skew, slew        2.544, 0.353 ns,    2.422, 0.353 ns,
                                            0.191 ns, 104 ps    0.191 ns, 104 ps
Static drop, VDD / VSS                      0.054% / 0.050%     0.054% / 0.050%
Power on the workload, typical corner       52.93 mW            52.97 mW
Placed cells, cell area                     54,115, 1,005,902   54,054, 1,005,386
                                            um2                 um2
Router violations, DRC                      0, 0                0, 0
==========================================  ==================  ==================

The worst setup path at the slow corner now runs inside a lag unit, from
``u_cyclic.gen_lag[1].u_lag.capture[1]`` to ``term_im[14]`` (+0.547 ns);
the next is from ``adc_valid`` to ``u_input.ts_high[39]`` (+0.549 ns). DRC
took 2,676 s of the run.

5. Own checks
=============

The project's own checks ran on the final netlist and the extracted final
layout of this run, with the results in the following table.

===========================================  ================================  ========
Check                                        Result                            Verdict
===========================================  ================================  ========
Scan shift, 8 chains                         1,085 to 1,087 flops x 7, 155     pass
Reset from all X, synthesized and final      0 unknown control bits            pass
Clock insertion and skew, every corner       limits met; section 3             pass
Idle and partial power                       14.4%, 43.6% of the workload      pass
                                             (4.16 and 12.58 of 28.88 mW)
Flops behind clock gates                     99.9% (4 of 7,752 free)           pass
Utilization over the free area, final        61.8% (cells 1,005,386 um2)       figure
===========================================  ================================  ========

Clock insertion at the slow corner stays in ``signoff/pending``; the skew
row is closed.
