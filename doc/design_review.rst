..  ===========================================================================
..  design_review.rst  Faults found in the plan and their cover
..  ===========================================================================

=============================
Eleuthera-BCE design review
=============================

1. Scope
========

The plan was reviewed twice before design work, by reading the requirements
and the plan alone. Each finding below was shown with a concrete failing
case. The fixes are part of the Eleuthera-BCE specification. The table
names the testbench run (``+test=NAME``) or the layout run that covers each
finding. Runs are described in ``tb/README.rst`` and layout runs in
``runs/``.

2. First review
===============

The findings of the first review are listed in the following table, serious
ones first.

===  ===========================================  ========  ==================================================  ======================================
No.  Failing case                                 Severity  Fix                                                 Covered by
===  ===========================================  ========  ==================================================  ======================================
1    ``clk_axi`` written as 16.6667 ns gives no   serious   ``clk_axi`` is 16.6666 ns, exactly twice            timing report of one core-to-AXI and
     common period, and every crossing path is              ``clk_core``, so the crossing has an 8.3333 ns      one AXI-to-core path in the first
     timed over 0.1 ps                                      window                                              placed run (``runs/``)
2    A gated x[n-1] register still holds the      serious   x[n] and x[n-1] come from the always-on delay line  ``workload``: two bursts at different
     last sample of the previous burst when the             and previous-sample register                        frequencies at the shortest gap
     next burst starts, so the first bin differs
3    A replaced track shows the previous          serious   results carry the generation they were scored for   ``scorer``: replaced track read in the
     transmitter's technology for thousands of              and a valid bit                                     next access and in its record
     cycles
4    An asynchronous reset assertion clears the   serious   both edges of each reset pass through the           ``reset_core``, ``reset_axi``, and the
     launch registers of the synchronous                    domain's synchronizer, recovery and removal are     recovery and removal checks of the
     crossing in mid-cycle                                  timed, both clocks run during reset                 sign-off timing
5    Samples at E1 and E2 after a release are     serious   a reset ends at the synchronized release, E3 is     ``reset_core``, ``reset_axi``: the
     lost while the model counts them                       the first accepting edge, sample 0 is taken there   edge before and the first accepting
                                                                                                                edge on each port
6    A full record store overwrites the record    serious   a full store drops the new record at cycle 0,       ``stall``: host stalls past 33
     being streamed, or the writer breaks the               the track still updates, a slot is freed only at    records
     40-cycle bound                                         its ``rec_last`` handshake
7    The unit cell counts add to 34,800, not      serious   total corrected, floorplan scripts place            first synthesis cell count and the
     31,000, so 4 lags may be too many                      ``NUM_LAGS`` lag lines by query                     ``NUM_LAGS`` decision (``runs/``)
8    6,800 scan flops alone take 469,000 um2,     serious   core about 2.75 mm2, recomputed from synthesis      utilization script on the first
     so the planned core sits at 64%                                                                            placed design
9    A 180 um lag channel holds the lag           serious   about 320 um between pin rows, rotation CORDIC in   placement density and congestion
     datapaths at 83% after the tree                        the west column                                     picture of the first placed run
10   Shift-mode port budgets of 8 ns are easier   minor     10 ns on every port in shift mode (limits)          sign-off port budgets in shift mode
     than the 9.2 ns AXI budget
11   Ungated flops near 13.5%, not 6%             minor     budget 13.5%, counted from synthesis                gated-flop share script
12   Equal scores give two winners or none        minor     lower index wins, an invalid track scores 4095      ``ties``
13   A write whose address half was taken         minor     the missing half is taken and answered SLVERR       ``reset_core``: address half alone,
     before a core reset is owed forever                                                                        then core reset
14   A track idle for 2^40 + 12,000 cycles        minor     2-bit track age stepped by carries out of           ``config``: timestamp loaded just
     looks fresh                                            timestamp bit 38, age 2 counts as empty             below a bit-38 carry
15   The IR-drop limit is shared between levels   minor     none needed: the block is one level and its 3%      sign-off drop figure, stated in the
                                                            is measured from its own TopMetal1 pins             integration notes
===  ===========================================  ========  ==================================================  ======================================

3. Second review
================

The cases of the second review are listed in the following table.

===  ===========================================  ========  ==================================================  ======================================
No.  Failing case                                 Severity  Fix                                                 Covered by
===  ===========================================  ========  ==================================================  ======================================
1    With one generation bit, two replacements    serious   each result has a valid bit, cleared at reset,      ``scorer``: two replacements with the
     while the scorer is disabled bring the                 while the scorer is disabled and when the           scorer disabled, ``scorer_replaced``:
     old generation back, and a stale result                association replaces its track, and the             two replacements while the scorer runs
     looks current                                          generation check stays for a scoring that ends
                                                            after a replacement of its track
2    The two clock pins may arrive apart on the   serious   0.5 ns of permitted pin skew is stated for the      the inter-clock uncertainty in the
     chip, and crossing paths repaired with                 chip top and added to the setup and hold            flow and sign-off constraints
     0.05 ns of hold margin then fail                       uncertainty between the clocks
3    A continuous carrier never closes a burst,   serious   ``BURST_MAX`` measured samples (at most             ``long``: burst longer than
     so counters wrap and the record is scaled              1,048,575), every accumulator freezes at the same   ``BURST_MAX``
     by a wrong length                                      sample, the record is flagged long
4    A synchronized reset still clears crossing   serious   registers that drive the other domain clear         ``reset_core``, ``reset_axi``
     registers through their reset pins, whose              through their data input, so the effect is a
     effect on the other domain is not timed                timed synchronous path
===  ===========================================  ========  ==================================================  ======================================

4. Review of release 1.1
========================

The record interrupt coalescing of release 1.1 was reviewed by reading
before its RTL was written. Its findings continue the numbering of the
reviewed plan and are listed in the following table. The ``irq_*`` runs
drive their own bursts from the testbench, and the ``coalesce*`` runs are
generated by the reference model. Every run is part of the second bench of
the release's sign-off, which simulates them on the RTL only, and
``make gate-runs`` simulates them on the synthesized and the final netlist.

===  ===========================================  ========  ==================================================  ======================================
No.  Failing case                                 Severity  Fix                                                 Covered by
===  ===========================================  ========  ==================================================  ======================================
16   With ``LEVEL`` = 4 and ``HOLDOFF`` = 0,      serious   ``RECORD`` is raised, and count and timer cleared,  ``irq_level``, ``irq_edges``,
     three records complete and ``RECORD`` is               in any cycle where the count is not 0 and it is at  ``coalesce``, and the white-box bound
     never set; writing ``HOLDOFF`` to 0 with a             least ``LEVEL``, ``HOLDOFF`` is 0, or the timer     on the count's lifetime (``HOLDOFF``
     count of 3, or lowering ``LEVEL`` from 8 to            has reached ``HOLDOFF`` x 256                       x 256 + 1 cycles)
     2 with a count of 5, strands the count too
17   Gating the count off at 0 freezes it at 0,   serious   the count's gate opens on reset, a completion and   ``irq_level`` at ``LEVEL`` 2 and 63, on
     and ``RECORD`` never rises for ``LEVEL``               a flush, the timer's on reset, a flush and while    the RTL and both netlists
     above 1                                                the count and ``HOLDOFF`` are not 0, and the
                                                            unit gate gets the timer's term
18   Release 1.0 runs check ``ID`` version 1 and  serious   the only edits to the release 1.0 runs are the      the twelve design runs on the
     probe 0x048 as unmapped                                expected ``ID`` version, taken from the package,    release's RTL and netlists
                                                            and the unmapped probe, moved to 0x04C
19   The change's cones leave word 18 unmapped,   serious   the decode, the error flag and ``ack_error`` and    the release's equivalence check of
     so an access to 0x048 is answered SLVERR               the write select of word 18 are part of the change  its final netlist against its RTL,
                                                                                                                ``irq_register``
20   The timer keeps its value after a level      minor     count and timer both return to 0 whenever the       ``irq_edges``, ``coalesce``
     flush, and the next lone record is                     rule raises ``RECORD``
     announced early
===  ===========================================  ========  ==================================================  ======================================

5. Review of the four-lag derivative
====================================

The plan of the four-lag derivative ``bce4`` was read where it goes beyond
release 1.1: the spare cells of its layout, its locked sign-off limits and
the floorplan script that it shares with release 1.0. The findings continue
the numbering and are listed in the following table. Runs r15 to r17, r20
and r21 are the ``make signoff`` runs that rebuild and sign off all three levels
from one clean checkout, runs r17 and r21 reaching their end. Item 24
was found once the first layout of ``bce4`` had been signed off, and its fix
replaces the spare clock gate of item 21.

===  ===========================================  ========  ==================================================  ======================================
No.  Failing case                                 Severity  Fix                                                 Covered by
===  ===========================================  ========  ==================================================  ======================================
21   A spare ``sg13g2_sdfrbp_1`` with its clock   serious   spare flops take ``clk_core`` through a spare       scan shift through every chain with
     on a tie stops the stitch stage ("has no               clock gate whose functional enable is tied off      the spare flops on it
     clock from clk_core or clk_axi") and fails             and whose test enable is ``scan_en``, and are       (``make bce4-own-checks``), the
     the place stage's check for unclocked                  stitched into the ``clk_core`` chains; spare        floorplan check
     registers; a spare inverter fed by a tie is            gates are inserted after the tie collapse, with     (``make bce4-check-floorplan``),
     replaced by the tie collapse and then                  their inputs on tie cells; the purpose, count,      equivalence (``make bce4-lec`` and
     deleted; a spare scan flop added after                 kinds and positions of the spares are written       the equivalence check of the bce4
     placement fails the scan-shift check and               down                                                sign-off), LVS of the bce4 sign-off
     the floorplan check ("scan flops lie on no                                                                 with the spares in, and the spare
     chain")                                                                                                    positions listed from the final
                                                                                                                database (``make bce4-spares``)
22   The derivative's locked limits are a new     minor     from the commit that adds them, releases 1.0 and    run r17, and ``make signoff`` at
     locked file, and the lock check of every               1.1 are rebuilt and signed off from ``main``        commit 43545c8
     older commit fails on it
23   With four lags the shared floorplan script   minor     ``bce4`` gives its slots explicitly                 ``make check-release-layout``, which
     fills the lower row first in name order, so            (``lag_slots`` in ``flow/bce4.tcl``), chosen from   compares the release's floorplan,
     lag line 1 moves from the upper west slot              the data flow; with the list unset, the release's   placed and final DEF and final
     of the plan to the lower east one                      floorplan, placement and final layout come out      netlist with committed checksums,
                                                            byte for byte unchanged                             and release 1.0's rebuilt-view and
                                                                                                                record checks in run r17
24   Spare flops behind a clock gate whose        serious   every spare flop takes a running ``clk_core`` in    run r21: ``bce4`` gives SIGNOFF PASS
     functional enable is tied low have no                  both modes, here the gated clock of the nearest     with ``--release`` and no ``tool:``
     clock in function mode, so the 44 scan                 unit flop (physical plan, section 3.3); no clock    row, with the scan shift through
     inputs and outputs behind them are                     gate has a constant 0 enable; the spare flops       every chain, the clock tree check
     unconstrained and ``bce4`` stays SIGNOFF               count in the domain's insertion and skew and in     and the power runs on the final
     OPEN; in shift mode the timer takes the                the power runs, and a gate tied open does not       layout (``make bce4-own-checks``),
     gate as closed although ``scan_en`` holds              count as gated                                      and the spare list with each flop's
     its test enable at 1                                                                                       clock (``make bce4-spares``)
===  ===========================================  ========  ==================================================  ======================================

6. Review of the metal fix bce4_a1
==================================

The plan of revision A1 of ``bce4`` (level ``bce4_a1``) was read before its
change list was written: the method of the metal-only change, the start
layout, antenna and hold repair with spare cells alone, and the memory of
``make signoff`` with a fourth level. The findings continue the numbering
and are listed in the following table. Run r22 is the trial of the method
and the layout and sign-off of ``bce4_a1``. Revision B0 of ``bce4`` carries
the change in its RTL and is laid out anew, so these items concern revision
A1 alone. The targets that the table names are those of commit 43545c8,
whose ``make signoff`` rebuilds and signs off ``bce4_a1``.

===  ===========================================  ========  ==================================================  ======================================
No.  Failing case                                 Severity  Fix                                                 Covered by
===  ===========================================  ========  ==================================================  ======================================
25   The nets that the fix joins already use      serious   every existing net keeps its released wiring and    sign-off ``frozen`` with
     Metal5 (every clock leaf, ``assoc_done``,              is cut or tapped only on Metal1 to Metal4 where     ``base_layers`` and the six held
     the read selects), and the release's ECO               it has a shape; branches are routed on Metal2 to    layers, and the ``nets_rerouted``
     route destroys a changed net's wire and                Metal4 in a session of their own with every other   goal at the 32 nets that the change
     lets the router move its neighbours, so                net held as special wiring, and spliced into the    list touches (run r22); the trial on
     holding Metal5 and Via4 would fail                     released DEF (``flow/a1_eco.py``); the method was   one spare inverter
     ``frozen``                                             tried on one spare inverter first                   (``make bce4-a1-trial``)
26   ``bce4``'s layout has no checksums, so a     serious   ``bce4`` was rebuilt from dfaa703 and from main     ``make check-bce4-layout`` and its
     rebuild that drifted would pass ``frozen``             and the two compared; the GDS merge writes no       failing case
     with masks that fit no released base                   dates; sums of the floorplan, placed and final      (``make test-check-bce4-layout``),
                                                            DEF, final netlist and GDS are committed, and the   ahead of the A1 stage in ``make
                                                            A1 stage starts only after they pass                bce4-a1`` and ``make signoff``
27   Antenna and slew repair add diodes and       serious   the A1 stage has no repair at all and fails on an   the stage's antenna check and
     buffers, which break ``base_layers``                   antenna violation or a router violation; branches   sign-off ``antenna``, ``drc`` and
                                                            were kept short by choosing the spare groups next   ``frozen`` (run r22: no antenna
                                                            to the register unit and taps near the new pins,    violation, longest branch on
                                                            so that no jumper or spare buffer was needed        ``assoc_replaced``)
28   Hold with spare cells only: crossing         serious   inputs from ``clk_axi`` are tapped after the        ``make bce4-a1-timing`` before and
     inputs need delay, and a moved flop's scan             release's hold buffers; the two moved flops take    after routing, sign-off slack in both
     link launches on another leaf                          the leaf of the register unit that clocks           modes at the fast corner, the scan
                                                            ``irq_status`` and ``irq_enable``, so their clock   shift through every chain
                                                            and their chain neighbours' stay within a few ps    (``make bce4-a1-own-checks``)
29   A fourth full sign-off beside three runs     minor     ``bce4_a1``'s sign-off runs after ``bce4``'s in     ``make signoff`` at commit 43545c8,
     the machine out of memory (run r20)                    ``make signoff``, never as a fourth at once         not run; the current one runs two
                                                                                                                sign-offs, so no fourth arises
===  ===========================================  ========  ==================================================  ======================================
