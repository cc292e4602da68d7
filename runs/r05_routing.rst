..  ===========================================================================
..  r05_routing.rst  Global and detailed routing of the first tree
..  ===========================================================================

=============================================
r05  Global and detailed routing
=============================================

The routing stage (``flow/route.tcl``) routes the database of run r04 on
Metal2 to Metal5. Global routing takes 0.65 of the Metal2 capacity, 0.5 of
Metal3 and 0.15 of Metal4 and Metal5, to leave room for pin access. After
global routing ``clk_axi`` is balanced again, and setup and hold are
repaired at both corners on the global routes. Antennas are repaired, the
design is routed in detail and the rows are filled with ``sg13g2_fill_*``
cells, without decap cells. The database and DEF are written before any
extraction. The stage takes about 25 s on 8 threads, 12 s of it in detailed
routing.

1. Global route
===============

Global routing reports 656 gcell edges over the adjusted capacity, by 2,950
tracks in all, and none over the tracks that are really there. After repair
793 edges are over, by 2,544 tracks. Nearly all of it lies in the 40 um
column gap between lag lines 1 and 2 (x 1,104 to 1,144 um, y 500 to 800 um),
which carries every vertical wire between the lag channel and the north
strip east of the west column::

    violation type: Vertical congestion
        comment: capacity:19 usage:32 congestion:13
        bbox = (1108.8000, 547.2000) - (1116.0000, 554.4000)

Flatter adjustments, tried on the tree of an earlier run, move little
there, as the following table shows.
The gap is halo on both sides, so no cell is placed in it, and detailed
routing closed it in every run.

====================================  =============  ============
Adjustment (Metal2, 3, 4, 5)          Edges over     Tracks over
====================================  =============  ============
0.65, 0.5, 0.15, 0.15 (kept)          665            2,911
0.5, 0.4, 0.15, 0.15                  538            2,353
0.3 on every layer                    505            1,994
0.65, 0.5, 0.1, 0.1                   470            2,184
====================================  =============  ============

2. Detailed route
=================

Detailed routing ends the signal wiring without a violation after six
iterations. Its final check of all wires, supply straps included, leaves
7,468 markers, all of the same kind. Every one is a minimum cut violation
on Via4, the first of them on net VSS at (15.265, 260.725) to
(15.455, 260.915) um.

They are the single Via4 cuts of the power grid stage, under the Metal5
straps that lie over rails of their own net. The technology LEF asks for
two cuts into Metal5 wider than 1.4 um (``MINIMUMCUT 2 WIDTH 1.4``), and the
straps are 2.2 um wide. Run r06 removes them with core straps of 1.2 um.

Antenna repair found 85 nets over the ratio after detailed routing and
cured them with 87 jumpers and one diode. ``check_antennas`` then finds
none. The wires are 3.24 m long with 401,885 vias, and 70,662 fill cells
complete the rows.

3. Timing
=========

The timing through the stage is listed in the following table, with the
flow constraints, for the layout of the first full sign-off and for the
next one, with port buffers. The last row is on wires extracted with the
platform's rules.

==========================  =====================  =====================
Point                       Setup, slow            Hold, fast
                            (first / second)       (first / second)
==========================  =====================  =====================
Global route                +0.311 / -0.560 ns     -0.095 / -0.015 ns
Repaired on global routes   +0.266 / +0.191 ns     +0.098 / +0.100 ns
Detailed route, extracted   +0.180 / +0.423 ns     +0.059 / +0.081 ns
==========================  =====================  =====================

With the port buffers, setup at global route starts 0.56 ns short (TNS
-2.76 ns) on the new port paths, which repair on the global routes closes.
Extraction takes part of the 0.1 ns hold margin back. In the second layout
the least hold slack is +0.08 ns on a scan path
(``u_freq.gen_bin[19].count_q[13]``, pin SCD) and +0.09 ns on the write data
of the template table.

Repair prints 64 capacitance violations on the read data of the record
store that it cannot mend. The flow platform's copy of that SRAM's Liberty
writes the limit as ``"6.4e-14"`` in picofarads. Sign-off holds the pins to
64 fF and finds them at 16 fF at most.
