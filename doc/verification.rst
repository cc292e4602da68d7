..  ===========================================================================
..  verification.rst  Eleuthera-BCE test cases and testbench runs
..  ===========================================================================

======================================
Eleuthera-BCE verification plan
======================================

1. Method
=========

The reference model (``model/``) implements the Eleuthera-BCE specification
at the level of samples. Its case generator writes the stimulus and the
expected results of every testbench run into ``tests/cases/``. The
self-checking testbench (``tb/``) drives the stimulus into ``bce_top``,
compares every streamed record and every AXI read with the expectation, and
checks the timing rules that the model does not see: the burst-end bound, the
first accepting edges after each reset, and the stream and AXI protocols.

2. Case files
=============

Each run ``NAME`` has two files. ``NAME.case`` is the stimulus, one event a
line, applied in order. ``NAME.rec`` lists the expected records in stream
order. Lines starting with ``#`` are comments. Numbers are hexadecimal
unless marked decimal.

Cycle ``j`` of a run is the ``j``-th cycle of ``clk_core`` after the
testbench's own start-up reset has been released (section 3). Inputs driven
for cycle ``j`` are applied just after rising edge ``j`` and sampled at edge
``j + 1``.

The events of ``NAME.case`` are listed in the following table.

============================================  ==================================
Line                                          Event
============================================  ==================================
``S v iii qqq``                               one cycle with ``adc_valid = v``,
                                              ``adc_i = iii`` and
                                              ``adc_q = qqq`` (10-bit two's
                                              complement)
``I n``                                       ``n`` (decimal) cycles with
                                              ``adc_valid`` low
``W aaa dddddddd s r``                        queue an AXI write of address
                                              ``aaa`` with data and strobes
                                              ``s``, expecting response ``r``
                                              (0 OKAY, 2 SLVERR)
``R aaa dddddddd mmmmmmmm r``                 queue an AXI read, whose data
                                              ANDed with the mask must equal
                                              ``dddddddd`` ANDed with the mask
``WS aaa dddddddd s r n``                     queue an AXI write whose address
                                              half is sent alone, with the data
                                              half following ``n`` (decimal)
                                              cycles of ``clk_core`` after the
                                              address handshake
``WR aaa dddddddd s r eeeeeeee mmmmmmmm r``   queue a write and a read of one
                                              address, sent in the same
                                              ``clk_axi`` cycle and checked as
                                              for ``W`` and ``R``
``T``                                         queue a timestamp read
                                              (``TS_LO``) for the throughput
                                              figure, given by the first and
                                              the last ``T`` of a run
``A``                                         hold ``adc_valid`` low until the
                                              AXI queue is empty and the last
                                              response is in
``Q v``                                       check that ``irq`` is ``v``
``RC n``                                      assert ``rst_core_n`` for ``n``
                                              (decimal) cycles of
                                              ``clk_core``, then release it
``RA n``                                      assert ``rst_axi_n`` for ``n``
                                              (decimal) cycles of ``clk_axi``,
                                              then release it
``P m``                                       set the ``rec_ready`` pattern to
                                              ``1`` (high), ``0`` (low) or
                                              ``r`` (random, seeded by the run)
``E``                                         end of stimulus, after which the
                                              run drains the stream and ends
============================================  ==================================

The AXI queue is served in order, one access at a time, concurrently with the
sample events. ``I``, ``S``, ``A``, ``RC`` and ``RA`` advance time, the other
events do not. ``RA n`` lasts 2n cycles of ``clk_core``. ``adc_valid`` is low
during ``A``, ``RC`` and ``RA``, and ``rec_ready`` is high until the first
``P`` event.

A ``WS`` event is followed by an ``RC`` event that asserts the core reset
before the data half is sent, so the write is answered SLVERR. Accesses
queued behind it are issued while the core domain is in reset, wait for the
first accepting edge and are checked against the values after the reset.

A read response of SLVERR is expected with a mask of 0. Where a read value
can change while the read is in flight (the timestamp and ``STATUS`` during
traffic, for example), the changing bits are cleared in the mask.

A line of ``NAME.rec`` is either ``RESET``, written where the stimulus
asserts ``rst_core_n``, or one record: the decimal cycle of the case line
that carried the burst's last sample ``n1``, then the 16 words as 16 hex
digits each, word 0 first. At a ``RESET`` line the testbench drops every
expected record before it that has not been streamed completely.

The cycle in a record line counts one for each ``S`` line and ``n`` for each
``I n`` line from the start of the case, and nothing for the other events,
because the length of an ``A`` event depends on the AXI responses. The
testbench takes the ``clk_core`` cycle at which it applied that ``S`` line as
``j1`` (section 3).

The generator keeps to these rules, so that the sample-level model is exact:
detector settings are written only while ``adc_valid`` is held low for at
least 64 cycles around the write (``A`` then ``I``), burst settings are
written at least 64 cycles away from any burst opening, bursts are at least
1,200 samples apart unless a run tests the finish window, and no burst closes
within 3,600 cycles of enabling the scorer.

The generator also keeps these timing rules:

* a timestamp load is followed by ``A`` before the next sample,
* ``IRQ_STATUS`` and counter clears and changes of ``CTRL.SCORER_EN`` are
  written at least 64 cycles after a burst close and land before the next
  burst opens, closes or is blocked,
* a ``Q`` check lies at least 64 cycles after a burst close and 8 cycles
  after the last ``A``,
* no carry out of timestamp bit 38 falls within 64 samples after a burst
  close,
* a read of a value that a burst changes is issued at least 64 cycles after
  the close, and a ``RESULT`` read lies either before the earliest or after
  the latest cycle at which the scorer can write that result,
* the record store only fills while ``P 0`` holds, so that the number of
  records held is known exactly.

For these bounds the generator takes an access to be answered within 40
cycles of ``clk_core`` after it reaches the head of the queue, and a track
to be scored no sooner than 256 cycles after its write, which is one table
read a cycle.

3. Testbench rules
==================

The testbench starts with both resets asserted for 8 cycles of ``clk_axi``
and releases them together. It aligns the case so that the inputs of case
cycle 0 are sampled at the core domain's first accepting edge E3, so the
first ``S`` line carries sample 0.

``RC n`` drives the pin low for ``n`` case cycles and high from the next
one, which is sampled at E1. The two case cycles sampled at E1 and E2 carry
no sample, whatever they drive, and the third one after the release carries
sample 0 of the new epoch.

For each record the testbench checks that word 0 is on the stream no later
than cycle ``j1 + 48``, where ``j1`` is the case line of sample ``n1``,
whenever ``rec_ready`` has been high and the stream idle since ``j1``. This
is the 40-cycle burst-end bound of the specification (section 6.1) plus the
detector latency and the stream latency.

The workload run prints ``FIGURE samples_per_cycle`` as the difference of
the two timestamp reads divided by the ``clk_core`` cycles between their read
address handshakes.

4. Runs
=======

The testbench runs are listed in the Eleuthera-BCE testbench runs table in
``tb/README.rst``, together with the design review finding that each covers.

The ``workload`` run is the sustained full load, which gives the throughput
figure and the full-load activity for power. Its bursts of 6,000 to 12,000
samples follow one another at the shortest inter-frame gap of 1,200 samples,
so the channel must be occupied for at least 85% of the samples between the
two ``T`` reads.

5. Own sign-off scripts
=======================

The sign-off command does not trace the scan chains, simulates netlists only
from known random states, reports the clock tree without judging its
insertion delay and skew, and measures power for the workload alone. Four
scripts of the project cover these points. Each prints its results as
``FIGURE name value`` lines and exits non-zero when a limit is missed or the
check cannot run. Each has a second target, named ``test-`` and the check's
target, that feeds the check a bad input and passes only when the check fails
for the expected reason. The checks are listed in the following table.

================  ======================  ================================================
Check             Target                  Bad input
================  ======================  ================================================
Scan shift        ``check-scan-shift``    ``tests/cases/scan_gate_off.sed``, which ties the
                                          test enable of one clock gate low
Reset             ``check-reset``         ``tests/cases/reset_valid_free.sed``, which ties
                                          the reset pin of the ``rec_valid`` flop high
Clock tree        ``check-clock-tree``    the placed layout, which has no clock tree
Power ratios      ``check-power``         the activity of the workload run, offered as
                                          the idle run
================  ======================  ================================================

The make variables ``SCAN_NETLIST``, ``RESET_NETLISTS``, ``CLOCK_DEF``,
``POWER_NETLIST`` and ``POWER_DEF`` select the netlist or layout of each check,
and ``CLOCK_SPEF`` and ``POWER_SPEF`` the parasitics. Netlists are simulated
in the simulator with cell models written from the typical Liberty file,
without delays, and with the clock gate model in ``tb/models``. Results are
written under ``build/checks``.

5.1 Scan shift
--------------

``scripts/scan_chains.py`` traces every chain in the netlist from
``scan_out[k]`` back to ``scan_in[k]``, from the ``Q`` of each scan flop to the
``SCD`` of the next, through buffers and inverters. It fails when a chain is
broken, loops or passes any other cell, and when a scan flop lies on no chain.
The traced lengths and polarities are handed to ``tb/scan_tb.sv`` as
plusargs. The testbench holds ``test_mode`` and ``scan_en`` at 1 and both
resets inactive, runs both clocks at 40 ns from an all-X start, and shifts a
64-bit pattern into every chain at once (the marker 1110, then 0011
repeated). A chain passes when the whole pattern first appears on
``scan_out[k]`` after exactly as many cycles as the chain has flops. No shifted
copy of the pattern matches it, so a chain that is longer or shorter, drops a
bit or stays unknown fails.

The results on the final netlist of release 1.2 in run r23 are listed in the
following table.

=========  ==========  =======  ======================
Chain      Clock       Flops    Pattern out after
=========  ==========  =======  ======================
0, 2, 4    clk_core    1,092    1,092 cycles
1          clk_core    1,095    1,095 cycles
3, 5, 6    clk_core    1,093    1,093 cycles
7          clk_axi     155      155 cycles
=========  ==========  =======  ======================

All 7,805 scan flops lie on the eight chains. The final netlist of ``bce4``
passes with 1,138 to 1,140 flops on chains 0 to 6 and 155 on chain 7, the
80 spare flops included (run r23). On the placed netlist of commit 2d0b2ec,
with the test enable of ``u_assoc.gen_candidate[0].u_gate.u_cell`` tied low,
the chain trace still passed, while the pattern never left chains 0 to 5,
which held the 54 flops behind that gate.

5.2 Reset from an unknown state
-------------------------------

``tb/reset_tb.sv`` runs a netlist in four states from all X, with both clocks
at their function-mode periods and every input idle (valid and ready inputs,
``test_mode`` and ``scan_en`` at 0). After 4 cycles of ``clk_core`` both resets
are asserted for 8 cycles of ``clk_axi`` and released together. For the 256
cycles of ``clk_core`` after the release, the following outputs are read at
every falling edge: ``rec_valid``, ``rec_last``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``,
``irq`` and ``scan_out`` (function mode). Any X or Z among them fails the
check. The target runs the synthesized and the final netlist.

The results of release 1.2 in run r23 are listed in the following table.
The two netlists of ``bce4`` give the same figures.

=====================  ==============  ==================
Netlist                Cycles checked  Unknown bits
=====================  ==============  ==================
Synthesized            256             0
Final                  256             0
=====================  ==============  ==================

With the reset pin of ``u_record.rec_valid`` tied high, ``rec_valid`` is X
from the first cycle after the release, and the check fails.

5.3 Clock tree
--------------

``scripts/clock_tree.tcl`` reads the DEF of a layout in OpenROAD, once for
each corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), with
the function-mode constraints and propagated clocks. The derates are removed,
so the figures are the delays of the tree itself. Parasitics are read from
``CLOCK_SPEF``, in which ``%`` stands for the corner (``slow``, ``typ`` or
``fast``), or else estimated from placement. A tree must be present, which
means that each clock port drives at most 8 pins. The rising-edge arrival is
then taken at every register clock pin and SRAM clock pin of each domain. The
latest arrival is the insertion delay, and the latest less the earliest is the
skew. For the crossing, every register pair with a timed path between
``clk_axi`` and ``clk_core``, in either direction and with up to 50 launching
registers for each capturing one, gives the difference of the two arrivals.
The bounds are listed in the following table. A missed limit fails the check,
and a missed target is printed as a note.

=================================  =========  ==========
Figure, each domain and corner     Limit      Target
=================================  =========  ==========
Insertion delay                    2.7 ns     2.0 ns
Skew                               0.6 ns     0.4 ns
Difference at crossing registers   none       0.3 ns
=================================  =========  ==========

The check reads the final layout of the repair stage on the routed block
(``build/eco``) on parasitics of each corner: the layout is extracted again
with the technology LEF's via resistances and the kit's rules
(``flow/extract.tcl``), and each corner scales capacitance as sign-off does
(``flow/spef_corner.py``), as for the hand-off views. The results of release
1.2 are listed in the following table, in ns (run r23). Every limit is met,
and the skew and crossing targets are met at every corner. The insertion
delay at the slow corner misses the 2.0 ns target in both domains.

=======  =====================  =====================  ==========
Corner   clk_core insertion,    clk_axi insertion,     Crossing
         skew                   skew
=======  =====================  =====================  ==========
slow     2.300, 0.341           2.061, 0.048           0.168
typ      1.474, 0.240           1.323, 0.035           0.112
fast     1.004, 0.184           0.907, 0.032           0.068
=======  =====================  =====================  ==========

``bce4`` is checked the same way on its own extraction, and its figures are
given in the Eleuthera-BCE integration notes, section 12. Until run r13 the
check read the repair stage's own extraction at every corner, whose cut
layers carry a tenth of the LEF's resistance. On release 1.0 it gave 2.078
and 2.031 ns of insertion and 0.269 ns of ``clk_core`` skew at the slow
corner, against 2.254 and 2.127 ns and 0.310 ns on the corner parasitics
(run r14). The difference comes from the vias of the tree.

The latest registers are behind two cascaded clock gates. In release 1.2
the earliest ``clk_core`` sink is a register of lag 0
(``u_cyclic.gen_lag[0].u_lag.term_tag``) at every corner, and in ``bce4``
the clock pin of lag line 2's SRAM. Run r08, before the clock trunks
moved to Metal4 and Metal5 (run r09), gave 2.420 ns and 0.386 ns for
``clk_core`` at the slow corner, and run r07, before the repair stage trimmed
the SRAM clock pins and the ``clk_axi`` root, 0.525 ns of ``clk_core`` skew
and 0.385 ns at the crossing. On the placed layout of run r08 the check
stopped at once, because ``clk_core`` drove 435 pins from its port
(``no tree``).

5.4 Power ratios
----------------

The testbench runs ``idle``, ``partial`` and ``workload`` on the netlist in the
simulator, inside ``tb/power_tb.sv``, which dumps a VCD of every cell pin of
``bce_top``. The window opens at the first ``clk_core`` edge that takes a
valid sample and closes at the end of the run, so the start-up reset and the
register set-up (in ``partial`` and ``workload`` the template table load) are
left out. Every run must end with ``BENCH PASS``. ``scripts/power_ratio.tcl``
then reads the layout in OpenROAD at the typical corner (1.20 V, 25 C) with
the function-mode constraints and propagated clocks, reads each VCD, requires
95% of the pins to be annotated, and takes the standard-cell power as the
design's total less the SRAM (macro) and pad groups. Idle power must be at
most 18% and partial power at most 50% of the workload's.

Run r23 used the final netlist and the final layout of release 1.2, with the
parasitics that the repair stage on the routed block extracted. Its results
are listed in the following table.

==========  ===================  ==========  ===============  ============
Run         Window (us)          Cycles      Standard cells   Share
==========  ===================  ==========  ===============  ============
workload    27.3 to 1,655.1      195,338     30.17 mW         100%
idle        1.4 to 168.1         20,000      4.25 mW          14.1%
partial     27.1 to 373.1        41,531      13.09 mW         43.4%
==========  ===================  ==========  ===============  ============

Both limits are met. Of the idle power, 1.18 mW is in the flops, 1.78 mW in
the clock network and 1.30 mW in the other logic, against 13.05, 9.08 and
8.05 mW in the workload. The SRAMs, which are left out, take 15.3 mW at idle
and 25.4 mW in the workload. The figures of ``bce4`` are given in the
Eleuthera-BCE integration notes, section 12. Run r08, before the clock tree
lost its ``sg13g2_buf_4`` stages (run r09), gave 14.4% and 43.6%, and the
RTL before the freeze (run r06) gave 21.2% at idle and 48.1% partial. The
workload's activity offered as the idle run gives 100.0%, and the check
fails as it should.

6. Mutation survivors
=====================

In run r23 the mutant check of the sign-off command catches 27 of 30 mutants
of release 1.2 over all modules and 18 of 20 in control logic, and proves
one of each draw equivalent. None of the five survivors changes a port. Each
was copied into the RTL and simulated beside the unchanged design, on the
twelve runs and on two stress cases, one with a core reset at every offset
after a close and one with an AXI reset at every offset around a table
access. No output differed in any cycle. The reasons are given in the
following table.

========  ===================================  ==================================================
Mutant    Change                               Why no port shows it
========  ===================================  ==================================================
17        ``u_assoc.sweep_busy`` never reset   A reset inside the sweep leaves the flag set, and
                                               the sweep runs through the 12 tracks after the
                                               release. It only rewrites the track candidates,
                                               which every close rewrites before the select, and
                                               every track is empty after a reset.
18        ``u_assoc.gen_candidate[0].hop_q``   The candidate clock is open in reset and its input
          never reset                          ``s3_dt`` is reset, so the register is 0 from F3.
                                               It is read only after a sweep has rewritten it.
22        bit 9 of the clear mask of           Word 9 leaves the pending set at the first write
          ``pending_next`` inverted            of a record instead of its own. Histogram words are
                                               written whether pending or not, and word 3 waits
                                               for ``assoc_done``, which follows the last
                                               histogram word, so the record completes in the
                                               same cycle.
105       ``u_regs.table_dropped`` inverted    The mark is read only at the table's answer, 4
                                               cycles after the access starts, and only with the
                                               request up. A request that falls during the access
                                               (an AXI reset) rises again no sooner than 2
                                               ``clk_axi`` cycles later, after the answer. The
                                               inverted mark toggles while idle and reads 0 at
                                               every answer.
106       ``record_pulse`` stuck at 1 in the   The record unit's clock runs in every cycle. Each
          record unit's clock enable           of its registers holds its value in the cycles in
                                               which the enable would be 0, so only power changes.
========  ===================================  ==================================================

The white-box checks of the testbench (``tb/README.rst``, section 2.1) catch
these changes. The ``reset_core`` run asserts a core reset 8 samples after a
burst's ``n1``, which falls inside the association sweep, so that survivor 17
meets a reset with ``sweep_busy`` set. With each survivor copied into the RTL
and a start from zeros, the checks fail in the runs given in the following
table.

========  ======================================  =========================================
Mutant    Failing check                           Runs that fail
========  ======================================  =========================================
17        reset values, association idle          ``reset_core``
18        reset values                            ``reset_core``, ``lags``
22        pending words                           every run with a burst, 11 of 12
105       dropped access                          all 12
106       record idle                             all 12
========  ======================================  =========================================

The sign-off check simulates each mutant as a flattened netlist with the
sign-off bench, which leaves the white-box checks out, so the five remain
survivors there.

In run r23 the mutant check of ``bce4`` leaves five survivors of the same
kinds, which its draw numbers 17, 18, 22, 106 and 107 (release 1.2's 17, 18,
22, 105 and 106). ``make bce4-survivors`` applies each one's edit from
``tests/survivors/bce4/`` to a copy of the level's RTL, runs it from a start
of zeros, and requires each run to fail in the check of the table above and
to pass on the unchanged copy. Where the table gives all twelve runs or every
run with a burst, three of them are run. The edit of 106 inverts the next
value of the mark, the held value included, so that the mark toggles while
idle. From the simulator's four-state start, 17 fails every run at cycle 0
on its unknown flag, and in the association idle check alone.

7. Sweep order in the association unit
======================================

``bce_assoc`` carries the assertion ``sweep_done_before_score``, which
requires ``close``, ``sweep_busy`` and the valid flags of pipeline stages 0
to 2 to be low whenever ``freq_done`` is high. After a close the sweep keeps
``sweep_busy`` high in cycles 1 to 11 and stage 2 valid up to cycle 14, while
``freq_done`` follows in cycle 25, after the CORDIC and the histogram
readout. The framer opens no burst inside the finish window of 40 samples,
so two closes are at least 42 cycles apart.

The assertion is enabled only after the first ``clk_core`` edge at which the
domain reset is low (``reset_seen``). Until the synchronizer has passed the
pin, the domain reset can read high while every register still holds its
power-up value, and there the assertion is not meant to hold. In the
simulator, with ``bce_top`` started from a random two-state start, the
``idle`` run was repeated for seeds 1 to 200. The assertion of commit 8a29bbe fired
in 47 of them, always at the first ``clk_core`` edge, and that of commit
f41ac95 fired in none. In the same runs the white-box checks of the
testbench (``pending_words``, ``single_write`` and ``dropped_in_access``)
still failed at the first edge in 57 seeds. Synthesis removes ``reset_seen``
as unused, and the netlist synthesized from commit f41ac95 equals that of
commit 8a29bbe.

7.1 Proof
---------

``tb/formal/assoc_sweep.sby`` proves the order with SymbiYosys, Yosys and its
SystemVerilog front end, by k-induction with Yices (``make prove-assoc``, from
the project root, results under ``build/formal``). Each task starts with the
domain reset low and lets it change on any later clock edge. Every other
input is free, ``scan_en`` is 0, and the clock gates use the cell model of
``tb/models``, with two solver steps to a clock cycle. The tasks are listed in
the following table.

========  ===========================  ==================  =======================================
Task      Units                        Assumed             Proved
========  ===========================  ==================  =======================================
framer    ``bce_energy``               nothing             ``close`` is 0 in reset, and two closes
                                                           are at least 42 cycles apart
sweep     ``bce_freq``, ``bce_assoc``  the framer's        ``sweep_done_before_score``
                                       ``close`` spacing
========  ===========================  ==================  =======================================

The results of commit 9891d87 are listed in the following table. With one
step less, each induction fails from states that no reset leads to.

========  ===============  ==============  ==========
Task      Induction depth  Fails at depth  Time
========  ===============  ==============  ==========
framer    85 steps         84 steps        31 s
sweep     55 steps         54 steps        2 s
========  ===============  ==============  ==========

``make test-prove-assoc`` runs both tasks on two bad inputs in
``tests/cases``. With ``freq_early_scan.sed`` the readout starts two cycles
after the close, and the sweep task fails on ``sweep_done_before_score`` with
a trace from reset (step 27). With ``framer_short_window.sed`` the finish
window is 20 samples, and the framer task fails on the close spacing (step
57). The early readout in the ``ties`` run of the simulator fired the
assertion 31 times.

The assertion of commit 8a29bbe, without ``reset_seen`` and written without
the implication, was also run by the sweep task on a copy of the unit. It is
proved from reset, and with the domain reset free at the start it fails at
the first clock edge (step 1). The assertion of commit f41ac95 is proved from
that start as well.

8. Record interrupt coalescing
==============================

Record interrupt coalescing (Eleuthera-BCE interface specification, section
6.2) is part of the RTL, model and testbench of the release. Its testbench
runs were written from the specification, not from the RTL.

8.1 Design runs
---------------

The twelve design runs pass with coalescing at its reset values, where
``HOLDOFF`` is 0 and every completion flushes. Coalescing made two edits to
them, and no other. The first is the expected ``ID`` version, which the
model and the testbench's reset probe take from ``BCE_VERSION`` in the
package. The second moves the unmapped-address probe of ``axi_errors`` from
0x048 to 0x04C. Against release 1.0's cases, the case files differ in six
lines of three files, which are listed in the following table. All twelve
``.rec`` files are unchanged.

==================  =====================================================
File                Lines changed
==================  =====================================================
``axi_errors``      two ``ID`` reads, and the probe's write and read
``reset_axi``       one ``ID`` read
``reset_core``      one ``ID`` read
==================  =====================================================

8.2 Coalescing runs
-------------------

The coalescing runs are listed in the following table. The ``irq_*``
runs drive their own bursts of four samples and read no case file, and
every check that decides them is made at the ports. The completion cycle is
not visible at the ports, so these runs work in record time. With the
stream idle, word 0 of a record follows the burst's last sample by a fixed
number of cycles, which every record must keep, and ``irq`` rises 2 cycles
after a flush on an even ``clk_core`` edge and 1 cycle after one on an odd
edge, as measured on release 1.0's RTL. Each predicted rise must come on
its edge, and no other rise may come.

====================  ===========================================================
Run                   What it checks
====================  ===========================================================
``coalesce``          generated: 0x048 reads and writes, ``LEVEL`` 4 announcing
                      every fourth record, ``HOLDOFF`` lowered, raised and set to
                      0 while counting, ``LEVEL`` lowered below the count, the
                      timer cleared by a level flush, drops not counted
``coalesce_reset``    generated: an AXI reset and then a core reset in mid-count,
                      and the first reads after each
``irq_register``      reset value, write and read of 0x048, a ``LEVEL`` write of 0,
                      byte strobes, SLVERR at 0x049, 0x04A and 0x04C, ``ID`` version
                      2, 0x048 as the first access after a core reset
``irq_level``         ``RECORD`` at release 1.0's edge with ``HOLDOFF`` 0, ``LEVEL``
                      2, 4 and 63, ``LEVEL`` raised and lowered to and below the
                      count (8 to 2 at a count of 5), a drop with the store full
``irq_timer``         the timer's end at ``HOLDOFF`` 1 and 2 on both edge parities,
                      completions one cycle before, at and after the end,
                      ``HOLDOFF`` set to 0 at a count of 3, raised and lowered
                      above and below the timer, the level flush at T = 1,023 and
                      then a lone record (finding 20)
``irq_edges``         three sweeps of 11 offsets: a W1C clear against a flushing
                      completion, an ``IRQ_COALESCE`` write against a completion,
                      and a clear against a completion that does not flush
``irq_resets``        a core reset with a count of 2, an AXI reset with a count of
                      2 and a completion inside it, an AXI reset over a timer flush
``irq_traffic``       120 records at random gaps with ``LEVEL`` 8 and ``HOLDOFF`` 3:
                      every ``irq`` rise predicted, every record announced within
                      769 cycles, and the counts printed
====================  ===========================================================

A same-cycle meeting of a completion and a write cannot be placed from the
ports, so ``irq_edges`` moves one record by single cycles across a write
taken at a fixed edge. The specification gives ``RECORD`` set exactly when
the clear lands no later than the flush, and the old ``LEVEL`` exactly when
the completion is no later than the landing. Each sweep must change its
outcome exactly once, and both change at the offset where release 1.0's
clear meets its event. The sweeps assume that writes of ``IRQ_STATUS`` and
``IRQ_COALESCE`` land with the same latency, which the specification does
not state and the equal offsets agree with. ``irq_traffic`` printed
``120 records streamed, 20 irq rises``.

The white-box module ``bce_coalesce_checks`` (``tb/bce_checks.sv``, RTL runs
of the simulator only) checks that the count is never non-zero for more
than H x 256 + 1 cycles, with H the largest ``HOLDOFF`` of the count, that
the count and timer follow the rule, and that ``RECORD`` rises after every
flush and after no other cycle. With the timer's comparison changed from
``>=`` to ``>`` in a scratch copy, the bound fired in ``irq_timer`` (``count
not 0 for 258 cycles with HOLDOFF at most 1``).

The sign-off's bench may hold twelve runs, which the design runs take. The
eight coalescing runs and ``scorer_replaced``, the run of a track replaced
twice before it is scored again, are therefore a second bench of the
release's sign-off, which counts them for coverage and mutants but does not
simulate them on netlists. ``make gate-runs`` runs them on the synthesized
and the final netlist in the simulator, and ``make test-gate-runs`` shows
``coalesce`` failing on the final netlist of ``bce4``, which has four lags.
``make sim`` runs all 21 runs on the RTL with the white-box checks, and
``make sim-coalescing`` the eight coalescing runs alone.

8.3 Planted faults
------------------

The twelve patches in ``tests/faults/coalescing`` each break one term of the
coalescing logic in the RTL: each term of the flush, the ``LEVEL`` write
rule, the three gate enables, the decode and read data of word 18, the
``ID`` version and the reset value of ``LEVEL``. The release's sign-off
plants each one and requires a coalescing run to fail in the simulator
(``make sim-coalescing``). It also plants
``tests/faults/scorer/01_replace_keeps_result.patch``, which takes the
clear of a replaced track's result out of the scorer and must fail
``scorer_replaced`` (``make sim-scorer``).

Two more faults of the coalescing logic were tried and not kept. Removing
the flush's ``HOLDOFF`` = 0 term changes nothing, because the timer term,
T >= ``HOLDOFF`` x 256, already holds whenever ``HOLDOFF`` is 0. A flush that leaves the timer's
carry set showed only after a flush with the timer's low byte at 255, so
the level flush of ``irq_timer`` was moved to T = 1,023, and the run now
fails on it.

The timer's upper 16 bits step on a carry taken one edge before the low
byte wraps. A scratch comparison in Verilator ran this RTL against the
first form, a single 24-bit adder, for 400,000 cycles of random writes of
``LEVEL`` and ``HOLDOFF`` and random completions, with 242 timer flushes,
and found the timers, counts and flushes equal in every cycle. With the
carry taken one value early it found 3,127 differences. That comparison is
not kept in the project. In its place, ``make prove-timer`` proves the
split by k-induction on the register unit with every input free
(``tb/formal/coalesce_timer.sby``, properties in
``coalesce_timer_props.sv``): the timer equals a plain 24-bit timer clocked
by the same gated clock and cleared by the same flush, its carry is 1
exactly while the low byte is 255, the timer stays at 0 while no record is
counted, ``LEVEL`` is never 0 and the count never reaches 63, so it cannot
wrap. The proof assumes function mode (``scan_en`` at 0) and holds from the
first reset on. ``make test-prove-timer`` plants a carry taken at 253,
which fails the carry property at the induction step, and a timer that runs
while no record is counted, which fails from reset in 4 steps. Both
targets run in CI.

8.4 Known limits
----------------

* The release's power runs use ``HOLDOFF`` 0. With coalescing on, the
  register unit's clock runs for as long as the timer runs, up to
  ``HOLDOFF`` x 256 cycles for each batch of records, and this power is
  measured for ``bce4`` alone (``make bce4-power``, the ``partial`` run
  again with ``LEVEL`` 8 and ``HOLDOFF`` 3).
* ``LEVEL`` 63 is reached and flushes at the 63rd record, but no run holds
  the count at 63.
* The flush's ``HOLDOFF`` = 0 term cannot be told apart by any test, as
  said above.

9. Runs of bce4
===============

The sources of ``bce4`` are a copy of the tree (``make bce4-src``) with
``NUM_LAGS`` set to 4, the testbench cases written by the copy's model, and
the ``TRACK`` change of the Eleuthera-BCE interface specification, section
9, applied. ``make bce4-check-cases`` requires the copy's cases to equal its
model's output. ``make bce4-sim`` runs 27 runs on the copy: the twelve
design runs on the four-lag cases, the eight coalescing runs,
``scorer_replaced`` and the six ``track_*`` runs of the ``TRACK`` bit. The
sign-off of ``bce4`` takes the last fifteen as its second bench, and
``make bce4-gate-runs`` runs all 27 on the synthesized and the final
netlist.

The thirteen patches in ``tests/faults/track`` each break one term of the
``TRACK`` logic in the copy. The sign-off of ``bce4`` plants each one and
requires a ``track_*`` run to fail (``make bce4-sim-track``), and it plants
``tests/faults/scorer/bce4_replace_keeps_result.patch``, the scorer fault
made for the copy, against ``scorer_replaced`` (``make bce4-sim-scorer``).
``make bce4-faults`` applies each ``TRACK`` fault to a copy of its own and
runs all 27 runs on it, after the unchanged copy has passed them. Every
fault must fail at least one run.
