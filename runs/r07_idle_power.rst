..  ===========================================================================
..  r07_idle_power.rst  Idle power fix and the sign-off of the frozen RTL
..  ===========================================================================

=====================================================
r07  Idle power fix and sign-off of the frozen RTL
=====================================================

Run r06 missed the idle power limit: at idle the standard cells took 6.47 mW,
21.2% of the workload's 30.56 mW, against 18%. Its idle power by register
group showed that most of it was data, not clocks. Synthesis had moved the
frequency path's tag gating behind the multipliers, so the conjugate product
toggled with every sample between bursts, about 0.86 mW on the placed
netlist with the repair buffers feeding it. The 13 entries of the lag-line
write ring were clocked one at a time, but all 260 of their data inputs saw
the sample bus, about 0.6 mW, since a toggling scan-flop data input costs
nearly as much as a clock edge.

Commit 8a29bbe changes the RTL at these causes. The frequency and cyclic
paths read burst operand registers that load only for measured samples,
only the ring entry under the pointer sees the bus, the ring pointer is a
4-bit count, the detector's accumulators and the lag read bases hold
between bursts, the port register is the delay line's newest entry, and
the detector's ``level3`` register is merged into the smoothing register.
The outputs stay bit-exact and cycle-exact: all 12 testbench runs pass on
the RTL and both netlists. The layout scripts are those of commit f3bf7dc.

1. Power
========

The power check (``make check-power``) on the final netlist and the
extracted final layout gives the figures in the following table.

==========  ===================  ===================  =========
Run         Run r06              Run r07              Limit
==========  ===================  ===================  =========
workload    30.56 mW             28.84 mW
idle        6.47 mW (21.2%)      4.12 mW (14.3%)      18%
partial     14.69 mW (48.1%)     12.54 mW (43.5%)     50%
==========  ===================  ===================  =========

Of the idle power, 1.17 mW is in the flops, 1.61 mW in the clock network
and 1.34 mW in the other logic. Both ratios now meet their limits. The
workload's activity offered as the idle run still fails the check.

2. Sign-off
===========

``signoff run signoff/bce.toml --record`` gives ``SIGNOFF PASS`` again,
with new figures in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  crossings    4 of 4 items passed, 148 s
    PASS  coverage     8 of 8 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 230 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  corners      12 of 12 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 438 s
    PASS  clocks       16 of 16 items passed, 439 s
    PASS  constrained  19 of 19 items passed, 440 s
    PASS  sdc          21 of 21 items passed, 440 s
    PASS  macros       15 of 15 items passed, 526 s
    PASS  routing      6 of 6 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 784 s
    PASS  power        4 of 4 items passed, 839 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 1066 s
    PASS  lvs          12 of 12 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 2539 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that moved are listed in the following table.

==========================================  ==================  ==================
Figure                                      Run r06             Run r07
==========================================  ==================  ==================
Setup slack, ``func``, slow corner          +0.640 ns           +0.442 ns
Hold slack, fast corner                     +0.084 ns           +0.086 ns
Clock latency, skew, port skew, slew        2.459, 0.280 ns,    2.544, 0.353 ns,
                                            0.136 ns, 82 ps     0.191 ns, 104 ps
Static drop, VDD / VSS                      0.043% / 0.050%     0.054% / 0.050%
Power on the workload, typical corner       54.62 mW            52.93 mW
Synthesized cells (buffers and ties aside)  38,013              39,256
Placed cells, cell area                     52,169, 992,744     54,115, 1,005,902
                                            um2                 um2
Router violations, DRC                      0, 0                0, 0
Coverage, lines / branches                  100% / 99.8%        100% / 99.8%
Mutants caught, all / control               27 of 30, 17 of 20  27 of 30, 17 of 20
==========================================  ==================  ==================

The worst setup path at the slow corner now runs from the AXI request
address to the register file's read data (``u_axi.req_addr[2]`` to
``u_regs.ack_rdata[2]``). DRC took 2,539 s of the run.

3. Own checks
=============

The project's own checks ran on the final netlist and the extracted final
layout, with the results in the following table. Each was also seen to
fail on its bad input (``make test-own-checks``).

===========================================  ================================  ========
Check                                        Result                            Verdict
===========================================  ================================  ========
Scan shift, 8 chains                         1,085 to 1,087 flops x 7, 155     pass
Reset from all X, synthesized and final      0 unknown control bits            pass
``clk_core`` insertion / skew, slow          2.421 / 0.525 ns                  pass
``clk_axi`` insertion / skew, slow           2.487 / 0.050 ns                  pass
Crossing registers, largest difference       0.385 ns slow, 0.110 ns fast      pass
Idle and partial power                       14.3%, 43.5% of the workload      pass
Flops behind clock gates                     99.9% (4 of 7,752 free)           pass
Utilization over the free area, final        61.8% (cells 1,005,902 um2)       figure
===========================================  ================================  ========

The clock figures meet the limits of 2.7 ns and 0.6 ns. Insertion misses
its 2.0 ns target in both domains, and the ``clk_core`` skew misses its
0.4 ns target at the slow corner. Both stand in ``signoff/pending``.
