..  ===========================================================================
..  integration.rst  Notes for the chip top
..  ===========================================================================

===================================
Eleuthera-BCE integration notes
===================================

1. Block
========

Eleuthera-BCE is delivered as the hardened block ``bce`` (module
``bce_top``). The views listed in the following table are built by
``make views`` into ``build/views/`` from the project's own sources.

==========  =================================================================
View        Content
==========  =================================================================
GDS         layout of the block, standard cells and SRAMs merged
LEF         abstract with pins on the block edge and supply pins on TopMetal1
Liberty     one timing model for each corner (slow, typical, fast), each
            written in a session with only that corner loaded
Netlist     final Verilog netlist with scan chains, without fill cells
SPEF        parasitics of the final layout, extracted with nominal rules
SDC         function-mode constraints without driving cells; the shift-mode
            constraints are ``constraints/bce_shift.sdc``
==========  =================================================================

2. Clocks
=========

``clk_axi`` must be ``clk_core`` divided by 2, with every rising edge of
``clk_axi`` on a rising edge of ``clk_core``. The block times the paths
between the two domains as synchronous paths, and the chip top cannot see
them in the Liberty model. The two clock pins may arrive up to 0.5 ns apart
at the block boundary. The block's constraints add this to the uncertainty
between the clocks, so a larger difference is not covered by the block's
sign-off.

The Liberty views include the block's own clock insertion delay, which the
chip top's tree must allow for: 2.42 ns on ``clk_core`` and 2.24 ns on
``clk_axi`` at the slow corner, 1.08 ns and 0.98 ns at the fast corner, to
the latest register and without derates (run r08). Both clocks enter at the southwest corner. Both must run while either reset
is held, because each reset is asserted and released through a synchronizer
in its own domain.

3. Resets
=========

``rst_core_n`` and ``rst_axi_n`` are asynchronous, active low, and each
takes effect two clock edges after it is sampled. The behaviour of each
reset alone, and the first accepting edge of every port after its release,
are given in the Eleuthera-BCE interface specification, section 5.

4. Test
=======

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz from the tester. ``test_mode`` also bypasses the reset synchronizers,
so the reset pins then act directly. The eight chains run from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 shift on ``clk_core`` and
chain 7 on ``clk_axi``.

5. Power
========

The block has one supply, VDD and VSS, with pins on TopMetal1 straps. The
chip top connects to them from TopMetal2 and must leave TopMetal2 over the
block to itself. The block's own static drop is held to 3% of the supply on
each rail, measured from its TopMetal1 pins. The chip top budgets its own
grid's drop on top of this figure.
