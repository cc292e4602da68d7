..  ===========================================================================
..  r19_bce4_spare_clock.rst  Clock of bce4's spare flops, two ways
..  ===========================================================================

=================================================
r19  Clock of bce4's spare flops, two ways
=================================================

Run r19 built ``bce4`` twice from the working tree that became commits
8f4a9ab and 09ac5d1, with the spare flops moved off the spare clock gate
whose enable was tied low, once with a clock gate
in each group and once on the nearest unit clock (``spare_clock`` in
``flow/bce4.tcl``, ``group_gate`` and ``unit``). Each build ran ``make bce4``
and ``make bce4-own-checks`` on 4 threads in a folder of its own. The unit
clock build also ran ``signoff run signoff/bce4.toml --only
constrained,slack`` and the early check on its placed DEF.

1. Results
==========

The own checks' figures of the two final layouts are listed in the
following table, at the slow corner where no corner is named.

==============================================  ==============  ==============
Figure                                          Group gate      Unit clock
==============================================  ==============  ==============
``clk_core`` insertion                          2.796 ns        2.565 ns
``clk_core`` skew                               0.716 ns        0.523 ns
``clk_core`` insertion, fast corner             1.304 ns        1.156 ns
Clock difference at crossing registers          0.133 ns        0.107 ns
Flops behind a working clock gate               99.0%           100.0%
Standard-cell power at idle                     5.657 mW        4.927 mW
Idle power against the workload                 16.0%           14.1%
Partial power against the workload              44.4%           43.2%
==============================================  ==============  ==============

With a gate in each group the clock tree check failed both limits (2.7 ns
and 0.6 ns). Its latest register was a lag 3 term register, reached through
a root leaf buffer that drove seven sinks on 0.469 pF, so the lag 3 unit gate
switched 0.574 ns after its clock. The 40 spare gates had joined the root
net's sinks all over the core, and the tree's first level spread with them.
The spare flops themselves arrived between 2.23 and 2.41 ns.

On the unit clocks the clock tree check passed its limits and missed the
0.4 ns skew target (0.523 ns). The latest register was a lag 1 capture
register at 2.565 ns. Scan shift through every chain, the reset check on
both netlists, gated share and power passed on both builds.

On the unit clock build sign-off's ``constrained`` check passed in both
modes with 49,664 timed endpoints, against 49,256 in run r17, and with no
register input left untimed (run r17 noted 124, the spare flops' resets
among them). Its slack check read setup +0.654 ns and hold +0.099 ns. The
early check on the placed DEF passed its three checks.

2. Choice
=========

The unit clock was chosen (physical plan, section 3.3). The insertion and
skew of both builds differ from run r17's (2.445 and 0.277 ns) by more than
the spare flops' own arrivals explain, so part of each difference is the
tree builder's answer to a changed placement. Only one build of each was
made. The group gate build's failure of both clock limits and its 1.9
points of idle power decided the choice.
