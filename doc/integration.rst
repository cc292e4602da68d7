..  ===========================================================================
..  integration.rst  Notes for the chip top
..  ===========================================================================

===================================
Eleuthera-BCE integration notes
===================================

1. Block and views
==================

Eleuthera-BCE is delivered as the hardened block ``bce`` (module
``bce_top``), with a die of 1,839.36 x 1,341.90 um. ``make views`` writes
the views listed in the following table into ``build/views/`` from a
finished build.

=======  ==========================  ==========================================
View     File in ``build/views/``    Written by
=======  ==========================  ==========================================
GDS      ``bce_top.gds``             ``make finish``, copied by ``make views``
LEF      ``bce_top.lef``             ``make build/views/bce_top_slow.lib``
Liberty  ``bce_top_slow.lib``        ``make build/views/bce_top_slow.lib``
Liberty  ``bce_top_typ.lib``         ``make build/views/bce_top_typ.lib``
Liberty  ``bce_top_fast.lib``        ``make build/views/bce_top_fast.lib``
Netlist  ``bce_top.v``               ``make finish``, copied by ``make views``
SPEF     ``bce_top.spef``            ``make finish``, copied by ``make views``
         (release 1.0)
SPEF     ``bce_top_slow.spef``,      ``make eco11-extract``, copied by
         ``bce_top_typ.spef``,       ``make eco11-views``
         ``bce_top_fast.spef``
         (release 1.1)
SDC      ``bce_top_func.sdc``        ``make build/views/bce_top_func.sdc``
SDC      ``bce_top_shift.sdc``       ``make build/views/bce_top_shift.sdc``
=======  ==========================  ==========================================

The GDS holds the standard cells and the SRAMs merged. The netlist is the
final one with the scan chains and without fill cells. Release 1.0's SPEF
is the router's single extraction of the final layout with nominal rules,
and it serves all three corners. Release 1.1 hands one SPEF for each corner,
on the RC corners that sign-off times (section 11.1).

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
is run again. ``make signoff`` empties the build folder, rebuilds the block to
GDS, writes the views and runs the full sign-off. It then runs the project's
own checks, the views check (section 9) and the hand-off SDC check
(section 7). The LEF abstract and the three Liberty views of release 1.0
are committed in ``views/``, and every full sign-off compares them with the
rebuilt ones.

Release 1.1 is the same block with record interrupt coalescing, made as an
ECO on release 1.0's final layout. ``make eco11 eco11-views`` writes its
views, with the same names, into ``build/eco11/views/``, and its abstract
and Liberty views are committed in ``views/1.1/``. Section 11 gives what
changes for the chip top.

2. Pins
=======

The signal pins are 0.20 um wide and 0.72 um deep, on Metal3 on the west edge
and on Metal4 on the north and south edges. Their positions are listed by
interface in the following table. A range covers the pin shapes along the
edge, in um from the block origin at the lower left. The figures come from
the released abstract (``views/bce_top.lef``), whose pins are those of run r08.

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
by ``make check-clock-tree`` on the final layout of release 1.0, extracted
again with the technology LEF's via resistances and scaled to each corner as
sign-off scales it, without derates (run r14, on the layout of run r13).

======  ============================  ============================
Corner  ``clk_core`` insertion (ns)   ``clk_axi`` insertion (ns)
======  ============================  ============================
slow    2.254                         2.127
typ     1.464                         1.382
fast    0.992                         0.971
======  ============================  ============================

At the slow corner the skew is 0.310 ns in the ``clk_core`` domain and
0.072 ns in the ``clk_axi`` domain, and the mean arrivals at the crossing
registers differ by 0.107 ns (run r14). Until run r13 the check read the
layout stage's single extraction, whose cut layers carry a tenth of the
LEF's resistance, and gave 2.078 and 2.031 ns at the slow corner.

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
The chains are listed in the following table with their lengths in run r10.

=======  ============  =======================
Chains   Clock         Flops in each chain
=======  ============  =======================
0 to 6   ``clk_core``  1,085 to 1,087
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
straps over their full length. The straps are listed in the following table,
from the released abstract.

===  ======  ==========  ==========  ========================
Net  Straps  Width (um)  Pitch (um)  Centre of first strap (um)
===  ======  ==========  ==========  ========================
VSS  48      2.20        37.80       x 16.86
VDD  48      2.20        37.80       x 35.76
===  ======  ==========  ==========  ========================

The straps run from y = 10.71 um or 11.12 um up to y = 1,330.78 um. The
block uses no TopMetal2, which is left to the chip top over the whole block,
and the chip top connects to the straps from it.

The block's static drop is held to 3% of the supply on each rail,
measured from its TopMetal1 pins. The sign-off of run r10 measured 0.054% on
VDD and 0.047% on VSS. The chip top budgets the drop of its grid on top of
this figure.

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
block's sign-off within 0.15 ns. For release 1.0 the largest difference in
run r10 was 0.113 ns, for shift-mode setup at the slow corner (0.137 ns in
run r08, on the reset bound to ``s_axi_wready``). That difference comes from
the parasitics, because release 1.0's SPEF is the router's single
extraction and sign-off extracts each corner with that corner's rules. For
release 1.1, with a SPEF for each corner, the largest difference in run r13
was 0.044 ns, for function-mode setup at the slow corner (section 11.1).

8. Antenna figures
==================

The abstract gives antenna figures for every signal pin, on the pin's layer.
VDD and VSS carry none. The figures are listed in the following table, with
their ranges in the released abstract.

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
metal area listed, which is the case for 62 inputs and 21 outputs in the
released abstract. Metal below the pin layer is not listed. That metal is under 1 um2 on
each net, against gate areas of 0.1 um2 and more. No diodes were added at the pins. The figures
were present in the abstract as written, so it needed no post-processing.

9. Views check
==============

``make check-views`` reads the technology LEF, the abstract, a top with one
instance of the block and the three corner models in one session. For each
port it checks the presence, direction and bus width in the LEF and the
models, the edge against the port table of the interface specification and
the antenna figures of section 8. It then compares the setup and hold slack
of each port through the model with the flat routed block at the same
corner, to a tolerance of 20 ps. The largest differences in run r10, model
minus flat, are listed in the following table.

======  ==========  =========
Corner  Setup (ps)  Hold (ps)
======  ==========  =========
slow    -2.2        -2.5
typ     -1.1        -1.2
fast    -1.2        -0.7
======  ==========  =========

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
table. None breaks a limit of the sign-off.

=======================  ====================================================================
Item                     State
=======================  ====================================================================
``clock_insertion``      The 2.0 ns target is missed at the slow corner, with 2.254 ns on
                         ``clk_core`` and 2.127 ns on ``clk_axi`` in release 1.0, and
                         2.263 ns and 2.130 ns in release 1.1, on per-corner parasitics
                         (run r14). All are within the 2.7 ns limit.
``clock_trunk``          The planned hand-built trunk with the unit gates at its taps is not
                         built. The router's tree builder places the trunk on Metal4 and
                         Metal5 instead.
=======================  ====================================================================

11. Changes in release 1.1
==========================

Release 1.1 adds the register ``IRQ_COALESCE`` at 0x048 and reads ``ID``
version 2 (Eleuthera-BCE interface specification, sections 6 and 6.2).
With ``HOLDOFF`` at its reset value of 0, ``irq`` behaves exactly as in
release 1.0, so software written for release 1.0 runs unchanged, except
where it reads the version or expects SLVERR at 0x048. Ports, pins, clocks,
modes and every other register are unchanged. The differences that the chip
top sees are listed in the following table, with release 1.0's figures from
run r10 and release 1.1's from run r13 (equal to run r12's).

==========================================  =========================  =========================
Item                                        Release 1.0                Release 1.1
==========================================  =========================  =========================
LEF abstract                                ``views/bce_top.lef``      ``views/1.1/bce_top.lef``,
                                                                       equal to release 1.0's
Liberty views                               ``views/*.lib``            ``views/1.1/*.lib``, new
                                                                       arc values, each on the
                                                                       SPEF of its corner
SPEF                                        one nominal extraction     one SPEF a corner
                                            for all corners            (section 11.1)
Hand-off SDC                                written from the release   same constraints, written
                                            layout                     from the ECO layout
``clk_core`` insertion, slow / typ / fast   2.078 / 1.353 / 0.921 ns   2.095 / 1.371 / 0.938 ns
``clk_axi`` insertion, slow / typ / fast    2.031 / 1.326 / 0.922 ns   2.033 / 1.328 / 0.924 ns
``clk_core`` skew, slow                     0.269 ns                   0.285 ns
Scan chains 0 to 6                          1,085 to 1,087 flops       1,092 to 1,093 flops
Scan chain 7 (``clk_axi``)                  155 flops                  155 flops
Flops                                       7,752                      7,805
Setup, function mode, slow corner           +0.613 ns                  +0.390 ns
Hold, function mode, fast corner            +0.084 ns                  +0.045 ns
Workload power                              54.27 mW                   54.28 mW
Static drop, VDD and VSS                    0.054%, 0.047%             0.054%, 0.047%
==========================================  =========================  =========================

The chip top's clock tree must allow for the 17 ps of extra ``clk_core``
insertion at the slow corner, which comes from the new timer's gated branch.
The worst setup path of release 1.1 is the AXI read path into the read data
register, and its worst hold path runs from the AXI request registers into
the new cones, both inside the block. The port budgets are unchanged.
A scan test needs 6 more shift cycles a pattern. The new flops sit in the
``clk_core`` chains between the flops listed in the run record of run r11,
so the tester's chain descriptions must be rewritten from the release 1.1
netlist (``scripts/scan_chains.py``).

11.1 Parasitics of release 1.1
------------------------------

Release 1.1 hands ``bce_top_slow.spef``, ``bce_top_typ.spef`` and
``bce_top_fast.spef`` in place of the single ``bce_top.spef``, and its
Liberty views and hand-off SDC are written from them. Sign-off times the
slow corner at maximum RC and the fast corner at minimum RC, with every
capacitance 12% above or below nominal and resistance as extracted (the
sign-off command's timing help, "corners, parasitics", gives about 11%; its
corner SPEF files of run r12 scale capacitance by 1.12 and 0.88). The kit ships one
calibrated set of extraction rules, at nominal. ``flow/extract.tcl``
therefore extracts the final layout once with the kit's rules, and
``flow/spef_corner.py`` writes the three files from that extraction with
the capacitances multiplied by 1.12, 1 and 0.88. The factors stand in
``flow/rc_corners.mk``, which make and the layout stages of ``bce4`` both
read.

The extraction of ``flow/extract.tcl`` also sets each cut layer back to the
technology LEF's resistance (20 ohm a cut from Via1 to Via4, 4 and 2.2 ohm
for the two top vias, 22 ohm a contact). The layout stages source the
platform's wire settings, which leave the vias at a tenth of that in the
database, so their own extractions, and release 1.0's handed SPEF, price
vias low. On release 1.1's layout that alone made the fast-corner hold slack
0.044 ns better than sign-off's, through the vias of the clock tree.

In run r13 the hand-off views of release 1.1, timed alone, agreed with the
sign-off within 0.044 ns in all eight mode and corner pairs (function-mode
setup at the slow corner: +0.346 against +0.390 ns), and the views check
gave a largest difference of 6.2 ps. Over the endpoints within 3 ns of slack, a
scratch timer session on run r12's build (not kept in the project) read
setup at the slow corner 0.057 ns worse than sign-off on average, between
0.127 ns worse and 0.013 ns better, and hold at the fast corner within
0.013 ns either way. The handed SPEF is the layout tool's own extraction,
and sign-off extracts with its own engine; the remaining spread was not
traced further.

The mean register arrivals in the comment of the hand-off SDC are now read
on these parasitics: ``clk_core`` 2.118, 1.359 and 0.915 ns and ``clk_axi``
2.105, 1.368 and 0.946 ns at the slow, typical and fast corners, against
1.990, 1.289 and 0.872 ns and 2.007, 1.310 and 0.911 ns in release 1.0's
file. The difference comes from the parasitics, not from the tree. A chip top
that balanced its tree to release 1.0's figures must balance it again to
release 1.1's views. From run r14 the project's own clock tree check reads
the same per-corner parasitics as the views, for both releases: release
1.1's latest ``clk_core`` register is reached at 2.263, 1.473 and 1.005 ns
and its latest ``clk_axi`` register at 2.130, 1.384 and 0.972 ns at the
slow, typical and fast corners, with a skew of 0.319 ns on ``clk_core`` at
the slow corner.


12. Four-lag derivative bce4
============================

``bce4`` is a second product for a chip variant that needs a fourth lag. It
has release 1.1's function with ``NUM_LAGS`` = 4 (interface specification,
section 8) and the same module name, ports, clocks, modes and constraints.
The two products are never placed on one chip. ``make bce4 bce4-views``
writes its views, with release 1.1's names, into ``build/bce4/views/``, one
SPEF for each corner as for release 1.1, and its abstract, Liberty views
and spare list are committed in ``views/bce4/``. ``signoff run
signoff/bce4.toml`` and ``signoff run signoff/bce4.toml --release`` give
SIGNOFF PASS on the layout of run r21. The differences for the chip top are
listed in the following table.

==========================  =============================  ===================================
Item                        Release 1.1                    ``bce4``
==========================  =============================  ===================================
Die                         1,839.36 x 1,341.90 um         1,839.36 x 1,542.24 um
SRAMs                       5 (3 lag lines)                6 (4 lag lines)
``ID``                      0x0BCE0203                     0x0BCE0204
Pins                        placed in the release regions  at release 1.0's positions, the
                                                           north pins 200.34 um higher
Spare cells                 none                           600 (80 scan flops, 440 gates,
                                                           80 ties) in 40 groups
Scan chains 0 to 6          1,092 to 1,093 flops           1,137 to 1,140 flops, spares in
Scan chain 7 (``clk_axi``)  155 flops                      155 flops
==========================  =============================  ===================================

The pins keep their edges, layers, order and positions along the edge
(``make bce4-check-pins`` compares the abstract with ``views/bce_top.lef``).
On the west and south edges every pin stands exactly as in section 2, and
on the north edge at the same x, at the new north edge.

The SRAMs stand at the origins of the physical plan, section 3.2: lag lines
1 and 2 and lag line 0 as in release 1.x, lag line 3 in the lower west slot,
and the record store and template table 158.76 um higher than in release
1.x. The power grid has the structure of section 2 of the physical plan.

The spare cells serve a later fix in the metal layers only, by the block's
owner. Each of the 40 groups holds two scan flops (``sg13g2_sdfrbp_1``, D
tied low), two inverters (``sg13g2_inv_2``), a buffer (``sg13g2_buf_2``),
two NAND and two NOR gates (``sg13g2_nand2_2``, ``sg13g2_nor2_2``), one
each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1`` and
``sg13g2_mux2_1``, and two ties (``sg13g2_tielo``), one for the flops' D
and one for the gates' inputs. The spare flops are on the ``clk_core``
chains and take the core reset. Each group's two flops take the gated clock
of the nearest unit flop, so they are clocked in both modes and switch only
while that unit's clock runs (physical plan, section 3.3). The groups'
positions (lower left cell) and the clock gate behind their flops are
listed in the following table, from ``views/bce4/bce_top_spares.txt``,
which ``make bce4-spares`` writes from the final layout with every spare
cell, its position and orientation, and each flop's clock net.

=====  ========  ========  ===================================================
Group  x (um)    y (um)    Clock gate of both flops
=====  ========  ========  ===================================================
00       919.20    797.58  ``u_energy.u_burst_gate.u_cell``
01        19.20     18.90  ``u_freq.u_cordic.gen_gate[1].u_gate.u_cell``
02        79.20   1360.80  ``u_scorer.u_capture_gate.u_cell``
03      1779.36    260.82  ``u_cyclic.gen_lag[0].u_lag.u_capture_gate.u_cell``
04      1619.52   1300.32  ``u_record.gen_capture[0].u_gate.u_cell``
05       219.36    657.72  ``u_energy.u_start_gate.u_cell``
06       779.52   1500.66  ``u_assoc.gen_candidate[3].u_gate.u_cell``
07       639.36    260.82  ``u_cyclic.gen_lag[3].u_lag.u_capture_gate.u_cell``
08       499.20   1081.08  ``u_assoc.u_s1_gate.u_cell``
09      1219.20    400.68  ``u_cyclic.gen_lag[1].u_lag.u_term_gate.u_cell``
10      1099.20   1220.94  ``u_record.u_writer_gate.u_cell``
11      1399.20    918.54  ``u_cyclic.gen_lag[2].u_lag.u_acc_gate.u_cell``
12      1779.36    797.58  ``u_cyclic.gen_lag[2].u_lag.u_term_gate.u_cell``
13        19.20    941.22  ``u_assoc.gen_track[9].u_gate.u_cell``
14      1559.52    498.96  ``u_cyclic.gen_lag[2].u_lag.u_copy_gate.u_cell``
15        19.20    438.48  ``u_freq.u_cordic.gen_gate[6].u_gate.u_cell``
16       239.52    219.24  ``u_freq.u_product_gate.u_cell``
17       419.52    438.48  ``u_input.u_burst_gate.u_cell``
18       799.20    498.96  ``u_regs.u_burst_copy_gate.u_cell``
19       459.36   1421.28  ``u_scorer.u_address_gate.u_cell``
20       799.20   1137.78  ``u_regs.u_burst_copy_gate.u_cell``
21       959.52    298.62  ``u_cyclic.u_cordic.gen_gate[7].u_gate.u_cell``
22       179.52   1118.88  ``u_assoc.gen_track[7].u_gate.u_cell``
23       319.20    899.64  ``u_regs.u_ts_lo_gate.u_cell``
24       559.20    797.58  ``u_energy.gen_buffer[2].u_low_gate.u_cell``
25      1419.36    260.82  ``u_cyclic.gen_lag[0].u_lag.u_capture_gate.u_cell``
26      1639.20    997.92  ``u_freq.gen_bin[4].u_gate.u_cell``
27       339.36     18.90  ``u_freq.u_product_gate.u_cell``
28       619.20   1258.74  ``u_assoc.gen_track[7].u_gate.u_cell``
29       919.20   1338.12  ``u_assoc.u_score_gate.u_cell``
30       999.36   1020.60  ``u_regs.u_burst_copy_gate.u_cell``
31      1159.20    858.06  ``u_cyclic.gen_lag[1].u_lag.u_acc_gate.u_cell``
32      1259.52   1081.08  ``u_freq.u_word_gate.u_cell``
33      1779.36   1160.46  ``u_freq.gen_bin[18].u_gate.u_cell``
34       299.52   1277.64  ``u_assoc.gen_track[9].u_gate.u_cell``
35       679.20    960.12  ``u_regs.u_thr_off_gate.u_cell``
36      1319.52   1300.32  ``u_record.gen_capture[1].u_gate.u_cell``
37      1459.20   1160.46  ``u_freq.gen_bin[29].u_gate.u_cell``
38      1039.20    480.06  ``u_cyclic.gen_lag[2].u_lag.u_read_gate.u_cell``
39        19.20    699.30  ``u_assoc.gen_candidate[10].u_gate.u_cell``
=====  ========  ========  ===================================================

The clock insertion delay to the latest register of each domain, measured
by ``make bce4-own-checks`` on the per-corner parasitics of the final layout
(run r21, spare flops included), is listed in the following table.

======  ============================  ============================
Corner  ``clk_core`` insertion (ns)   ``clk_axi`` insertion (ns)
======  ============================  ============================
slow    2.450                         2.319
typ     1.581                         1.502
fast    1.086                         1.028
======  ============================  ============================

At the slow corner the skew is 0.257 ns on ``clk_core`` and 0.073 ns on
``clk_axi``, and the crossing registers differ by 0.121 ns. The unit clock
gates are gathered at the core centre before the tree is built (physical
plan, section 3.7). On the same final layout the standard cells take
35.19 mW on the workload at the typical corner, 14.2% of that
at idle and 43.2% at 30% occupancy (``make bce4-own-checks``, run
r21). With interrupt coalescing on at 30% occupancy (``LEVEL`` 8,
``HOLDOFF`` 3) they take 44.6% (``make bce4-power``, run r21).
The sign-off figures of this layout (timing, static drop, power) come from
run r21.

12.1 Extraction of the hand-off parasitics
------------------------------------------

The hand-off SPEF of ``bce4`` and of ``bce4_a1`` comes from the extraction of
``flow/extract.tcl`` without the factor of 0.975 that ``bce4``'s stage
extractions take, so its capacitance reads about 2.6% higher than the one
that ``bce4``'s flow timed. The views check passes on it within 8.0 ps, so it was left as
it is for both levels. A chip top that times the block on it sees slightly
pessimistic setup and slightly optimistic hold inside the block.

13. Metal fix bce4_a1
=====================

``bce4_a1`` is revision A1 of ``bce4``. It adds the ``TRACK`` interrupt
(interface specification, section 9) by rewiring 13 spare cells in Metal1 to
Metal4 of ``bce4``'s released layout, so every cell and base layer, Metal5
and the top metals stay as ``bce4`` released them. ``signoff run
signoff/bce4_a1.toml`` gives SIGNOFF PASS on the layout of run r22, with
``frozen`` holding the base layers and the six upper layers. What software
and the chip top see is listed in the following table.

===========================  ===========================  ===========================
Item                         ``bce4`` (A0)                ``bce4_a1`` (A1)
===========================  ===========================  ===========================
``ID``                       0x0BCE0204                   0x0BCE0304
``IRQ_STATUS``               bits 3..0                    bit 4 ``TRACK`` added (W1C)
``IRQ_ENABLE``               bits 3..0                    bit 4 added
Ports, pins, outline         as released                  unchanged
Abstract                     ``views/bce4``               the same lines, pins listed
                                                          in another order
Timing views                 ``views/bce4``               ``views/bce4_a1``
===========================  ===========================  ===========================

The masks that differ between the A0 and A1 GDS were listed by ``make
bce4-a1-masks`` layer by layer, and are given in the following table. Every
other layer, the base layers, Metal5, Via4, TopVia1 and TopMetal1 included,
is the same, and no cell is placed differently.

===========  ========  ================================
Layer        GDS       Shapes or placed vias that differ
===========  ========  ================================
Metal1       8/0       25 (the pads of new Via1)
Via1         19/0      25
Metal2       10/0      215
Via2         29/0      79
Metal3       30/0      318
Via3         49/0      89
Metal4       50/0      173
===========  ========  ================================

The spares used are those of groups 35 and 20 in the following table.
``views/bce4_a1/bce_top_spares.txt`` lists every spare after the fix and,
for each used one, the nets on its pins.

=====  ===========================================================  ============================================
Group  Used                                                         Left for the next fix
=====  ===========================================================  ============================================
35     both flops (``IRQ_STATUS[4]``, ``IRQ_ENABLE[4]``), both      buffer, ``xor2_1``, both ``nor2_2``
       inverters, both ``nand2_2``, ``a21oi_1``, ``o21ai_1``,
       ``mux2_1``
20     ``nand2_2``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``            both flops, buffer, both inverters,
                                                                    ``nand2_2``, both ``nor2_2``, ``xor2_1``
=====  ===========================================================  ============================================

Of the 520 spares that are not ties, 507 are left. The two moved flops take
``clknet_leaf_10__00627_``, the leaf of the register unit's gated clock that
also clocks ``irq_status[0]`` and ``[2]``, and stay on their scan chains
with the core reset. At the fast corner their clock arrives at 1.085 ns,
within 0.008 ns of the ``irq_status`` and ``irq_enable`` flops, and the
sign-off figures (setup +0.644 ns, hold +0.074 ns, 67.38 mW, insertion
2.450 ns on ``clk_core``) equal ``bce4``'s of run r21 (run r22).
