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
