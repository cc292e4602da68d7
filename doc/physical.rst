..  ===========================================================================
..  physical.rst  Eleuthera-BCE outline, floorplan and power grid
..  ===========================================================================

==================================
Eleuthera-BCE physical plan
==================================

1. Outline and floorplan
========================

1.1 Outline
-----------

``bce_top`` is laid out as one flat block on IHP SG13G2. The outline is
derived from the first placement at ``NUM_LAGS`` = 3, so that the standard
cells take 52% of the core area that the SRAMs and their 20 um halos leave.
The derivation is given in the following table.

=========================================  ===============
Quantity                                   Value
=========================================  ===============
Standard cells at placement (scan flops)   847,000 um2
Core area at 52% over the free area        1,629,000 um2
SRAMs with halos, inside the core          774,000 um2
Core area needed                           2,403,000 um2
Core, 3,792 sites x 349 rows               1,820.16 x 1,319.22 um
Die, with 9.60 and 11.34 um margins        1,839.36 x 1,341.90 um
Aspect ratio of the die                    1.37:1 (limit 1.4:1)
=========================================  ===============

The sites are ``CoreSite`` (0.48 x 3.78 um). The width leaves a west column
of 418 um beside the lag block for the port register, detector, frequency
path and rotation CORDIC. ``scripts/check_floorplan.py`` measured 52.1% on the
placed design of run r03. The clock tree and the repair buffers come on top
of this figure.

1.2 SRAM placement
------------------

The SRAMs are placed as listed in the following table. Origins are the lower
left corners of the placed macros, in um from the die origin.

==============  ====================================  ==========  ======  ================
SRAM            Instance                              Size (um)   Orient  Origin (um)
==============  ====================================  ==========  ======  ================
Lag line 0      ``u_cyclic.gen_lag[0].u_lag.u_line``  685 x 220   MX      1143.84, 11.34
Lag line 1      ``u_cyclic.gen_lag[1].u_lag.u_line``  685 x 220   R0      418.56, 551.88
Lag line 2      ``u_cyclic.gen_lag[2].u_lag.u_line``  685 x 220   R0      1143.84, 551.88
Record store    ``u_record.u_store``                  784 x 191   R0      1044.96, 1137.78
Template table  ``u_scorer.u_table``                  417 x 119   R0      9.60, 1209.60
==============  ====================================  ==========  ======  ================

The lag lines form a block at the east edge. The lower row is mirrored and
the upper row upright, so that all their pin rows face one horizontal channel
of 320.77 um, and the columns stand 40 um apart. With three lag lines the
lower row holds only the east column, and the channel also opens to the
south under lag line 1. The record store and the template table stand
against the north edge with their pins facing south, the record store at the
east end and the template table at the west end.

Every SRAM has a halo of 20 um, under which placement is blocked and the rows
are cut. Soft blockages 60 um deep keep
the channel's west mouth, and with three lag lines its south opening, free
for wires and repair buffers. Metal1 to Metal5 carry tracks on the cell grid
(0.48 um across, 0.42 um up) from the die origin, and signals and clocks
route on Metal2 to Metal5.

The clock, reset and sample ports sit at the south end of the west edge. The
record stream and AXI ports sit on the north edge in the gap between the two
north macros, the record stream in its east half. The scan and test ports
sit on the south edge west of the lag block.

2. Power grid
=============

2.1 Structure
-------------

The grid carries one supply, VDD and VSS, at 1.2 V. The block pins are the
TopMetal1 straps over their full length, and TopMetal2 is left to the chip
top. The layers of the grid are listed in the following table. Pitches are
between straps of one net, and offsets are measured from the core's south or
west edge to the first strap's centre line (for the SRAM straps, from each
macro's lower edge).

=========  ==========  ==========  ==========  ==========  ========================================
Layer      Direction   Width (um)  Pitch (um)  Offset      Use
=========  ==========  ==========  ==========  ==========  ========================================
Metal1     horizontal  0.44        7.56        row edges   rails, VSS and VDD alternating every row
Metal5     horizontal  1.20        37.80       3.78        core straps, VDD first, VSS 18.90 um above
Metal5     horizontal  2.20        30.24       7.56        SRAM straps, VSS first, VDD 15.12 um above
TopMetal1  vertical    2.20        37.80       7.26        straps and pins, VSS first, VDD 18.90 um east
=========  ==========  ==========  ==========  ==========  ========================================

The rails alternate VSS and VDD from the core's south edge, VSS first. Each
core Metal5 strap is centred on a rail of its own net, the VDD strap on every
tenth rail from the second and the VSS strap five rails above it. A strap
therefore never covers the other net's rails, whose stacked vias to
TopMetal1 pass beside it. The core straps stop at the SRAM halos. Each SRAM
has straps of its own at a pitch under 47 um, so that its Metal4 supply pins
are crossed in both the VDD! region (the lowest 47 um) and the VDDARRAY!
region above it, whichever way the macro is mirrored.

The vias of the grid are listed in the following table.

=====================  ==============================================  =========================================
Layers                 Where                                           Cuts
=====================  ==============================================  =========================================
Metal1 to TopMetal1    every rail at every TopMetal1 strap of its net  5 on each of Via1 to Via4, 2 TopVia1
Metal1 to Metal5       along each rail under a strap of its own net    1 per level, every 11.52 um
Metal5 to TopMetal1    strap crossings                                 2 x 2 TopVia1
Metal4 to Metal5       SRAM supply pins under SRAM straps              Via4 arrays of 11 to 36
=====================  ==============================================  =========================================

A rail under a Metal5 strap of its own net reaches TopMetal1 through the
strap, and its direct stack is left out. The vias between such a rail and
its strap are single stacked cuts on the Metal2 to Metal4 tracks, so that
those layers stay open between the cuts. One via along the whole overlap
would close Metal2 and Metal4 across the strap. The pitch of 11.52 um is 24
tracks. The core straps are 1.20 um wide because the technology LEF asks for
two cuts into any Metal5 wire of 1.4 um or more (``MINIMUMCUT 2 WIDTH 1.4``),
and a single Via4 cut under a 2.20 um strap left 7,468 router markers. The
SRAM straps keep 2.20 um, since their Via4 arrays have many cuts.

The TopMetal1 offset keeps every strap at least 1.4 um clear of the rail and
strap ends at the SRAM halos, or fully over them. A strap that meets a rail
end by less than a via width leaves that via out. The power grid stage stops
on any via left out other than the direct stacks under a Metal5 strap.

2.2 Sizing
----------

The static drop is held to 3% of the supply on each net, 36 mV, measured
from the TopMetal1 pins. The grid is sized for a block power of 200 mW,
which is 167 mA on each net. Over the 1.62 mm2 of rows this is a mean
density of 0.103 uA/um2. A rail feeds the row on each side of it, a band of
7.56 um, so it takes a mean current of 0.78 uA per um of its length. Clusters
of arithmetic draw far more than the mean, and the grid is sized for 16 uA
per um of rail, 20 times the mean.

The resistances and current limits of the technology LEF that the sizing
uses are listed in the following table. The limits are average DC currents.

==========  ====================  ===================
Layer       Resistance            Current limit
==========  ====================  ===================
Metal1      0.135 ohm/sq          1 mA/um
Metal5      0.103 ohm/sq          2 mA/um
TopMetal1   0.021 ohm/sq          15 mA/um
Via1-Via4   20 ohm per cut        0.4 mA per cut
TopVia1     4 ohm per cut         1.4 mA per cut
==========  ====================  ===================

The TopMetal1 pitch is set by the rail current. A rail that reaches
TopMetal1 every L um carries i L / 2 into each via stack from either side,
and a 0.44 um rail may carry 0.44 mA. At 16 uA/um this allows L up to
55 um, and 37.80 um (ten rows) leaves 0.30 mA. The stock pitch of 75.60 um
would put 0.60 mA on such rails. The drop along a rail fed at both ends is
i r L^2 / 8 with r = 0.307 ohm/um, which is 0.9 mV at 16 uA/um.

Each stack from a rail to TopMetal1 has 18 ohm (four levels of 5 cuts and 2
TopVia1 cuts) and takes i L, 0.60 mA at 16 uA/um. This gives 10.8 mV, and
0.12 mA in each Via1 to Via4 cut. A rail under a Metal5 strap reaches the
strap every 11.52 um through 80 ohm, which at 16 uA/um is 0.18 mA a cut and
14.7 mV. The strap itself adds about 1 mV (0.086 ohm/um along its 37.80 um
and 1 ohm at each crossing). The largest sum, about 16 mV on a rail under a
strap, is under half the budget at 20 times the mean density, and under
1 mV at the mean.

The TopMetal1 straps are the pins, so they add no drop of their own to the
block's figure. A strap carries about 3.5 mA (167 mA over 48 straps of each
net), against 33 mA allowed at 2.2 um. Fed at its two ends only, a strap would
drop 6.0 mV (13.9 ohm over its length). Metal5 is also a signal layer. The
core straps take 6.3% of it (two 1.2 um straps in 37.80 um), and the SRAM
straps 14.6% over the macros.

A lag line's two-port SRAM takes about 42 pJ a write and 36 pJ a read at the
typical corner, which is 9.4 mW (7.8 mA) with a write and a read in every
120 MHz cycle. Its Metal4 supply pins are crossed by seven straps of each
net, so each Via4 array carries a few tens of uA.

2.3 Estimate at placement
-------------------------

The drop was estimated on a placed layout of the earlier 1,900 x 1,450 um
outline, with the grid of this section, using vectorless activity at the
typical corner (1.2 V, 25 C), at a block power of 153 mW of which the SRAMs
take 20 mW. The sources were the TopMetal1 pins over their full length, and
the resistances those of the technology LEF. The results are listed in the
following table.

==========================================  ===========  ===========  =============
Quantity                                    VDD          VSS          Limit
==========================================  ===========  ===========  =============
Largest static drop                         5.5 mV       6.1 mV       36 mV
Mean static drop                            0.36 mV      0.36 mV
Largest rail current                        0.38 mA      0.45 mA      0.44 mA
Largest current in a rail-to-strap cut      0.06 mA      0.07 mA      0.40 mA
Largest current in a rail-to-TopMetal1 via  0.26 mA      0.24 mA      2.0 mA
==========================================  ===========  ===========  =============

The largest drops lie on rails under Metal5 straps, as the sizing expects.
Three pieces of one VSS rail under a strap in the lag channel, 5 um in all,
exceed the Metal1 limit by 2%. The power run on the workload decides whether
they remain.

3. Four-lag derivative bce4
===========================

3.1 Outline
-----------

``bce4`` keeps the release width and takes the rows that 52% of the free
area needs with the fourth lag line and the spare cells in. The outline was
derived from the first placement of ``bce4`` on a trial core of 391 rows
(run r14), as given in the following table.

==============================================  ===============
Quantity                                        Value
==============================================  ===============
Standard cells at first placement, spares in    944,974 um2
Free area at 52%                                1,817,258 um2
SRAMs with halos, inside the core               947,728 um2
Core area needed                                2,764,986 um2
Core, 3,792 sites x 402 rows                    1,820.16 x 1,519.56 um
Die, with 9.60 and 11.34 um margins             1,839.36 x 1,542.24 um
Die area                                        2,836,735 um2
Aspect ratio of the die                         1.19:1 (limit 1.4:1)
==============================================  ===============

``scripts/check_floorplan.py`` measures 51.7% (940,382 um2 of cells in
1,818,107 um2) on the placed design of ``bce4`` B0 (run r23). Against the
release the core is 200.34 um taller, and the north strip moves up by that
much. The die area is held as a goal of ``signoff/bce4.toml`` until it joins
the locked limits.

3.2 SRAM placement
------------------

The lag block is the full 2 x 2 block. The slot of each lag line is given as
a list in ``flow/bce4.tcl`` (``lag_slots``), which the shared floorplan script
follows, as shown in the following table.

==============  ====================================  ======  ================
SRAM            Instance                              Orient  Origin (um)
==============  ====================================  ======  ================
Lag line 0      ``u_cyclic.gen_lag[0].u_lag.u_line``  MX      1143.84, 11.34
Lag line 1      ``u_cyclic.gen_lag[1].u_lag.u_line``  R0      418.56, 551.88
Lag line 2      ``u_cyclic.gen_lag[2].u_lag.u_line``  R0      1143.84, 551.88
Lag line 3      ``u_cyclic.gen_lag[3].u_lag.u_line``  MX      418.56, 11.34
Record store    ``u_record.u_store``                  R0      1044.96, 1338.12
Template table  ``u_scorer.u_table``                  R0      9.60, 1409.94
==============  ====================================  ======  ================

Lag lines 0 to 2 keep their release slots, so their datapaths, capture
registers and clock branches sit where release 1.x has them. Lag line 3
takes the lower west slot. Its pins face the channel's west mouth, where the
rotated sample comes in from the west column, and its results reach the
north strip past the west end of the upper row, not through the column gap,
which already carries lag line 0's. The channel's south opening of release
1.x closes, and its west mouth keeps the 60 um soft blockage. Without the
list, the script's name order would fill the lower row first and move lag
line 1 to the lower east slot. With the list unset, the script places the
release's three lag lines as in section 1.2, and the release's floorplan,
placed and final DEF and final netlist come out byte for byte equal to their
committed checksums (``make check-release-layout``).

The pins stand exactly where the abstract of the release's hand-off views
has them, the north pins moved up with the north edge (``pin_reference`` in
``flow/bce4.tcl``), so every pin keeps its edge and its order
(``make bce4-check-pins``).

3.3 Spare cells
---------------

Spare cells allow a later logic fix to be made in the metal layers only.
They are about 1% of the placed cells: the first placement held 53,100
cells, and 40 groups of 13 cells give 520 spares, with the groups' tie cells
on top. Each group holds the cells of the following table.

=====================  =====  ==============================================
Cell                   Count  Use
=====================  =====  ==============================================
``sg13g2_sdfrbp_1``    2      scan flop, D tied low, on a ``clk_core`` chain
``sg13g2_inv_2``       2      inverter
``sg13g2_buf_2``       1      buffer
``sg13g2_nand2_2``     2      NAND
``sg13g2_nor2_2``      2      NOR
``sg13g2_a21oi_1``     1      AND-OR-invert
``sg13g2_o21ai_1``     1      OR-AND-invert
``sg13g2_xor2_1``      1      XOR
``sg13g2_mux2_1``      1      multiplexer
``sg13g2_tielo``       2      ties of the flops' D and of the gates' inputs
=====================  =====  ==============================================

The groups are spread over the free area by ``flow/spares.tcl``: candidate
points on a 20 um grid outside every halo, the first group nearest the core
centre and each next one at the point farthest from all groups so far. A
group stands on legal sites in rows of at most 44 um and is fixed there.

The 80 spare flops run on ``clk_core`` in both modes, so they are clocked,
timed, reset and stitched like every other flop. Sign-off's ``constrained``
check finds no unconstrained endpoint in either mode and no register input
that no mode times (run r23; run r17 noted 124, the spare flops' resets
among them). Their D pins are tied low and carry no timing path. Each group's two flops
hang on the gated clock of the nearest unit flop (``spare_clock`` ``unit``
in ``flow/bce4.tcl``), found after the first placement by tracing each
flop's clock back through buffers to a clock gate fed from ``clk_core``. The
flops then switch only while that unit's clock runs, and they join that
unit's subtree when the tree is built. They are added after the first
placement and before the chains are stitched. The spare gates are added
after the tie collapse, which would otherwise replace an inverter or buffer
on a tie and delete it, and are kept from repair. ``make bce4-spares`` lists
every spare with its cell, position and orientation from the final layout,
and each spare flop with its clock net and the clock gate that drives it
(``bce_top_spares.txt`` among the views).

Two ways of clocking the spare flops were built and compared on one commit
(run r19): a clock gate of each group's own, with its functional enable on
a tie high and ``scan_en`` on its test enable (``spare_clock``
``group_gate``), and the nearest unit clock. The figures are listed in the
following table, from the own checks on each final layout.

==============================================  ==============  ==============
Figure (slow corner unless named)               Group gate      Unit clock
==============================================  ==============  ==============
``clk_core`` insertion                          2.796 ns        2.565 ns
``clk_core`` skew                               0.716 ns        0.523 ns
Flops behind a working clock gate               99.0%           100.0%
Standard-cell power at idle                     5.657 mW        4.927 mW
Idle power against the workload                 16.0%           14.1%
Partial power against the workload              44.4%           43.2%
Cells added to the spare groups                 80              0
==============================================  ==============  ==============

The unit clock was chosen. With a gate in each group, 40 more sinks hang on
``clk_core``'s root net, spread over the whole core, so the first level of
the tree reaches every corner of the die and the unit gates behind it come
out later: the latest register (a lag 3 term register) was reached at
2.796 ns, over the 2.7 ns limit, with 0.716 ns of skew, over the 0.6 ns
limit. On the unit clocks the root net keeps the release structure and each
spare flop adds one leaf to a subtree that already passes within tens of
micrometres. The gated share stays at 100%, since a gate tied open does not
count as gated, and the spare flops switch only with their unit. A later
fix that needs a flop on another enable rewires its clock pin to a nearby
clock net of that unit in the metal layers, or uses the flop with its own
unit's enable. Note that the nearest unit flop can be a register whose
gate opens only on a bus access. In the final layout of run r23 groups 24
and 35 take the clocks of ``u_regs.gen_lag[3].u_gate`` and
``u_regs.u_hang_gate``, which open on a write of ``LAG[3]`` or ``HANG``, and
groups 02 and 19 that of ``u_regs.u_table_gate``, which opens on a table
access (the spare list gives each group's gate). Their flops are of use
mainly for a fix in those registers.

3.4 Power grid
--------------

The grid of section 2 is built by the same script over the taller outline:
the Metal1 rails, the core Metal5 straps at 37.80 um, the SRAM straps over
each of the six macros and the TopMetal1 straps and pins at 37.80 um. The
sign-off of run r23 measured a static drop of 0.611 mV (0.051%) on VDD and
0.658 mV (0.055%) on VSS against the 3% limit.

3.5 Parasitics of the layout stages
-----------------------------------

Release 1.x's stages take the platform's wire values, which leave every cut
layer at a tenth of the technology LEF's resistance. ``bce4``'s stages set
``wire_model`` to ``signoff`` (``flow/wires.tcl``). Every cut layer then
takes the LEF's resistance (20 ohm a Via1 to Via4 cut), and the layers take
the platform's values, which are fitted to the kit's extraction rules at
nominal. The routed block is extracted with the kit's rules in the route
and repair stages, and each corner is timed on its own SPEF file, written
from that extraction with every capacitance scaled by the corner's factor
and by ``extraction_factor``. The corner factors are sign-off's, 1.12 at the
slow corner and 0.88 at the fast one (``flow/rc_corners.mk``, which the
hand-off extraction reads too). The extraction factor is 0.975 for ``bce4``
and 1.00 in the release.

The extraction factor is the ratio of the two extractions of one final
layout. With the same rules file and cut resistances, the layout tool's
extraction gives 526.0 pF at nominal and sign-off's gives 512.7 pF, a ratio
of 1.026. These are figures of the final layout rebuilt with run r17's
settings, whose slack table repeats run r17's. The excess is not uniform
over the nets, as the following table of ``make bce4-wire-table`` shows for
the slow-corner files that the slack table times. Short nets read up to 13%
high and the longest 3% low after the factor, but the block total agrees.

=============================  ===============  ===============
Nets by sign-off capacitance   Flow / sign-off  Flow / sign-off
                               factor 1.00      factor 0.975
=============================  ===============  ===============
Under 2 fF                     1.156            1.127
2 to 5 fF                      1.066            1.039
5 to 10 fF                     1.049            1.023
10 to 20 fF                    1.037            1.011
20 to 50 fF                    1.008            0.983
50 to 100 fF                   0.996            0.971
100 fF and more                0.994            0.969
All nets                       1.026 (589.1 pF  1.000 (573.5 pF
                               to 574.2 pF)     to 573.3 pF)
=============================  ===============  ===============

``make bce4-slack-table`` times the final netlist endpoint by endpoint in
function mode, in the layout tool on the flow's corner files and in the
timer on sign-off's own SPEF, and compares the worst slacks and the spread
over the endpoints within 1 ns of sign-off's worst. The project's own
targets are 0.1 ns for setup and 0.02 ns for hold. The final layout of run
r17 and the layout rebuilt with the extraction factor and sign-off's reading
of joint inputs (below) compare as given in the following table. Sign-off's
figures of the rebuilt layout come from ``signoff run signoff/bce4.toml
--only slack`` on that layout.

=================================  ===================  ===================  ===================  ===================
Quantity                           Setup, run r17       Setup, rebuilt       Hold, run r17        Hold, rebuilt
=================================  ===================  ===================  ===================  ===================
Worst slack, flow                  +0.276 ns            +0.644 ns            +0.099 ns            +0.098 ns
Worst slack, sign-off              +0.357 ns            +0.684 ns            +0.098 ns            +0.098 ns
Endpoints within 1 ns              368                  479                  24,319               24,319
Flow less sign-off, mean           -0.015 ns            -0.006 ns            0.000 ns             -0.002 ns
Flow less sign-off, range          -0.108 to +0.019 ns  -0.080 to +0.063 ns  -0.071 to +0.011 ns  -0.071 to +0.012 ns
Endpoints outside the target       3                    0                    135                  116
=================================  ===================  ===================  ===================  ===================

Setup now meets its target. The rebuilt layout differs from run r17's in
its repairs, so its slacks are not those of the same paths.

On the final layout of ``bce4`` B0 in run r23, with the spare flops on
their unit clocks and the unit gates gathered (sections 3.3 and 3.7),
``make bce4-slack-table`` reads the flow's worst slacks 0.011 ns from
sign-off's for setup (+0.509 against +0.498 ns) and 0.001 ns for hold
(+0.098 against +0.097 ns). Over the endpoints within 1 ns, the 465 of setup
differ by -0.087 to +0.040 ns and the 24,373 of hold by -0.066 to
+0.009 ns. Setup meets its target at every endpoint. The 82 endpoints outside the
hold target are all output ports, at -0.066 to -0.026 ns.

At hold every flop of the rebuilt layout lies within -0.015 to +0.012 ns of
sign-off. Before, 25 flops read 0.020 to 0.052 ns more pessimistic in the
layout tool, 16 of them in the two CORDICs. The layout tool times the
inputs of a gate that carry one signal as switching together, and sign-off's
timer times them one by one. The route and repair stages of ``bce4`` and the
flow side of its slack table now time them as sign-off does (the tool notes
in ``tools/`` give the setting).

On the rebuilt layout the 116 endpoints outside the hold target are the
output ports, at -0.071 to -0.027 ns. Both timers read
``constraints/bce_func.sdc`` with the same loads, driving cell, minimum
output delay of 0, propagated clocks, clock reconvergence pessimism removal
and 5% derates. The port budgets count from
the clock arrival at a register near the mean (``-reference_pin``). At a
hold check the layout tool takes that register's clock arrival late (+5%)
less the pessimism of the tree it shares with the launching register, while
sign-off's timer takes it early (-5%), as on the launching side. In a full
path report to ``rec_data[28]`` on sign-off's SPEF (``report_checks
-format full_clock_expanded`` after ``scripts/final_session.tcl``), the
layout tool reads the reference clock at 1.0521 ns with 0.0315 ns of
pessimism removed and a slack of 0.161 ns, and sign-off's timer reads it at
0.9515 ns and a slack of 0.230 ns. With the late clock derate lowered to the early one
(``set_timing_derate -late 0.95 -clock``) in the flow session of the slack
table, every output port comes within -0.017 to +0.003 ns of sign-off. The
spread is therefore a difference between the timers, not a setting of the
flow, and the flow stays the more pessimistic of the two.

3.6 Routing at global route
---------------------------

The fourth lag datapath adds the rotated sample's fourth branch and two more
lag results to the channel. Both were measured at the global route of
``bce4`` B0 (``make bce4-route-regions``, run r23), from the router's
congestion report and its route guides, over the regions of the lag block,
and are compared with release 1.0's report in the following table. An edge
is counted where its usage exceeds the capacity left after the route
adjustments of the settings. In run r14 every such edge still had free
tracks.

=================  ==============================  ==============================
Region             ``bce4``: edges, tracks over,   Release 1.0: edges, tracks
                   worst usage                     over, worst usage
=================  ==============================  ==============================
Upper column gap   180, 1,383, 1.67                180, 1,622, 1.73
Lower column gap   0                               none (south opening: 0)
Channel            16, 65, 1.53                    14, 64, 1.60
West mouth         0                               5, 6, 1.10
East margin        33, 407, 1.52                   32, 281, 1.36
Rest of the die    45, 56, 1.15                    114, 138, 1.50
=================  ==============================  ==============================

The upper column gap stays the worst edge, as in run r05: 68 nets cross it on
Metal2 and 74 on Metal4, against 82 tracks on each. The lower gap carries no
net, since the results of lag lines 0 and 3 reach the north strip round the
ends of the upper row. The 24 rotated sample nets reach all four lag
datapaths within the channel, 573 um long on average and 670 um at most, and
none passes through the mouth or a gap. The rotation CORDIC is placed in the
channel's west half, near the lag datapaths, rather than in the west column.
Detailed routing ended with no router violation.

3.7 Clock tree
--------------

``bce4`` builds its clock trees as release 1.x does, with one change for the
taller core. The clock enters at the southwest corner, and the 17 unit clock
gates on the root net, spread over the core by placement, left the top tree
ending in leaf buffers of one or two gates, five buffers from the port.
Before the tree is built, the clock stage gathers these gates at their
common centre and holds them there (``cts_unit_gates_together`` in
``flow/bce4.tcl``), since the tree builder otherwise places clock gates
itself. The figures of the clock tree check on the final layout at the slow
corner are given in the following table, with the spare flops on their
spare clock gate (run r18) and, in ``bce4`` B0, on their unit clocks with
the wire settings of section 3.5 (run r23).

==========================================  ==================  ==================  ============
Figure, slow corner                         Run r18             Run r23             Target
==========================================  ==================  ==================  ============
``clk_core`` insertion / skew               2.334 / 0.304 ns    2.096 / 0.271 ns    2.0 / 0.4 ns
``clk_axi`` insertion / skew                2.212 / 0.064 ns    2.028 / 0.099 ns    2.0 / 0.4 ns
Largest difference at crossing registers    0.099 ns            0.139 ns            0.3 ns
==========================================  ==================  ==================  ============

In run r23 the latest ``clk_core`` register is
``u_cyclic.gen_entry[9].sample_q[16]``, not a spare flop.

The insertion target is missed. Below the unit gates the depth is the
release's: two gate levels, three in the pointer of ``u_cyclic``, each gate
behind a root buffer, and local trees of two or three levels.
