..  ===========================================================================
..  r04_clock_tree.rst  Clock trees and the reset and scan enable trees
..  ===========================================================================

=====================================================
r04  Clock trees and the reset and scan enable trees
=====================================================

The clock stage (``flow/cts.tcl``) takes the placement of run r03 on the RTL
of commit 03cb4e5 and builds the trees of ``clk_core`` and ``clk_axi`` with
the router's own tree builder: sink clusters of at most eight (the fanout
limit of the kit's Liberty) and 60 um across, ``sg13g2_buf_4`` to
``sg13g2_buf_16``. The flow constraints are read again once the tree exists,
so that the port budgets count from the mean arrival at the registers, and
setup and hold are then repaired with the slow and the fast views loaded, at
a hold margin of 0.1 ns. The stage takes about 15 s on 8 threads.

Unbounded, the tree builder spends skew on data paths. Its own report gave
the ``clk_core`` registers 1.04 to 1.91 ns of latency, 0.88 ns apart, and
``report_clock_skew`` read 1.24 ns against a clock gate. A skew bound of the
tree builder (an option of its own, set in ``tools/tools.mk``) was then
varied on one placement. The figures in the following table are the timer's
at the slow corner, on estimated wires and without derates, over every
register and SRAM clock pin of ``clk_core``.

===========================================  ===============  =========
Tree builder setting                         Insertion (ns)   Skew (ns)
===========================================  ===============  =========
skew bound 0.3 ns                            1.933            0.362
skew bound 0.25 ns, clusters 40 um           1.975            0.322
skew bound 0.2 ns                            2.080            0.215
skew bound 0.3 ns, data paths not looked at  2.197            0.165
===========================================  ===============  =========

The bound of 0.2 ns was kept. The plan's own trunk to the lag channel and
the north strip was not built, because the stock tree meets the limits of
the specification (2.7 ns and 0.6 ns) and comes within 0.1 ns of the 2.0 ns
insertion target.

1. Reset and scan enable trees
==============================

Placement repair had buffered the domain resets and ``scan_en`` into long
irregular chains: the core reset reached its 7,664 pins through 1,385
buffers and inverters, up to 25 deep, and ``scan_en`` its 7,898 pins through
1,601 buffers and inverter pairs. The stage strips each net back to its
driver and builds a balanced tree instead. The sinks are split by location
into at most eight groups a level, each group gets a buffer at its centre,
and a wire longer than 600 um gets repeaters. Sinks that took the net
inverted (103 on the core reset, where synthesis uses the reset as data)
hang behind one inverter, and the 196 clock gate test enables of ``scan_en``
get a short branch of their own, because the gates see the clock about a
nanosecond before the registers. The trees are kept from later repair. The
results are listed in the following table.

==================  =========  ================  ====================
Net                 Sinks      Repeaters before  Levels after
==================  =========  ================  ====================
core domain reset   7,664      1,385             7
AXI domain reset    115        22                5
``scan_en``         7,898      1,601             8 (12 with hold pads)
==================  =========  ================  ====================

The ``scan_en`` nets stay open to hold repair, which pads the branches into
the ``clk_axi`` flops: the flow constraints time ``scan_en`` against
``clk_core``, so those flops see the inter-clock hold uncertainty of 0.55 ns.

2. Crossing and SRAM clocks
===========================

The small ``clk_axi`` tree comes out about 0.3 ns earlier than ``clk_core``.
Buffers go in at its root until the mean arrivals at the crossing registers
differ by less than half a buffer delay: three at placement and none more
after global routing. SRAM clock pins that lead their capture registers by
less than 0.05 ns at the slow corner are fed from higher up the tree. In
this run all five led by 0.07 ns or more and none was moved. An earlier
placement needed the record store and the template table one level up.

The figures after routing, on extracted wires and without derates, are given
in the following table. The lead of an SRAM is the earliest arrival at its
capture registers less the arrival at its clock pin.

============================================  ========  ========
Figure                                        Slow      Fast
============================================  ========  ========
``clk_core`` insertion delay                  1.929 ns  0.843 ns
``clk_core`` skew (registers and SRAMs)       0.236 ns  0.099 ns
``clk_axi`` insertion delay                   1.882 ns  0.824 ns
``clk_axi`` skew                              0.060 ns  0.032 ns
Largest difference at crossing registers      0.131 ns  0.052 ns
Least SRAM lead (template table)              0.062 ns  0.028 ns
============================================  ========  ========

3. Timing after the stage
=========================

The timing at the end of the stage is listed in the following table, on
estimated wires with the flow constraints.

===========================  ===========  ===========
Figure                       Slow         Fast
===========================  ===========  ===========
Setup WNS before repair      -0.011 ns    +1.933 ns
Hold WNS before repair       -0.485 ns    -0.412 ns
Setup WNS / TNS              +0.158 / 0   +2.123 / 0
Hold WNS                     +0.263 ns    +0.100 ns
===========================  ===========  ===========

Repair added 578 hold buffers and 344 others. The stage ends with 49,867
instances and 66% of the core in cells and SRAMs.
