..  ===========================================================================
..  integration.rst  Notes for the chip top
..  ===========================================================================

===================================
Eleuthera-BCE integration notes
===================================

1. Block and views
==================

Eleuthera-BCE is delivered as two hardened levels of the module
``bce_top``, each laid out from its own RTL. The two are never placed on
one chip. Release 1.2 (level ``bce``) has a die of 1,839.36 x 1,341.90 um,
and the four-lag derivative ``bce4``, revision B0, one of 1,839.36 x
1,542.24 um (section 12). ``make views`` writes the release's views, listed
in the following table, into ``build/views/`` from a finished build.
``make bce4-views`` writes ``bce4``'s under the same names into
``build/bce4/views/``, with the spare list ``bce_top_spares.txt`` beside
them.

=======  ==========================  ==========================================
View     File in ``build/views/``    Written by
=======  ==========================  ==========================================
GDS      ``bce_top.gds``             ``make finish``, copied by ``make views``
LEF      ``bce_top.lef``             ``make build/views/bce_top_slow.lib``
Liberty  ``bce_top_slow.lib``        ``make build/views/bce_top_slow.lib``
Liberty  ``bce_top_typ.lib``         ``make build/views/bce_top_typ.lib``
Liberty  ``bce_top_fast.lib``        ``make build/views/bce_top_fast.lib``
Netlist  ``bce_top.v``               ``make finish``, copied by ``make views``
SPEF     ``bce_top_slow.spef``,      ``make views``, from ``make extract``
         ``bce_top_typ.spef``,
         ``bce_top_fast.spef``
SDC      ``bce_top_func.sdc``        ``make build/views/bce_top_func.sdc``
SDC      ``bce_top_shift.sdc``       ``make build/views/bce_top_shift.sdc``
=======  ==========================  ==========================================

The GDS holds the standard cells and the SRAMs merged. The netlist is the
final one with the scan chains and without fill cells. Every level hands one
SPEF for each corner, on the RC corners that sign-off times, which ``make
views`` writes from one extraction of the final layout (section 11.1).

The Liberty views and the abstract are written by ``flow/views.tcl``, one
corner a session, and the slow session writes the abstract as well. Each
session loads the Liberty of its corner only, because with several
corners loaded a written model can take one corner's clock-to-output delays
into another's and hide hold misses at the top. Each model is timed with the
hand-off function-mode SDC without its driving cells, since the chip top
drives the ports itself. The two SDC files are written by
``flow/handoff_sdc.tcl`` and described in section 7.

The layout stages rerun only when the checksums of their inputs change, so
``make views`` on a finished build writes the views again without touching
the layout. To rebuild them, ``build/views/`` is removed and ``make views``
is run again. ``make signoff`` empties the build folder, builds both levels
to GDS, writes their views and runs the full sign-off of each. It then runs
the project's own checks, the views check (section 9) and the hand-off SDC
check (section 7) on each level.

The abstract and the three Liberty views of release 1.2 are committed in
``views/`` and those of ``bce4`` B0 in ``views/bce4/``, with its spare list.
Every full sign-off compares them with the rebuilt ones. ``views/1.1/``
holds the views of release 1.1, whose abstract is also the pin reference of
both levels. The views of the retired levels stay in ``views/1.1/`` and
``views/bce4_a1/`` (sections 11 and 13).

2. Pins
=======

The signal pins are 0.20 um wide and 0.72 um deep, on Metal3 on the west edge
and on Metal4 on the north and south edges. Their positions are listed by
interface in the following table. A range covers the pin shapes along the
edge, in um from the block origin at the lower left. The figures come from
the abstract of release 1.2 (``views/bce_top.lef``), whose pins stand exactly
where the abstract of release 1.1 (``views/1.1/bce_top.lef``) has them. The
pins of ``bce4`` are given in section 12.

=======================  ===========================================  ====  =====  ======  ======================
Interface                Ports                                        Pins  Edge   Layer   Range (um)
=======================  ===========================================  ====  =====  ======  ======================
Sample input             ``adc_i``, ``adc_q``, ``adc_valid``          21    west   Metal3  y 171.68 to 213.88
Record stream            ``rec_data``, ``rec_valid``, ``rec_last``,   67    north  Metal4  x 865.82 to 1,024.42
                         ``rec_ready``
AXI4-Lite and interrupt  ``s_axi_*``, ``irq``                         107   north  Metal4  x 448.22 to 702.82
Scan                     ``scan_in``, ``scan_out``                    16    south  Metal4  x 160.22 to 359.62
Clocks                   ``clk_core``, ``clk_axi``                    2     west   Metal3  y 26.78 to 29.08
Resets                   ``rst_core_n``, ``rst_axi_n``                2     west   Metal3  y 51.98 to 54.28
Test control             ``test_mode``                                1     south  Metal4  x 198.62 to 198.82
Test control             ``scan_en``                                  1     south  Metal4  x 376.22 to 376.42
=======================  ===========================================  ====  =====  ======  ======================

The scan inputs lie between x = 160.22 and 314.02 um and the scan outputs
between x = 342.62 and 359.62 um. ``clk_core`` is the lower of the two clock
pins and ``rst_core_n`` the lower of the two reset pins.

3. Clocks
=========

``clk_axi`` must be ``clk_core`` divided by 2, with every rising edge of
``clk_axi`` on a rising edge of ``clk_core``. The block times the paths
between the two domains as synchronous paths, and the chip top cannot see
them in the Liberty views. The two clock pins may arrive up to 0.5 ns apart.
The block's constraints add this to the uncertainty between the clocks, so a
larger difference is not covered by the block's sign-off. Both clocks enter
at the southwest corner.

The Liberty views include the block's own clock insertion delay, which the
chip top's tree must allow for. The insertion to the latest register of each
domain is listed by corner in the following table. The figures were measured
by ``make check-clock-tree`` on the final layout of release 1.2, on the
per-corner parasitics of the hand-off views and without derates (run r23).
Those of ``bce4`` are given in section 12.

======  ============================  ============================
Corner  ``clk_core`` insertion (ns)   ``clk_axi`` insertion (ns)
======  ============================  ============================
slow    2.300                         2.061
typ     1.474                         1.323
fast    1.004                         0.907
======  ============================  ============================

At the slow corner the skew is 0.341 ns in the ``clk_core`` domain and
0.048 ns in the ``clk_axi`` domain, and the arrivals of two crossing
registers differ by at most 0.168 ns (run r23).

4. Clock and reset sequencing
=============================

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low. Each pin
passes through a two-flop synchronizer clocked by its domain, for
assertion as well as release, so the domain reset changes only on a clock
edge. Both clocks must therefore run while either reset is held.
``rst_core_n`` must be held low for at least three ``clk_core`` periods, so
that at least two ``clk_core`` edges sample it. In test
mode the synchronizers are bypassed and the reset pins act directly. The
behaviour of each reset alone, and the first accepting edge of each port
after its release, are given in the Eleuthera-BCE interface specification,
section 5.

5. Test
=======

Full scan uses eight chains, each from ``scan_in[k]`` to ``scan_out[k]``.
The chains of release 1.2 are listed in the following table with their
lengths in run r23.

=======  ============  =======================
Chains   Clock         Flops in each chain
=======  ============  =======================
0 to 6   ``clk_core``  1,092 to 1,095
7        ``clk_axi``   155
=======  ============  =======================

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz from the tester. ``scan_en`` also holds the clock gates open through
their test enable. ``test_mode`` is static within a test session.

The shift-mode constraints (``bce_top_shift.sdc``, section 7) time the shift
at 40 ns on both clocks with ``test_mode`` and ``scan_en`` held at 1. Chain 7
and the AXI ports are timed against ``clk_axi``, and the other chains and
ports against ``clk_core``.

6. Power
========

The block has one supply at 1.2 V. The VDD and VSS pins are the TopMetal1
straps over their full length, and they are the same as in release 1.1.
The straps are listed in the following table, from the abstract of release
1.2.

===  ======  ==========  ==========  ========================
Net  Straps  Width (um)  Pitch (um)  Centre of first strap (um)
===  ======  ==========  ==========  ========================
VSS  48      2.20        37.80       x 16.86
VDD  48      2.20        37.80       x 35.76
===  ======  ==========  ==========  ========================

The straps run from y = 10.71 um or 11.12 um up to y = 1,330.78 um or
1,331.19 um. The
block uses no TopMetal2, which is left to the chip top over the whole block,
and the chip top connects to the straps from it.

The block's static drop is held to 3% of the supply on each rail,
measured from its TopMetal1 pins. The sign-off of run r23 measured 0.053% on
VDD and 0.051% on VSS for release 1.2, and 0.051% and 0.055% for ``bce4``.
The chip top budgets the drop of its grid on top of these figures.

7. Timing constraints
=====================

``bce_top_func.sdc`` and ``bce_top_shift.sdc`` are plain SDC, written by
``flow/handoff_sdc.tcl`` from the signed-off mode constraints
``constraints/bce_func.sdc`` and ``constraints/bce_shift.sdc``. They contain
no ``source``, no procedures and no Tcl variables, and each exception keeps
the comment that gives its reason. Their content is listed in the following
table. The function-mode port budgets are those of the Eleuthera-BCE
interface specification, section 1.

===============================  ===============================  ===============================
Setting                          ``bce_top_func.sdc``             ``bce_top_shift.sdc``
===============================  ===============================  ===============================
Periods of ``clk_core``,         8.3333 and 16.6666 ns            40 and 40 ns
``clk_axi``
Uncertainty per clock            as the Eleuthera-BCE             as in function mode
                                 specification, section 8.1
Uncertainty between domains      0.5 ns added to setup and hold   as in function mode
Cell and net derates             0.95 early, 1.05 late            as in function mode
Design rules                     fanout 8, transition 1.0 ns,     as in function mode
                                 clock transition 0.5 ns
``test_mode``, ``scan_en``       case analysis 0                  case analysis 1
Reset pins                       ``set_max_delay`` 8 ns,          ``set_max_delay`` 20 ns,
                                 hold false                       hold false
Port delays                      interface budgets, and 4.0 ns    10 ns on each data and
                                 on the scan ports                scan port
Boundary drive and load          ``sg13g2_buf_4``, 20 fF          as in function mode
Analysis                         propagated clocks, on-chip       as in function mode
                                 variation
===============================  ===============================  ===============================

The reset bound stands in for the clock relation of the asynchronous reset
pins. It covers the first stage of each synchronizer and, in test mode, the
bypass to the domain reset. Hold is false from the reset pins because the
synchronizer absorbs any arrival.

Port delays count from a ``-reference_pin``, the clock pin of the register of
the handed netlist whose arrival lies nearest the mean register arrival of
its clock at all three corners. The delays therefore follow the block's clock
tree at each corner. A comment in each file gives the mean arrivals for
tools that need plain numbers.

Sign-off also times recovery, removal and clock-gating checks. These are
settings of the timer that SDC cannot carry, so the chip top must enable
them in its timer.

``make check-handoff-sdc`` times both modes at the slow and fast corners in a
timer session that reads only the handed netlist, the SPEF of the corner,
the kit's Liberty and these files. The worst slacks must agree with the
block's sign-off within 0.15 ns. The largest differences in run r23 are
listed in the following table.

============  ==========  ===================================  ==========  ==========
Level         Difference  Check                                Hand-off    Sign-off
============  ==========  ===================================  ==========  ==========
Release 1.2   0.032 ns    function-mode setup, slow corner     +0.412 ns   +0.444 ns
``bce4``      0.010 ns    hold at the slow corner, both modes  +0.255 ns   +0.244 ns
============  ==========  ===================================  ==========  ==========

8. Antenna figures
==================

The abstract gives antenna figures for every signal pin, on the pin's layer.
VDD and VSS carry none. The figures are listed in the following table, with
their ranges in the abstract of release 1.2.

=======  =====================================  ==============================================
Pins     Figures                                Content
=======  =====================================  ==============================================
Input    ``ANTENNAGATEAREA``                    gate area of the one cell input on the net
                                                (the port buffer), 0.109 to 1.451 um2
Input    ``ANTENNAMAXAREACAR``,                 cumulative ratios inside the block
         ``ANTENNAMAXSIDEAREACAR``,
         ``ANTENNAMAXCUTCAR``
Output   ``ANTENNADIFFAREA``                    diffusion area of the driver, 0.707 to
                                                2.827 um2
Either   ``ANTENNAPARTIALMETALAREA``,           metal on the pin layer and the layers above
         ``ANTENNAPARTIALMETALSIDEAREA``        it that the net reaches
=======  =====================================  ==============================================

A net that leaves its pin through a via to the layer below has no partial
metal area listed, which is the case for 63 inputs and 22 outputs in the
abstract of release 1.2 and for 57 inputs and 20 outputs in that of
``bce4``. Metal below the pin layer is not listed. That metal is under 1 um2
on each net, against gate areas of 0.1 um2 and more. The figures were
present in the abstracts as written, so they needed no post-processing.

No diode stands on a pin net of release 1.2. In ``bce4`` the router placed
one antenna diode (``sg13g2_antennanp``) on the net of ``scan_in[2]``, so
that pin lists an ``ANTENNADIFFAREA`` of 2.015 um2 beside its gate area.
The other ranges of ``bce4``'s abstract are those of the table, except that
the output diffusion areas start at 0.709 um2.

9. Views check
==============

``make check-views`` reads the technology LEF, the abstract, a top with one
instance of the block and the three corner models in one session. For each
port it checks the presence, direction and bus width in the LEF and the
models, the edge against the port table of the interface specification and
the antenna figures of section 8. It then compares the setup and hold slack
of each port through the model with the flat routed block at the same
corner, to a tolerance of 20 ps. Each level has 424 port checks at each
corner. The largest differences in run r23, model minus flat, are listed in
the following table.

======  ===================  ==================  ===================  ==================
Corner  Release 1.2, setup   Release 1.2, hold   ``bce4``, setup      ``bce4``, hold
======  ===================  ==================  ===================  ==================
slow    -2.4 ps              -2.2 ps             -5.8 ps              -6.8 ps
typ     -2.1 ps              +1.3 ps             -1.3 ps              -3.8 ps
fast    -1.1 ps              -1.1 ps             -1.2 ps              -1.5 ps
======  ===================  ==================  ===================  ==================

The chip top must apply 5% late and early cell derates to the block instance,
because the clock-to-output arcs of the models carry no derate. Without them
the output slacks of run r08 came out optimistic by up to 0.195 ns at the
slow corner, 0.129 ns at the typical corner and 0.088 ns at the fast corner.
The reset pins must be timed as recovery against their clock, since the
models have recovery arcs and no removal arcs.

Shift mode is not compared by the check. The arcs of the clock pins (minimum
period and pulse width) are not compared either.

10. Open items
==============

The items still open in ``signoff/pending`` are listed in the following
table, with the figures of run r23. None breaks a limit of the sign-off.

=======================  ====================================================================
Item                     State
=======================  ====================================================================
``clock_insertion``      The 2.0 ns target is missed at the slow corner, with 2.300 ns on
                         ``clk_core`` and 2.061 ns on ``clk_axi`` in release 1.2, and
                         2.096 ns and 2.028 ns in ``bce4`` B0, on per-corner parasitics.
                         All are within the 2.7 ns limit.
``clock_trunk``          The planned hand-built trunk with the unit gates at its taps is not
                         built. The router's tree builder places the trunk on Metal4 and
                         Metal5 instead.
``flow_correlation``     On ``bce4``'s final layout the flow's worst slacks lie 0.011 ns
                         (setup, slow corner) and 0.001 ns (hold, fast corner) from
                         sign-off's. Over the endpoints within 1 ns of sign-off's worst,
                         setup differs by -0.087 to +0.040 ns and meets the 0.1 ns target,
                         and hold by -0.066 to +0.009 ns, which misses the 0.02 ns target
                         (physical plan, section 3.5).
=======================  ====================================================================

11. Changes in release 1.2
==========================

Release 1.2 is release 1.1 with one change of function, the scorer mend of
the Eleuthera-BCE specification, section 7.4. When the association replaces
a track, the valid bit of the track's result is cleared, so the track reads
as unscored in ``RESULT`` and in records until it is scored again. In
release 1.1 a track that was replaced twice before it was scored again read
as scored, with an earlier transmitter's result. Software sees the same
register map and the same ``ID`` (0x0BCE0203) as in release 1.1, and cannot
tell the two releases apart (Eleuthera-BCE interface specification,
section 6). Ports, clocks, modes and constraints are unchanged.

Release 1.1 was an ECO on release 1.0's layout, and release 1.2 is laid out
anew from its RTL. Its pins stand exactly where release 1.1's abstract has
them, and its outline, SRAM placement and TopMetal1 straps are those of
release 1.1, so it takes release 1.1's place in the chip top. The layout
inside the outline is new, however, and the chip top must take a new GDS,
abstract, Liberty views, netlist, SPEF files and hand-off SDC. The
differences are listed in the following table, with release 1.1's figures
from run r13 (its clock insertion from run r14, on the per-corner
parasitics that release 1.2's figures use) and release 1.2's from run r23.

==========================================  =========================  =========================
Item                                        Release 1.1                Release 1.2
==========================================  =========================  =========================
Layout                                      ECO on release 1.0's       laid out anew from the
                                            layout                     RTL
LEF abstract                                ``views/1.1/bce_top.lef``  ``views/bce_top.lef``, the
                                                                       same pins and straps, new
                                                                       antenna figures
Liberty views                               ``views/1.1/*.lib``        ``views/*.lib``, new arc
                                                                       values
SPEF                                        one a corner               one a corner, new
``clk_core`` insertion, slow / typ / fast   2.263 / 1.473 / 1.005 ns   2.300 / 1.474 / 1.004 ns
``clk_axi`` insertion, slow / typ / fast    2.130 / 1.384 / 0.972 ns   2.061 / 1.323 / 0.907 ns
``clk_core`` skew, slow                     0.319 ns                   0.341 ns
Scan chains 0 to 6                          1,092 to 1,093 flops       1,092 to 1,095 flops
Scan chain 7 (``clk_axi``)                  155 flops                  155 flops
Flops                                       7,805                      7,805
Setup, function mode, slow corner           +0.390 ns                  +0.444 ns
Hold, function mode, fast corner            +0.045 ns                  +0.084 ns
Workload power                              54.28 mW                   54.26 mW
Static drop, VDD and VSS                    0.054%, 0.047%             0.053%, 0.051%
Hand-off SDC, largest difference            0.044 ns                   0.032 ns
Views check, largest difference             6.2 ps                     2.4 ps
==========================================  =========================  =========================

The chip top's clock tree must be balanced again to release 1.2's views. At
the slow corner the latest ``clk_core`` register is reached 37 ps later and
the latest ``clk_axi`` register 69 ps earlier than in release 1.1 (the
differences of the figures above). The worst setup path of release 1.2 runs
from the read data of lag line 2's SRAM into its capture register, inside the
block. Its worst hold path runs from ``scan_in[3]`` into the first flop of
chain 3, on the function-mode budget of the scan ports (section 7). The port
budgets are unchanged. The scan chains are stitched anew, so the tester's
chain descriptions must be written again from the release 1.2 netlist
(``scripts/scan_chains.py``), and a scan test needs 2 more shift cycles a
pattern (1,095 against 1,093).

11.1 Parasitics of the hand-off views
-------------------------------------

Both levels hand ``bce_top_slow.spef``, ``bce_top_typ.spef`` and
``bce_top_fast.spef``, and its Liberty views and hand-off SDC are written
from them. Sign-off times the slow corner at maximum RC and the fast corner
at minimum RC, with every capacitance 12% above or below nominal and
resistance as extracted, because the kit ships one calibrated set of
extraction rules, at nominal. ``flow/extract.tcl`` therefore extracts the
final layout once with the kit's rules, and ``flow/spef_corner.py`` writes
the three files from that extraction with the capacitances multiplied by
1.12, 1 and 0.88. The factors stand in ``flow/rc_corners.mk``, which make
and the layout stages of ``bce4`` both read.

The extraction of ``flow/extract.tcl`` also sets each cut layer to the
technology LEF's resistance (20 ohm a cut from Via1 to Via4, 4 and 2.2 ohm
for the two top vias, 22 ohm a contact). The release's layout stages source
the platform's wire settings, which leave the vias at a tenth of that in
the database, so their own extractions price vias low. On release 1.1's
layout that alone made the fast-corner hold slack 0.044 ns better than
sign-off's, through the vias of the clock tree. The stages of ``bce4`` take
the LEF's resistances themselves (physical plan, section 3.5).

In run r23 the hand-off views of release 1.2, timed alone, agreed with the
sign-off in all eight mode and corner pairs (section 7), and the views
check passed at every corner (section 9). The handed SPEF is the layout
tool's own extraction, and sign-off extracts with its own engine. The mean
register arrivals in the comment of the hand-off SDC are read on these
parasitics.

12. Four-lag derivative bce4
============================

``bce4`` is a second product for a chip variant that needs a fourth lag.
Revision B0 has release 1.2's function with ``NUM_LAGS`` = 4 and the
``TRACK`` interrupt (interface specification, sections 8 and 9), and the
same module name, ports, clocks, modes and constraints. It is laid out by
its own flow from its RTL, with 600 spare cells. ``make bce4 bce4-views``
writes its views, with release 1.2's names, into ``build/bce4/views/``, and
its abstract, Liberty views and spare list are committed in ``views/bce4/``.
``signoff run signoff/bce4.toml`` gives SIGNOFF PASS on the layout of run
r23, with 31 checks passed. The differences for the chip top are listed in
the following table, with the figures of run r23.

==================================  =========================  ===================================
Item                                Release 1.2                ``bce4`` B0
==================================  =========================  ===================================
Die                                 1,839.36 x 1,341.90 um     1,839.36 x 1,542.24 um
SRAMs                               5 (3 lag lines)            6 (4 lag lines)
``ID``                              0x0BCE0203                 0x0BCE0304
``IRQ_STATUS``, ``IRQ_ENABLE``      bit 4 reads 0              bit 4 ``TRACK`` and its enable
Pins                                as in release 1.1's        as in release 1.1's abstract, the
                                    abstract                   north pins 200.34 um higher
Spare cells                         none                       600 (80 scan flops, 440 gates,
                                                               80 ties) in 40 groups, all free
Scan chains 0 to 6                  1,092 to 1,095 flops       1,138 to 1,140 flops, spares in
Scan chain 7 (``clk_axi``)          155 flops                  155 flops
Setup, function mode, slow corner   +0.444 ns                  +0.498 ns
Hold, function mode, fast corner    +0.084 ns                  +0.097 ns
Workload power                      54.26 mW                   66.63 mW
==================================  =========================  ===================================

The pins keep their edges, layers, order and positions along the edge
(``make bce4-check-pins`` compares the abstract with ``views/bce_top.lef``).
On the west and south edges every pin stands exactly as in section 2, and
on the north edge at the same x, at the new north edge. The TopMetal1 straps
are those of section 6, carried up to y = 1,531.12 um or 1,531.53 um.

The SRAMs stand at the origins of the physical plan, section 3.2: lag lines
0 to 2 as in release 1.2, lag line 3 in the lower west slot, and the record
store and template table 200.34 um higher than in release 1.2, with the
north edge. The power grid has the structure of section 2 of the physical
plan.

The spare cells serve a later fix in the metal layers only, by the block's
owner. Each of the 40 groups holds two scan flops (``sg13g2_sdfrbp_1``, D
tied low), two inverters (``sg13g2_inv_2``), a buffer (``sg13g2_buf_2``),
two NAND and two NOR gates (``sg13g2_nand2_2``, ``sg13g2_nor2_2``), one
each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1`` and
``sg13g2_mux2_1``, and two ties (``sg13g2_tielo``), one for the flops' D
and one for the gates' inputs. The spare flops are on the ``clk_core``
chains and take the core reset. Each group's two flops take the gated clock
of the nearest unit flop, so they are clocked in both modes and switch only
while that unit's clock runs (physical plan, section 3.3). All 600 spares
are free, and in the final layout no spare gate connects to a cell outside
its group. The groups' positions (lower left cell) and the clock gate behind
their flops are listed in the following table, from
``views/bce4/bce_top_spares.txt``, which ``make bce4-spares`` writes from
the final layout with every spare cell, its position and orientation, and
each flop's clock net.

=====  ========  ========  ===================================================
Group  x (um)    y (um)    Clock gate of both flops
=====  ========  ========  ===================================================
00       919.20    797.58  ``u_energy.u_burst_gate.u_cell``
01        19.20     18.90  ``u_freq.u_cordic.gen_gate[0].u_gate.u_cell``
02        79.20   1360.80  ``u_regs.u_table_gate.u_cell``
03      1779.36    260.82  ``u_cyclic.gen_lag[2].u_lag.u_term_gate.u_cell``
04      1619.52   1300.32  ``u_record.gen_capture[2].u_gate.u_cell``
05       219.36    657.72  ``u_freq.u_cordic.gen_gate[11].u_gate.u_cell``
06       779.52   1500.66  ``u_assoc.gen_track[11].u_gate.u_cell``
07       639.36    260.82  ``u_cyclic.gen_entry[5].u_gate.u_cell``
08       499.20   1081.08  ``u_regs.u_unit_gate.u_cell``
09      1219.20    400.68  ``u_cyclic.gen_lag[3].u_lag.u_copy_gate.u_cell``
10      1099.20   1220.94  ``u_assoc.gen_track[10].u_gate.u_cell``
11      1399.20    918.54  ``u_cyclic.gen_lag[0].u_lag.u_scale_gate.u_cell``
12      1779.36    797.58  ``u_cyclic.gen_lag[2].u_lag.u_acc_gate.u_cell``
13        19.20    941.22  ``u_assoc.u_score_gate.u_cell``
14      1559.52    498.96  ``u_cyclic.gen_lag[0].u_lag.u_acc_gate.u_cell``
15        19.20    438.48  ``u_freq.u_cordic.gen_gate[6].u_gate.u_cell``
16       239.52    219.24  ``u_input.gen_line[4].u_gate.u_cell``
17       419.52    438.48  ``u_cyclic.gen_entry[12].u_gate.u_cell``
18       799.20    498.96  ``u_cyclic.gen_lag[1].u_lag.u_read_gate.u_cell``
19       459.36   1421.28  ``u_regs.u_table_gate.u_cell``
20       799.20   1137.78  ``u_assoc.gen_candidate[4].u_gate.u_cell``
21       959.52    298.62  ``u_cyclic.u_cordic.gen_gate[9].u_gate.u_cell``
22       179.52   1118.88  ``u_assoc.gen_track[4].u_gate.u_cell``
23       319.20    899.64  ``u_assoc.gen_track[3].u_gate.u_cell``
24       559.20    797.58  ``u_regs.gen_lag[3].u_gate.u_cell``
25      1419.36    260.82  ``u_cyclic.gen_lag[0].u_lag.u_capture_gate.u_cell``
26      1639.20    997.92  ``u_freq.gen_bin[24].u_gate.u_cell``
27       339.36     18.90  ``u_freq.u_product_gate.u_cell``
28       619.20   1258.74  ``u_assoc.u_s1_gate.u_cell``
29       919.20   1338.12  ``u_assoc.gen_track[4].u_gate.u_cell``
30       999.36   1020.60  ``u_regs.u_burst_count_gate.u_cell``
31      1159.20    858.06  ``u_cyclic.gen_lag[3].u_lag.u_acc_gate.u_cell``
32      1259.52   1081.08  ``u_freq.u_best_gate.u_cell``
33      1779.36   1160.46  ``u_freq.gen_bin[17].u_gate.u_cell``
34       299.52   1277.64  ``u_assoc.gen_track[7].u_gate.u_cell``
35       679.20    960.12  ``u_regs.u_hang_gate.u_cell``
36      1319.52   1300.32  ``u_record.u_output_gate.u_cell``
37      1459.20   1160.46  ``u_freq.gen_bin[10].u_gate.u_cell``
38      1039.20    480.06  ``u_cyclic.gen_lag[3].u_lag.u_unit_gate.u_cell``
39        19.20    699.30  ``u_assoc.u_score_gate.u_cell``
=====  ========  ========  ===================================================

The clock insertion delay to the latest register of each domain, measured
by ``make bce4-own-checks`` on the per-corner parasitics of the final layout
(run r23, spare flops included), is listed in the following table.

======  ============================  ============================
Corner  ``clk_core`` insertion (ns)   ``clk_axi`` insertion (ns)
======  ============================  ============================
slow    2.096                         2.028
typ     1.369                         1.309
fast    0.938                         0.892
======  ============================  ============================

At the slow corner the skew is 0.271 ns on ``clk_core`` and 0.099 ns on
``clk_axi``, and the arrivals of two crossing registers differ by at most
0.139 ns. The unit clock gates are gathered at the core centre before the
tree is built (physical plan, section 3.7). On the same final layout the
standard cells take 34.45 mW on the workload at the typical corner, 13.5%
of that at idle and 42.7% at 30% occupancy (``make bce4-own-checks``, run
r23). With interrupt coalescing on at 30% occupancy (``LEVEL`` 8,
``HOLDOFF`` 3) they take 44.5% (``make bce4-power``, run r23).

12.1 Extraction of the hand-off parasitics
------------------------------------------

The hand-off SPEF of ``bce4`` comes from the extraction of
``flow/extract.tcl``, scaled only by the corner factors, without the factor
of 0.975 that ``bce4``'s stage extractions take. Its capacitance therefore
reads about 2.6% higher than the one that ``bce4``'s flow timed. The views
check passes on it within 6.8 ps (run r23, section 9), so it was left as it
is. A chip top that times the block on it sees slightly pessimistic setup
and slightly optimistic hold inside the block.

13. Revision A1 of bce4
=======================

Revision A1 (``bce4_a1``) was a metal-only fix of revision A0. It added the
``TRACK`` interrupt on A0's spare cells and read the ``ID`` of B0,
0x0BCE0304 (run r22). Its views stay in ``views/bce4_a1/``, and its build
rules run at commit 43545c8. Revision B0 carries A1's function and the
scorer mend of release 1.2 in a new layout, so every mask layer differs from
A1's. Software written for A1 runs on B0 unchanged, except that a track
replaced twice before it is scored again reads as unscored until then, and
``ID`` does not tell A1 from B0. The chip top takes B0's views whole.
