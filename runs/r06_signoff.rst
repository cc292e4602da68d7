..  ===========================================================================
..  r06_signoff.rst  Repair on the routed block and the full sign-off
..  ===========================================================================

=================================================
r06  Repair on the routed block and full sign-off
=================================================

Run r06 takes the RTL of commit c077142 (unit clock gates and sample rings)
through the whole flow with the layout scripts of commit f3bf7dc, and runs
``signoff run signoff/bce.toml --record`` on the result: both modes, the
slow, typical and fast corners, parasitics extracted by sign-off, 5% OCV.
The verdict is ``SIGNOFF PASS``, with 29 checks passed and five not
applicable (frozen, rebuilt, levels, faults, and record, which this run
wrote to ``runs/signoff.csv``). The layout scripts took about ten minutes
on 8 threads and sign-off 40 minutes, for which DRC (2,368 s) set the
pace.

1. Misses of the earlier layouts
================================

Three layouts before this one failed or flagged items that the flow had
not seen. Each was traced to its cause, as listed in the following table.

====================================  ==========================================  ==============================================
Finding                               Cause                                       Fix
====================================  ==========================================  ==============================================
7,468 router markers, Minimum Cut     single Via4 cuts of the rail stacks under   core Metal5 straps 1.2 um wide, below the
on Via4 of the grid (run r05)         2.2 um Metal5 straps, where the LEF asks    1.4 um of the rule; SRAM straps keep 2.2 um
                                      for two cuts                                (``doc/physical.rst``, 2.1)
sign-off ``electrical``: 29 ports     port buffers were not yet inserted          ``buffer_ports`` in the clock tree stage
without a buffer (first full run)
sign-off ``electrical``: six pins     a tie cell behind seven buffers and         buffers and inverters on tie nets replaced by
at 1.29 ns slew, limit 1.0 ns         inverters fed five constant pins 500 um     ties, one tie per constant load
                                      away, and a constant net is not timed
flow report: four pins at 1.23 ns     a scan hop of 291 um between two lag        repair on the extracted wires of the routed
after routing                         units, estimated shorter before routing     block (``flow/eco.tcl``)
====================================  ==========================================  ==============================================

The first finding's markers were left by the router's final check of all
wires, supply straps included. The third and fourth show that repair on
estimated wires is not enough at this size, so a repair stage now runs on
the routed block. It times the block on the routing stage's extraction,
repairs slew, setup and hold there (hold with a 0.05 ns margin), and routes
again only the nets whose pins were added, resized or moved::

    eco: before repair, slow setup 0.702 ns (TNS 0.000), hold 0.047 ns
    eco: before repair, fast setup 2.254 ns (TNS 0.000), hold 0.043 ns
    eco: 356 nets to route again
    eco: extracted, slow setup 0.698 ns (TNS 0.000), hold 0.281 ns
    eco: extracted, fast setup 2.212 ns (TNS 0.000), hold 0.098 ns
    eco: 0 slew and fanout violators after repair

With the full 0.1 ns hold margin of the earlier stages, the same repair
inserted 1,357 hold buffers on one layout, against 114 at 0.05 ns.

2. Sign-off
===========

The check lines of the run, in the order they ended, were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 122 s
    PASS  coverage     8 of 8 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  slack        39 of 39 items passed, 209 s
    PASS  corners      12 of 12 items passed, 209 s
    PASS  exceptions   3 of 3 items passed, 365 s
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  constrained  19 of 19 items passed, 382 s
    PASS  macros       15 of 15 items passed, 388 s
    PASS  sdc          21 of 21 items passed, 398 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  power        4 of 4 items passed, 626 s
    PASS  ir           2 of 2 items passed, 764 s
    PASS  lvs          12 of 12 items passed, 847 s
    PASS  rtl          7 of 7 items passed, 921 s
    PASS  mutants      2 of 2 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 2368 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of the run are listed in the following table.

==========================================  =====================================
Figure                                      Value
==========================================  =====================================
Setup slack, ``func``, slow / typ / fast    +0.640 / +2.253 / +2.943 ns
Hold slack, ``func``, slow / typ / fast     +0.305 / +0.169 / +0.084 ns
Setup slack, ``shift``, slow                +7.655 ns
Hold slack, ``shift``, fast                 +0.084 ns
Clock latency, skew, port skew, slew        2.459 ns, 0.280 ns, 0.136 ns, 82 ps
Static drop, VDD / VSS                      0.043% / 0.050% (limit 3%)
Power on the workload, typical corner       54.62 mW, of which SRAMs 24.62 mW
Router violations, DRC, LVS, antennas       0, 0 of 862 rules, clean, clean
Placed cells, cell area                     52,169, 992,744 um2
Synthesized cells (buffers and ties aside)  38,013 of 40,544
Coverage, lines / branches                  100% / 99.8%
Mutants caught, all / control               27 of 30 / 17 of 20
==========================================  =====================================

The worst setup path at the slow corner runs in the detector, from
``u_energy.buffer_slot[0]`` to ``u_energy.power_sum[39]``. The worst hold
path at the fast corner is a scan path into
``u_regs.gen_lag[0].lag_q[2]`` (pin SCD), at +0.084 ns.

3. Own checks
=============

The project's own checks ran on the final netlist and the extracted final
layout (``make own-checks``). Their results are listed in the following
table.

===========================================  ================================  ========
Check                                        Result                            Verdict
===========================================  ================================  ========
Scan shift, 8 chains                         1,082 to 1,085 flops x 7, 155     pass
Reset from all X, synthesized and final      0 unknown control bits            pass
``clk_core`` insertion / skew, slow          2.254 / 0.325 ns                  pass
``clk_axi`` insertion / skew, slow           2.378 / 0.072 ns                  pass
Crossing registers, largest difference       0.406 ns slow, 0.124 ns fast      pass
Idle power against the workload              6.471 of 30.564 mW, 21.2%         fail
30% occupancy against the workload           14.688 of 30.564 mW, 48.1%        pass
Utilization over the free area, final        61.0% (52.1% at placement)        figure
===========================================  ================================  ========

The clock figures meet the limits of 2.7 ns and 0.6 ns, and the skew meets
its 0.4 ns target, but insertion is over the 2.0 ns target in both domains.
Idle power misses its limit. Both were listed in ``signoff/pending``,
together with the planned clock trunk, which is not built. Run r07 meets the
idle limit with a change to the RTL.

4. Not checked
==============

The white-box checks of ``tb/bce_checks.sv`` run only in the project's own
simulator runs, because the sign-off bench may not reach inside the design.
Sign-off's power figure leaves glitch power out, since its activity comes
from a simulation without cell delays.
