..  ===========================================================================
..  plan.rst  Eleuthera-BCE specification
..  ===========================================================================

==============================
Eleuthera-BCE specification
==============================

1. Design
=========

Eleuthera-BCE is the burst classification engine of a 2.4 GHz spectrum
sniffer. It takes one complex sample per cycle from the down-converter, finds
bursts by their power, measures each burst's timing, frequency content and
cyclic autocorrelation, associates the burst with one of 12 transmitter
tracks, scores the tracks against 16 technology templates and writes one
16-word record per burst to a 64-bit stream. Software controls it over a
32-bit AXI4-Lite port and an interrupt.

The block is implemented as one flat level ``bce`` with top module
``bce_top`` on IHP SG13G2. The core clock runs at 120 MHz (8.3333 ns). The
sizing parameter ``NUM_LAGS`` in ``bce_pkg`` sets the number of lag lines and
lag datapaths (3 to 6). The ports, registers and record format are given in
the Eleuthera-BCE interface specification. The floorplan, clock tree, power
grid and scan are given in the Eleuthera-BCE physical plan.

Every numeric rule below is bit-exact. The reference model in ``model/``
implements this document and the testbench compares the RTL with it.

1.1 Units
---------

The units are listed in the following table, in data-flow order.

=================  ============================================================
Module             Function
=================  ============================================================
``bce_input``      port register, 40-bit timestamp, detector delay line
``bce_energy``     power, smoothed power, framer, start, duration, power sum
``bce_freq``       conjugate product, vectoring CORDIC, histogram, readout
``bce_cordic``     pipelined CORDIC stages, vectoring or rotation
``bce_cyclic``     NCO, rotation CORDIC, lag-line writes, lag datapaths
``bce_lag``        one lag: read address, capture, complex multiply, sum
``bce_record``     field rounding, record writer, record store, stream reader
``bce_assoc``      12 tracks, match scores, one-cycle select and write
``bce_scorer``     track snapshot, template table, per-track results
``bce_regs``       register file and interrupt status (core domain)
``bce_axi``        AXI4-Lite front end, request crossing, ``irq`` register
``bce_top``        unit instances, reset synchronizers, scan ports
=================  ============================================================

The wrappers ``bce_sram_2p512x32``, ``bce_sram_1p512x64``,
``bce_sram_1p256x32``, ``bce_clock_gate`` and ``bce_reset_sync`` hold every
kit macro and cell that the RTL instantiates.

2. Notation
===========

Samples are numbered from 0. Sample 0 is the first sample accepted after the
core reset ends (section 8.2). ``i(n)`` and ``q(n)`` are the 10-bit two's
complement inputs of sample ``n``. A sample is the pair present at an edge of
``clk_core`` at which ``adc_valid`` is 1. Cycles with ``adc_valid`` low carry
no sample and change no result.

The following operators are used.

===================  ===========================================================
Operator             Meaning
===================  ===========================================================
``a >>> s``          arithmetic right shift, rounding toward minus infinity
``a >> s``           logical right shift of an unsigned value
``rnd(a, s)``        ``(a + 2^(s-1)) >>> s`` for ``s >= 1``, and ``a`` for ``s = 0``
``sat16u(a)``        ``a`` limited to 0 .. 65535
``sat16s(a)``        ``a`` limited to -32768 .. 32767
``lg(a)``            for ``a >= 1``, ``m + bit(a, m-1)`` where ``m = floor(log2 a)``
                     and ``bit(a, -1) = 0``: ``a`` rounded to the nearest power of two,
                     as an exponent (``lg(3) = 2``, ``lg(5) = 2``, ``lg(6) = 3``),
                     and ``lg(0) = 0``
===================  ===========================================================

A record field keeps the upper 16 bits of its source, rounded half up and
saturated. For a source ``a`` that is scaled by ``2^s`` this is
``sat16u(rnd(a, s))`` or ``sat16s(rnd(a, s))``. Every product and every
CORDIC step truncates.

3. Sample input and timestamp
=============================

The port register captures ``adc_i``, ``adc_q`` and ``adc_valid`` at every
edge of ``clk_core``. The 40-bit timestamp counter counts samples and wraps.
Each sample carries the counter value at its capture as ``ts(n)``, and the
counter then steps by one. After a core reset ``ts(0) = 0``.

Software can load the counter (``TS_LO`` and ``TS_HI`` in the interface
specification). A load takes effect for the next sample captured after the
write lands, which then carries the loaded value. A load during a burst is
allowed, and the burst's start time is the timestamp of its first sample.

A carry out of timestamp bit 38 happens when the counter steps from a value
whose bits 38 to 0 are all ones. A load never causes a carry. Each carry ages
the tracks (section 7.3).

The delay line delays the sample, its timestamp and its valid bit by the
detector's decision latency of 4 cycles, so that each sample leaves it
together with its tag from the framer. The port register is the line's
newest entry. The frequency and cyclic paths read a measured sample and its
predecessor from burst operand registers, which load in the cycle before
that sample leaves the line and hold between bursts.

4. Energy detector and framer
=============================

4.1 Power and smoothing
-----------------------

For each sample the instantaneous power and the smoothed power are

* ``p(n) = i(n)^2 + q(n)^2``, 20 bits unsigned,
* ``d(n) = p(n) * 256 - s(n-1)``, 29 bits signed,
* ``s(n) = s(n-1) + (d(n) >>> ALPHA)``, 28 bits unsigned, with ``s(-1) = 0``,
* ``level(n) = s(n) >> 8``, 20 bits unsigned.

``ALPHA`` is the smoothing shift (0 to 15). ``s`` never goes negative.

4.2 Framer
----------

The framer is idle or open. It decides on each sample in order.

When idle, sample ``n`` opens a burst if ``DET_EN`` is 1,
``level(n) > THR_ON``, and ``n`` lies outside the finish window. Sample ``n``
is then the burst's first sample ``n0``, and the burst settings are latched
(section 4.4). If the other conditions hold but ``n`` lies in the finish
window, no burst opens and the blocked counter steps (``BLOCKED_COUNT``,
``IRQ_STATUS.BLOCKED``).

When open, each later sample updates the run of consecutive samples with
``level(n) < THR_OFF``. The run is reset to 0 by a sample at or above
``THR_OFF``. The burst closes at the sample ``n1`` at which the run reaches
``HANG`` (a ``HANG`` of 0 acts as 1). The opening sample never counts in the
run. Sample ``n1`` belongs to the burst.

The finish window is the 40 samples ``n1 + 1`` to ``n1 + 40`` after a close.
Because a sample takes at least one cycle, the record writer always finishes
inside it (section 6), so a burst never waits for the writer. At the shortest
inter-frame gap of 1,200 samples the window never acts.

4.3 Measured samples and burst results
---------------------------------------

A burst's samples are ``n0`` to ``n1``. The first ``BURST_MAX`` of them
(a ``BURST_MAX`` of 0 acts as 1) are measured, and only measured samples
carry the tag. The tag is the only thing that the frequency and cyclic paths
see of the framer, so every accumulator freezes at the same sample when a
burst is longer. Such a burst sets the record's long flag and
``IRQ_STATUS.LONG``.

The results of a burst are

* start time ``S = ts(n0)``,
* duration ``D``, the number of measured samples (1 to 1,048,575),
* power sum, the sum of ``p(n)`` over measured samples, 40 bits,
* peak, the largest ``p(n)`` of a measured sample, 20 bits,
* ``L = lg(D)``, the length exponent used for every scaled result.

4.4 Settings
------------

The detector settings ``DET_EN``, ``ALPHA`` and ``THR_ON`` act on the next
sample after their write lands. The burst settings ``THR_OFF``, ``HANG``,
``BURST_MAX``, ``CYC_FREQ``, ``BW_THRESH``, ``MATCH_THR`` and the lag
registers are latched at the opening sample ``n0`` and hold for that burst
and its record. A write to a burst setting during a burst therefore takes
effect from the next burst.

5. Measurement paths
====================

5.1 Conjugate product
---------------------

For each measured sample ``n``, with ``x(n-1)`` the previous sample (measured
or not, and 0 before sample 0):

* ``re = i(n) * i(n-1) + q(n) * q(n-1)``, 21 bits signed,
* ``im = q(n) * i(n-1) - i(n) * q(n-1)``, 21 bits signed,
* ``a = re >>> 5`` and ``b = im >>> 5``, 16 bits signed.

The first measured sample of a burst is therefore paired with the sample
before it, which is outside the burst.

5.2 Vectoring CORDIC
--------------------

The angle unit is ``2^16`` per turn. The arctangent table is given in the
following table.

=====  ======  =====  ======  =====  ======
Step   atan    Step   atan    Step   atan
=====  ======  =====  ======  =====  ======
0      8192    4      651     8      41
1      4836    5      326     9      20
2      2555    6      163     10     10
3      1297    7      81      11     5
=====  ======  =====  ======  =====  ======

``x``, ``y`` are 18 bits signed and ``z`` is 16 bits modulo ``2^16``. The
start is ``(x, y, z) = (-a, -b, 32768)`` if ``a < 0``, else ``(a, b, 0)``.
Each step ``k`` = 0 to 11 uses the old values on the right:

* if ``y >= 0``: ``x += y >>> k``, ``y -= x >>> k``, ``z += atan(k)``,
* else: ``x -= y >>> k``, ``y += x >>> k``, ``z -= atan(k)``.

The instantaneous frequency ``f(n)`` is ``z >> 6`` taken as a 10-bit signed
value, in units of 120 MHz / 1024. Its bin is ``bin(n) = (f(n) + 512) >> 5``,
0 to 31.

5.3 Histogram and readout
-------------------------

Each measured sample increments ``count[bin(n)]`` (20 bits) in one
read-modify-write cycle. The counts clear at the burst's first measured
sample. After the last measured sample has been counted, the readout scans
four bins a cycle and gives

* ``hist[b] = sat16u(rnd(count[b] * 2^16, L))``,
* ``center``, the lowest ``b`` with the largest ``hist[b]``,
* ``bandwidth``, the number of bins with ``hist[b] >= BW_THRESH`` (0 to 32).

5.4 Cyclic autocorrelation
--------------------------

The NCO phase is ``phi(n) = (n - n0) * CYC_FREQ`` modulo ``2^32`` for the
measured samples of a burst. Each measured sample is rotated by
``-phi(n)``:

* ``z = -(phi(n) >> 16)`` modulo ``2^16``, as 16 bits signed,
* ``(x, y) = (4 * i(n), 4 * q(n))``, 14 bits signed,
* if ``z >= 16384``: ``(x, y) = (-y, x)`` and ``z -= 16384``;
  if ``z < -16384``: ``(x, y) = (y, -x)`` and ``z += 16384``,
* steps ``k`` = 0 to 11 with the same table, using the old values:
  if ``z >= 0``: ``x -= y >>> k``, ``y += x >>> k``, ``z -= atan(k)``;
  else ``x += y >>> k``, ``y -= x >>> k``, ``z += atan(k)``,
* ``yr = x >>> 3`` and ``yi = y >>> 3``, 11 bits signed.

Lag ``k`` (0 to ``NUM_LAGS`` - 1) has the burst's lag value ``tau`` (1 to
511). The lag line supplies ``u = x(n - tau)``, the raw sample. When
``n < tau`` the lag line has not yet received that sample since reset, and
the product is 0. Otherwise

* ``pr = yr * i(n-tau) + yi * q(n-tau)``, 22 bits signed,
* ``pi = yi * i(n-tau) - yr * q(n-tau)``, 22 bits signed,
* ``acc_re += pr >>> 6`` and ``acc_im += pi >>> 6``, 36 bits signed.

The accumulators clear at the burst's first measured sample. The results are
``sat16s(rnd(acc_re, L))`` and ``sat16s(rnd(acc_im, L))``.

The lag line is a two-port 512 x 32 SRAM written with every sample, in and
out of bursts, at address ``n mod 512``. The raw sample reaches the write
port delayed by the rotation latency, and the read of ``n - tau`` is issued
in the same cycle as the write of ``n``. A lag of 511 then reads the oldest
entry, one ahead of the write address, and no entry is overwritten before it
is read. A write that leaves bits 8 to 0 of a lag register at 0 stores 1,
because a lag of 0 would read and write one address in one cycle.

6. Burst end
============

6.1 Schedule
------------

A burst ends in the cycle in which the framer registers its close decision,
cycle 0, which begins at the fourth ``clk_core`` edge after the edge at which
the port register captures sample ``n1``. The record is complete in the store
and the track is written by cycle 40. The schedule is the same for every
burst. A kept record completes in cycle 30, which ends at the 35th
``clk_core`` edge after the edge that captures ``n1``. That edge sets
``IRQ_STATUS.RECORD`` in release 1.0, and from release 1.1 on while
``HOLDOFF`` is 0. The planned schedule is given in the following table.

========  ===================================================================
Cycle     Event
========  ===================================================================
0         close decision, slot allocation or drop; start, duration, sums final
1         ``L`` registered
2 .. 3    mean power and peak fields
12 .. 14  words 0 to 2 written
16        last measured sample counted in the histogram
18        autocorrelation accumulators final
17 .. 25  readout scan, words 4 to 11 written, center and bandwidth final
26        match scores and update candidates of all tracks registered
27        best-match select and winning track write
26 .. 29  autocorrelation words written
30        word 3 written, record complete
========  ===================================================================

The testbench checks the bound, not the individual cycles. With the stream
idle and ``rec_ready`` high, word 0 of a record is on the stream at most 3
cycles after the record is complete, so at most 43 cycles after cycle 0.

6.2 Record store
----------------

The record store holds 32 slots of 16 words. A slot is taken at cycle 0 and
is freed only by the handshake of its ``rec_last`` word, so a record being
streamed is never overwritten. When all 32 slots are taken at cycle 0 the
record is dropped: ``DROP_COUNT`` steps, ``IRQ_STATUS.DROP`` is set, and the
burst's track is still updated. A complete record sets ``IRQ_STATUS.RECORD``
in release 1.0. From release 1.1 on complete records are counted, and
``IRQ_STATUS.RECORD`` is set by the coalescing rule of the Eleuthera-BCE
interface specification, section 6.2. The writer has priority over the
stream reader on the single SRAM port.

Records are streamed in the order of their bursts, one word a cycle while
``rec_ready`` is high, word 0 first. The record layout is given in the
interface specification.

6.3 Record fields
-----------------

The scaled fields are

* mean power ``sat16u(rnd(power_sum, L + 4))``,
* peak ``sat16u(rnd(peak, 4))``,
* histogram, center and bandwidth (section 5.3),
* autocorrelation (section 5.4),
* duty cycle ``sat16u(rnd(D * 2^16, H))`` with ``H = lg(hop)``, and 0 for a
  new track,
* hop ``sat16u(rnd(hop, 4))``, and 0 for a new track.

7. Association and scoring
==========================

7.1 Tracks
----------

Each of the 12 tracks holds the fields in the following table, in flops.

===============  =====  ======================================================
Field            Bits   Meaning
===============  =====  ======================================================
``valid``        1      the track holds a transmitter
``gen``          1      toggles at each replacement
``age``          2      carries out of timestamp bit 38 since the last update
``start``        40     start time of the last burst
``hop``          32     start-to-start interval of the last two bursts
``hop_valid``    1      the track has had two bursts
``freq``         5      center bin of the last burst
``bw``           6      bandwidth of the last burst
``duty``         16     duty cycle of the last burst
``dur``          12     ``min(4095, D >> 6)`` of the last burst
``count``        8      bursts associated, saturating at 255
===============  =====  ======================================================

A track is live when ``valid`` is 1 and ``age`` is below 2. A track of age 2
has been idle for at least ``2^39`` samples and counts as empty, so a wrapped
timestamp never makes a stale track look fresh. Each carry out of timestamp
bit 38 steps the age of every valid track, saturating at 2. An update in the
same cycle wins.

7.2 Match scores
----------------

For the burst with start ``S``, duration ``D``, center ``c`` and bandwidth
``w``, each track ``t`` gets

* ``dt = min(S - start, 2^32 - 1)``, with ``S - start`` modulo ``2^40``,
* ``df = |c - freq|``,
* ``e = |dt - hop|`` if ``hop_valid``, else 0,
* ``score = df * 64 + min(63, e >> 12)`` if live, else 4095,
* ``match = score < MATCH_THR``.

7.3 Select and update
---------------------

The select is one cycle over the registered scores. The winner is the
matching track with the lowest score, the lower index on equal scores. No
12-to-1 multiplexer or subtractor lies on this path, because each track's
update candidate is computed and registered in the cycle before.

A matched track is written with ``start = S``, ``hop = dt``,
``hop_valid = 1``, ``freq = c``, ``bw = w``, ``duty`` from ``D`` and ``dt``
(section 6.3), ``dur``, ``count + 1`` and ``age = 0``.

When no track matches, the track at the replacement index is replaced, and
the index steps by one modulo 12 (it starts at 0, so tracks fill in order).
The replaced track is written with ``valid = 1``, ``gen`` inverted,
``start = S``, ``hop = 0``, ``hop_valid = 0``, ``freq = c``, ``bw = w``,
``duty = 0``, ``dur``, ``count = 1`` and ``age = 0``.

Exactly one track is written per burst, dropped records included.

7.4 Scorer
----------

The template table holds 16 templates of 16 rule words. Word ``k`` of
template ``j`` lies at table address ``16 j + k`` and holds a weight, a
feature select and a range, as given in the interface specification. A rule
hits when ``lo <= feature <= hi``. A template's score is the sum of the
weights of its hits (0 to 240). A track's result is the template with the
highest score, the lower index on equal scores, with that score.

The features of a track are given in the following table.

======  ===================================================================
Select  Feature (12 bits)
======  ===================================================================
0       ``freq``
1       ``bw``
2       ``duty >> 4``
3       ``min(4095, hop >> 12)`` if ``hop_valid``, else 0
4       ``dur``
5       ``count``
6, 7    0
======  ===================================================================

The scorer keeps a pending bit for each track. A track write by the
association sets the track's bit, and enabling the scorer sets the bits of
all valid tracks. While enabled and idle, the scorer takes the lowest pending
track, copies it into a snapshot register in one cycle (clearing its pending
bit), reads the table one word a cycle, and writes the track's result with
the snapshot's generation. Scoring one track takes at most 300 cycles. A
pending track waits while a lower track is pending, so while lower tracks are
written more often than one scoring takes, its wait has no bound. A
snapshot taken in the cycle of a track write sees the track as it was before
the write, and the write sets the pending bit again.

A result is scored when its valid bit is set and its generation equals the
track's. The valid bit is set when a scoring of the track ends. It is cleared
at reset, while the scorer is disabled, and at the edge at which the
association replaces the track, where the clear wins over a scoring of the
same track that ends at that edge. Disabling the scorer abandons the track
being scored. The generation check is kept for a scoring whose snapshot was
taken before a replacement and that ends after it, because that scoring sets
the valid bit again with the old generation. One scoring never spans two
replacements of its track. The replacement index steps through all 12
tracks, and bursts close at least 42 cycles apart, because ``n1`` follows
``n0`` and the next ``n0`` lies after the finish window of 40 samples
(section 4.2). Two replacements of one track therefore lie at least 504
cycles apart, and one scoring takes at most 300 cycles. A replaced track
reads as unscored until it is scored again, in AXI reads and in records,
however many replacements come before that scoring.

A record carries the result that stands when its track word is written. For
a matched track this is the result of the track's previous scoring, because
the new scoring ends long after the record is complete.

The table is written by software only while the scorer is disabled. An AXI
access to the table while the scorer is enabled gets SLVERR.

7.5 Determinism of scoring
--------------------------

The reference model scores a track at the moment it is written and all valid
tracks at the moment the scorer is enabled. This equals the RTL whenever no
burst closes within 300 cycles of a track write, or within 3,600 cycles of
enabling the scorer. The first holds at the shortest inter-frame gap, and the
testbench keeps to the second.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

``clk_axi`` is divided by 2 from ``clk_core`` outside the block and is
synchronous to it: every rising edge of ``clk_axi`` falls on a rising edge
of ``clk_core``. Paths between the domains are timed as synchronous paths,
with an 8.3333 ns window in each direction, and carry no synchronizers. The
clock pins may differ in arrival by up to 0.5 ns at the block boundary, and
the constraints add this to the uncertainty between the two clocks.

============  ==============  ==========  =======  =====  ===================
Clock         Function mode   Shift mode  Setup    Hold   Domain
============  ==============  ==========  =======  =====  ===================
``clk_core``  8.3333 ns       40 ns       0.25 ns  0.05   datapaths, registers
``clk_axi``   16.6666 ns      40 ns       0.50 ns  0.05   AXI front end, irq
============  ==============  ==========  =======  =====  ===================

8.2 Resets
----------

Each domain has its own active-low reset pin, ``rst_core_n`` and
``rst_axi_n``. Assertion and release both pass through a two-flop
synchronizer clocked by the domain, so every internal reset edge falls on a
clock edge and recovery and removal are timed. Both clocks must run while a
reset is held. In test mode (``test_mode`` = 1) the pin drives the domain
reset directly.

Let E1 be the first edge of the domain clock at which the pin is sampled
high. The synchronizer output rises after E2, and E3 is the first edge at
which the domain's registers take new values. E3 is the first accepting edge
of the domain's own ports. For assertion, let F1 be the first edge at which
the pin is sampled low. The domain's registers are cleared after F2.

Registers whose outputs cross into the other domain have no asynchronous
reset. They clear through their data input at each edge at which the
synchronized reset is low (from F3), so the effect of a reset on the other
domain is timed as an ordinary synchronous path.

The outcome of each reset alone is given in the interface specification.
Sample 0 is the sample present at the core domain's E3.

8.3 Modes
---------

In function mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are
1 and both clocks run at 25 MHz. Full scan uses 8 chains, chains 0 to 6 on
``clk_core`` flops and chain 7 on ``clk_axi`` flops. Clock gates take
``scan_en`` on their test enable.

9. Clock gating
===============

At least 85% of flops sit behind clock gates. Every register group that
shares a load enable is clocked through an instantiated ``bce_clock_gate``,
whose enable is that load enable. The port register, timestamp, detector,
delay line and lag-line write path load on every valid sample, so their
gates follow the sample valid bit and never the burst tag. The
previous-sample register loads only on the last sample before a gap in
``adc_valid``, the one case in which it is read. The frequency and cyclic pipelines are gated per stage by the tag, and
tracks, histogram bins, accumulators, configuration and AXI channel
registers by their write enables. The valid and tag bits of gated stages,
small state machines and counters that step every cycle run ungated, so a
gated stage never passes stale data as valid. Every gate is also open while
its domain is in reset, so gated registers see clock edges during reset and
take their reset values even where the reset never falls, as in a
simulation whose reset is low from the start.

The gates are written into the RTL rather than left to synthesis, because
synthesis of the whole block turned almost none of the register enables into
gates, while each unit synthesized alone turned nearly all of them.

Each unit also runs behind a unit gate of its own, ahead of its register
gates, which is open only while the unit has work: a valid sample or a
sample still in its delay for the input, detector and lag-line write path,
a burst in flight for the frequency and cyclic paths, a burst end for the
record writer and association, a table access or scoring pass for the
scorer, and a host request for the register file and AXI front end. The
long sample delays (the detector's delay line and the lag-line write delay)
are rings with a stepping pointer, so that one entry is written a cycle,
and the timestamp counter is clocked in segments that load only on a carry
or a timestamp load. Only the ring entry under the pointer sees the sample
bus on its data inputs, and the detector's accumulators and the frequency
path's operands are held between bursts, because a toggling data input
costs nearly as much as a clock edge.

10. RTL freeze
==============

The RTL of release 1.0 was frozen at commit 8a29bbe with ``NUM_LAGS`` = 3,
the lag count that comes nearest to the planned cell count (run r01). Its
last change held the sample operands still between bursts, because run r06
missed the idle power limit (run r07 records the fix). Later changes to the
RTL need a reason from a report, a review or a failing test. The RTL of
release 1.2 adds two such changes, the record interrupt coalescing of
release 1.1 (Eleuthera-BCE interface specification, section 6.2) and the
clear of a replaced track's result (section 7.4). The outline is
derived in the physical plan (section 1.1) so that the standard cells of the
first placement take 52% of the core area that the SRAMs and their 20 um
halos leave. The outline of release 1.2 is unchanged, and its figures are
listed in the following table. The utilization is the standard-cell area of
the placed design (880,387 um2) and of the final layout (998,121 um2) of
run r23 divided by the area left by the SRAMs and halos.

================================  ========================================
Quantity                          Value
================================  ========================================
Die                               1,839.36 x 1,341.90 um (2,468,237 um2)
Core                              1,820.16 x 1,319.22 um (2,401,191 um2)
Area left by SRAMs and halos      1,627,356 um2
Utilization of that area          54.1% placed, 61.3% routed
Aspect ratio of the die           1.37:1
================================  ========================================

11. Four-lag derivative
=======================

The four-lag derivative ``bce4`` is a second level with the function of
release 1.2, ``NUM_LAGS`` = 4 and the ``TRACK`` interrupt. It is built from
a copy of the RTL of release 1.2, with ``NUM_LAGS`` set to 4 in the copy of
``bce_pkg`` and the ``TRACK`` change applied, so the release sources stay as
they are. The reference model and the testbench cases of that copy are
written for four lags. The top module, clocks, modes and port names are
those of ``bce``. The ``ID`` value, the lag registers and the record fields
of ``bce4`` are given in the Eleuthera-BCE interface specification, section
8, and the ``TRACK`` interrupt in section 9.

The fourth lag adds a lag line and a ``bce_lag`` datapath to ``bce_cyclic``,
with the lag value of ``LAG[3]``. Its results take the upper half of record
word 13, which is written as 0 at three lags, so the writer writes the same
words as before. The SRAMs of both lag counts are listed in the following
table.

==============  ======================  ==================  ========
SRAM            Wrapper                 Release 1.x         ``bce4``
==============  ======================  ==================  ========
lag line        ``bce_sram_2p512x32``   3                   4
record store    ``bce_sram_1p512x64``   1                   1
template table  ``bce_sram_1p256x32``   1                   1
total                                   5                   6
==============  ======================  ==================  ========

The layout of ``bce4`` adds spare cells for a metal-only fix, in groups of
gates and scan flops spread over the core. The spare flops take
``clk_core`` through a spare clock gate whose functional enable is tied off
and whose test enable is ``scan_en``, and they lie on the ``clk_core``
chains. They therefore get no clock edge in function mode and shift with
their chain in shift mode. The inputs of the spare gates are held by tie
cells. The outline, the slots of the four lag lines and the spare groups are
given in the physical plan. The outline of section 10 belongs to the
releases, and the sign-off of ``bce4`` takes their limits without the
die-area goal.
