..  ===========================================================================
..  r03_first_placement.rst  First placement at the derived outline
..  ===========================================================================

===========================================
r03  First placement at the derived outline
===========================================

The first placements (commit 7dd72f3) used the plan's first guess for the
core, 1,900 x 1,450 um. The floorplan check then measured the standard cells
at 42.7% of the area that the SRAMs and halos leave, against the 52%
target, because three lags and the smaller synthesis of run r02 need far
less room than the plan's estimate. The outline was derived again from that
placement (``doc/physical.rst``, section 1.1): a core of 3,792 sites by 349
rows, 1,820.16 x 1,319.22 um. A trial at 3,840 x 345 sites reached 52.0% but
an aspect ratio of 1.404:1, over the 1.4:1 limit, so the narrower core was
kept.

This run is ``make place`` on commit a95be2c, 8 threads. It took 19 s from
synthesis to the timing reports. The timing is the placed design's at the
slow corner with ideal clocks, scan flops and clock gates, 5% OCV and the
constraints' uncertainties.

================================  =======================  =======================
Figure                            1,900 x 1,450 (7dd72f3)  1,820 x 1,319 (a95be2c)
================================  =======================  =======================
Utilization over the free area    42.7%                    52.1%
Function setup WNS / TNS          +0.528 / 0 ns            +0.634 / 0 ns
Shift setup WNS                   +6.775 ns                +6.679 ns
Hold WNS, before the clock tree   -0.528 ns                -0.533 ns
Placed instances                  45,835                   45,915
================================  =======================  =======================

The worst function-mode setup paths are the lag datapaths' complex
multiplies (+0.63 ns) and the lag-line read data into its capture register:

::

    u_cyclic.gen_lag[1].u_lag.u_line.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
      6.99    6.99 ^ .../u_macro/B_DOUT[16]
      0.01    7.01 ^ u_cyclic.gen_lag[1].u_lag.capture[10]$_DFF_PN0_/D
     -0.25    8.08   clock uncertainty
     -0.36    7.72   library setup time
              0.71   slack (MET)

The read path has no logic in it, so its slack depends only on the clock
tree: the SRAM clock pin must not arrive later than the capture register's.

Review finding 1 asked for one path each way between the clock domains.
Both show the 8.3333 ns window between a ``clk_core`` and a ``clk_axi``
edge, with the 0.5 ns of permitted pin skew in the inter-clock uncertainty:

::

    u_reset_core.stage2 -> u_axi.s_axi_rdata[2]     8.33 -> 16.67   -1.00 inter-clock uncertainty   2.80 slack
    u_axi.req_addr[4]   -> u_regs.ack_rdata[25]     0.00 ->  8.33   -0.75 inter-clock uncertainty   1.38 slack

Hold is left to the repair after the clock tree. The largest hold misses
before the tree lie on the template table's write data and address pins.

The reset net from the core synchronizer was repaired into a chain of 25
buffers, 6.1 ns long, which still meets recovery by 1.6 ns but wants a
proper tree in the clock-tree stage.
