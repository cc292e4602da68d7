..  ===========================================================================
..  interface.rst  Eleuthera-BCE ports, registers and records
..  ===========================================================================

==========================================
Eleuthera-BCE interface specification
==========================================

1. Ports
========

The ports of ``bce_top`` are listed in the following table. Every input is
read by the logic. Budgets count from the mean clock arrival at the
registers.

=====================  ===  =====  ==========  ======  ==========================
Port                   Dir  Width  Clock       Edge    Function
=====================  ===  =====  ==========  ======  ==========================
``clk_core``           in   1                  west    120 MHz sample clock
``clk_axi``            in   1                  west    60 MHz, ``clk_core`` / 2
``rst_core_n``         in   1      async       west    core reset, active low
``rst_axi_n``          in   1      async       west    AXI reset, active low
``adc_i``              in   10     clk_core    west    I sample, two's complement
``adc_q``              in   10     clk_core    west    Q sample, two's complement
``adc_valid``          in   1      clk_core    west    sample present
``rec_data``           out  64     clk_core    north   record word
``rec_valid``          out  1      clk_core    north   word present
``rec_last``           out  1      clk_core    north   word 15 of a record
``rec_ready``          in   1      clk_core    north   host takes the word
``s_axi_awaddr``       in   12     clk_axi     north   write address
``s_axi_awvalid``      in   1      clk_axi     north
``s_axi_awready``      out  1      clk_axi     north
``s_axi_wdata``        in   32     clk_axi     north   write data
``s_axi_wstrb``        in   4      clk_axi     north   byte strobes
``s_axi_wvalid``       in   1      clk_axi     north
``s_axi_wready``       out  1      clk_axi     north
``s_axi_bresp``        out  2      clk_axi     north   OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out  1      clk_axi     north
``s_axi_bready``       in   1      clk_axi     north
``s_axi_araddr``       in   12     clk_axi     north   read address
``s_axi_arvalid``      in   1      clk_axi     north
``s_axi_arready``      out  1      clk_axi     north
``s_axi_rdata``        out  32     clk_axi     north   read data
``s_axi_rresp``        out  2      clk_axi     north   OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out  1      clk_axi     north
``s_axi_rready``       in   1      clk_axi     north
``irq``                out  1      clk_axi     north   level, active high
``test_mode``          in   1      static      south   test mode
``scan_en``            in   1      both        south   scan shift enable
``scan_in``            in   8      both        south   chain inputs
``scan_out``           out  8      both        south   chain outputs
=====================  ===  =====  ==========  ======  ==========================

The function-mode port budgets are 3.6 ns on the sample input, 4.2 ns on the
record stream in both directions, and 9.2 ns on the AXI port and ``irq``.
In shift mode every port has 10 ns in and out of the 40 ns period.

2. Sample input
===============

A sample is taken at each edge of ``clk_core`` at which ``adc_valid`` is 1.
The block takes one sample every cycle without pause and never applies
back-pressure. Cycles with ``adc_valid`` low are allowed and carry no sample.

3. Record stream
================

The record stream is a valid/ready stream on ``clk_core``. A word moves at
each edge at which ``rec_valid`` and ``rec_ready`` are both 1. ``rec_data``
and ``rec_last`` hold while ``rec_valid`` is 1 and ``rec_ready`` is 0. A
record is 16 words, word 0 first, and ``rec_last`` marks word 15. Records
leave in burst order. ``rec_valid`` and ``rec_last`` come from registers,
and ``rec_ready`` goes straight into a register.

3.1 Record layout
-----------------

A record holds 64 fields of 16 bits. Word ``w`` holds fields ``4w`` (bits 15
to 0) to ``4w + 3`` (bits 63 to 48). The fields are listed in the following
table. Reserved fields are 0.

========  ========  ============================================================
Word      Field     Content
========  ========  ============================================================
0         0         sequence number, bursts closed since core reset, from 0
0         1         flags: bit 0 long burst (measured part was cut)
0         2         bits 7 to 0: start time bits 39 to 32
0         3         start time bits 31 to 16
1         4         start time bits 15 to 0
1         5         bits 3 to 0: duration bits 19 to 16
1         6         duration bits 15 to 0
1         7         peak power field
2         8         mean power field
2         9         bits 4 to 0 center bin, bits 13 to 8 bandwidth
2         10        burst ``CYC_FREQ`` bits 31 to 16
2         11        burst ``CYC_FREQ`` bits 15 to 0
3         12        bits 3 to 0 track, 4 track generation after the write,
                    5 new track (replaced), 6 scored, 11 to 8 technology
3         13        bits 7 to 0 template score (0 when not scored)
3         14        duty cycle field
3         15        hop field
4 .. 11   16 .. 47  histogram field of bin ``f - 16``
12 ..     48 ..     lag ``k``: real part in field ``48 + 2k``, imaginary part
                    in field ``49 + 2k``, for ``k`` below ``NUM_LAGS``
========  ========  ============================================================

Field 12's technology bits are 0 when the result is not scored. The fields
and their rounding are defined in the Eleuthera-BCE specification, sections
4 to 7.

4. AXI4-Lite port
=================

4.1 Transfers
-------------

The front end takes write addresses and write data independently. A write is
carried out when both halves are held, and answered on the B channel. A read
is answered on the R channel. The front end holds at most one write and one
read. When a complete write and a read are held together, the write is
carried out first, so a read of the register being written returns the new
value. Responses are OKAY (0) or SLVERR (2), and no access is ever left
unanswered.

An access gets SLVERR, with no effect, in these cases:

* the address is not a multiple of 4, or lies outside the register map,
* a write to a read-only register,
* a table access while ``CTRL.SCORER_EN`` is 1,
* the core domain was in reset when the access was to be carried out.

Write strobes select bytes. A byte with its strobe low keeps its value. A
write with no strobe set has no effect and is answered OKAY, unless one of
the cases above applies.

4.2 Interrupt
-------------

``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. It comes from a
register on ``clk_axi`` and follows the status within 4 cycles of
``clk_core``.

In release 1.0 ``IRQ_STATUS.RECORD`` is set by every completed record. From
release 1.1 on it is set by the coalescing rule of section 6.2, which gives
the release 1.0 behaviour while ``IRQ_COALESCE.HOLDOFF`` is 0.

5. Resets
=========

Both clocks must run while either reset is held. ``rst_core_n`` must be held
low for at least three ``clk_core`` periods, so that at least two
``clk_core`` edges sample it. Let E1 be the first edge of
the domain's clock at which its reset pin is sampled high, and E2 and E3 the
next two edges of that clock. The outcome of each reset alone is given in the
following table.

================  ================================================================
Reset             Outcome
================  ================================================================
``rst_core_n``    Samples are ignored and ``rec_valid`` is 0. Registers, tracks,
                  results, store pointers and counters take their reset values.
                  Records not yet streamed are lost. The AXI front end accepts
                  no new address (all ``s_axi_*ready`` low), and an access held
                  or in progress is answered SLVERR. Where only one half of a
                  write was taken, the other half is still taken. The write is
                  answered SLVERR, with no effect, if that half is taken before
                  ``clk_core`` E1, and is carried out after the reset otherwise.
                  ``irq`` falls.
``rst_axi_n``     The AXI outputs are 0: no ready, no response, ``irq`` is 0.
                  An access in progress is abandoned. The core runs on, records
                  queue and stream, and the registers keep their values.
================  ================================================================

The first accepting edges are given in the following table. The edge before
each one does not accept. After a core reset the AXI front end takes the
core's synchronized reset through a register of its own, because the AXI
ready outputs have only 7.5 ns after a ``clk_axi`` edge and a path from a
``clk_core`` edge in mid-cycle would have less than none.

===============  =======================================================================
Reset            First accepting edge
===============  =======================================================================
``rst_core_n``   sample input: ``clk_core`` E3, whose sample is sample 0
``rst_core_n``   AXI address, data and read address: the second ``clk_axi`` edge after
                 ``clk_core`` E2, when ``rst_axi_n`` is high
``rst_axi_n``    AXI address, data and read address: ``clk_axi`` E3
===============  =======================================================================

6. Registers
============

The registers are listed in the following table. Offsets are bytes. Rows
marked 1.1 exist from release 1.1 on, and in release 1.0 their offsets are
unmapped (SLVERR). Bits marked ``bce4`` exist in ``bce4`` from revision A1
on (section 9) and read 0 in the releases and in revision A0. The access
types are RW, RO (read only, a write gets SLVERR), W1C (a 1 clears
the bit) and RC (any strobed write clears the register). Settings of kind
"burst" are latched at a burst's first sample, and settings of kind
"detector" act on the next sample after the write lands. Bits that a row
does not list read 0, and the values written to them have no effect.

=============  ============  ======  ==========  ========  ==========================================
Offset         Name          Access  Reset       Kind      Content
=============  ============  ======  ==========  ========  ==========================================
0x000          ID            RO      see text              bits 31..16 0x0BCE, 15..8 version
                                                           (see text), 7..0 ``NUM_LAGS``
0x004          CTRL          RW      0                     bit 0 ``DET_EN``, bit 1 ``SCORER_EN``
0x008          STATUS        RO      0                     bit 0 burst open, bit 1 in finish window,
                                                           bit 2 scorer busy (enabled, with a track
                                                           pending or being scored), bits 13..8
                                                           records held in the store (0 to 32)
0x00C          IRQ_STATUS    W1C     0                     bit 0 RECORD, 1 DROP, 2 BLOCKED, 3 LONG,
                                                           ``bce4``: bit 4 TRACK
0x010          IRQ_ENABLE    RW      0                     bits 3..0, as ``IRQ_STATUS``, ``bce4``:
                                                           bit 4
0x014          ALPHA         RW      4           detector  bits 3..0
0x018          THR_ON        RW      0x01000     detector  bits 19..0
0x01C          THR_OFF       RW      0x00800     burst     bits 19..0
0x020          HANG          RW      16          burst     bits 15..0
0x024          BURST_MAX     RW      0xFFFFF     burst     bits 19..0
0x028          CYC_FREQ      RW      0           burst     bits 31..0
0x02C          BW_THRESH     RW      0x0800      burst     bits 15..0
0x030          MATCH_THR     RW      256         burst     bits 11..0
0x034          TS_LO         RW      0                     read: timestamp bits 31..0, and bits
                                                           39..32 are copied to the ``TS_HI`` read
                                                           value; write: low half of a load value
0x038          TS_HI         RW      0                     read: the copy of bits 39..32; write
                                                           with strobe 0: load the timestamp with
                                                           bits 7..0 and the ``TS_LO`` load value
0x03C          BURST_CNT     RO      0                     bits 15..0 bursts closed, wrapping
0x040          DROP_CNT      RC      0                     bits 15..0 records dropped, saturating
0x044          BLOCK_CNT     RC      0                     bits 15..0 blocked samples, saturating
0x048          IRQ_COALESCE  RW      0x00000001            1.1: bits 5..0 ``LEVEL`` (1 to 63, a write
                                                           that leaves ``LEVEL`` at 0 stores 1),
                                                           bits 31..16 ``HOLDOFF`` in units of 256
                                                           ``clk_core`` cycles
0x080 + 4k     LAG[k]        RW      k + 1       burst     bits 8..0, for k below ``NUM_LAGS``;
                                                           a write that leaves bits 8..0 at 0
                                                           stores 1
0x100 + 16t    TRK_INFO      RO      0                     track t below 12: bit 0 valid, 1 gen,
                                                           3..2 age, 4 hop valid, 12..8 freq,
                                                           21..16 bw, 31..24 count
0x104 + 16t    TRK_START     RO      0                     start bits 31..0
0x108 + 16t    TRK_DUTY      RO      0                     bits 7..0 start bits 39..32,
                                                           31..16 duty
0x10C + 16t    TRK_HOP       RO      0                     hop bits 31..0
0x1C0 + 4t     RESULT        RO      0                     track t below 12: bit 0 scored,
                                                           7..4 technology, 15..8 score
                                                           (both 0 when not scored)
0x400 + 4a     TABLE         RW      undefined             template table word a (0 to 255)
=============  ============  ======  ==========  ========  ==========================================

The version in ``ID`` is 1 in release 1.0, 2 in releases 1.1 and 1.2 and in
``bce4`` revision A0, and 3 in ``bce4`` revisions A1 and B0. Release 1.2
and ``bce4`` B0 clear the result of a track when the track is replaced
(Eleuthera-BCE specification, section 7.4). Releases 1.0 and 1.1 and
``bce4`` A0 and A1 read a track that is replaced twice before it is scored
again as scored, with an earlier transmitter's result, and ``ID`` does not
tell release 1.1 from 1.2, nor A1 from B0.

A timestamp read reads ``TS_LO`` first and then ``TS_HI``, which returns the
upper bits captured with the low half.

The timestamp read value is the timestamp that the next sample will carry.
``STATUS`` and the timestamp change while the block runs, and a read returns
their value at an edge between the read address handshake and the response.

6.1 Template rule word
----------------------

Each table word is one rule, as given in the following table.

=======  ========  ==========================================================
Bits     Name      Meaning
=======  ========  ==========================================================
31..28   weight    added to the template's score on a hit; 0 disables the rule
27..25   select    track feature (Eleuthera-BCE specification, section 7.4)
24       reserved
23..12   lo        lowest feature value that hits
11..0    hi        highest feature value that hits
=======  ========  ==========================================================

6.2 Record interrupt coalescing (from release 1.1)
--------------------------------------------------

A record completes in the ``clk_core`` cycle in which the record writer
stores it, which is the cycle whose edge sets ``IRQ_STATUS.RECORD`` in
release 1.0. A record that is dropped sets ``DROP`` and is not counted.
The block keeps a count P of completed records not yet announced (0 to
63) and a 24-bit timer T. Both are 0 after a core reset.

In every ``clk_core`` cycle let C be 1 if a record completes in that cycle
and 0 otherwise, and N = P + C. The cycle flushes when N is not 0 and at
least one of these holds:

* N is at least ``LEVEL``,
* ``HOLDOFF`` is 0,
* T is at least ``HOLDOFF`` x 256.

At the edge that ends a flushing cycle ``IRQ_STATUS.RECORD`` is set and P
and T become 0. At the edge that ends any other cycle P becomes N, and T
steps by 1 if P was not 0 and ``HOLDOFF`` is not 0. ``LEVEL`` and
``HOLDOFF`` in the rule are the register values during the cycle.

The rule has these consequences, which the tests check:

* With ``HOLDOFF`` = 0 every completion flushes, so ``RECORD`` is set at
  exactly the edge at which release 1.0 sets it, whatever ``LEVEL`` is.
* T runs only while P is not 0, from the cycle after the first counted
  completion. P is therefore never non-zero for more than H x 256 + 1
  consecutive cycles, where H is the largest ``HOLDOFF`` value during those
  cycles, and no completed record is left unannounced.
* P never exceeds ``LEVEL``, and T never exceeds ``HOLDOFF`` x 256, except
  in the one cycle after a write has lowered that field.

A write of ``IRQ_COALESCE`` lands at the edge that ends the cycle in which
the core carries it out, and the rule uses the new values from the next
cycle. A write that leaves P at or above the new ``LEVEL``, sets
``HOLDOFF`` to 0 while P is not 0, or leaves T at or above the new
``HOLDOFF`` x 256, therefore flushes in the cycle after it lands. A write
that raises either field continues the count and the timer. Write strobes
select bytes: byte 0 holds ``LEVEL``, whose bits 7..6 are ignored, bytes 2
and 3 hold ``HOLDOFF``, and byte 1 has no effect.

7. Ordering where requests meet
===============================

Where two requests meet on one address or resource, the outcome is given in
the following table.

====================================  =====================================================
Requests                              Outcome
====================================  =====================================================
AXI write and read, one register      write first; the read returns the new value
AXI table access and scorer           SLVERR while the scorer is enabled; the scorer never
                                      waits for software
Record writer and stream reader       the writer takes the SRAM port; the reader stalls
                                      for that cycle, and the stream keeps its order
Association write and scorer          the snapshot sees the track before the write; the
snapshot, one track, one cycle        track is pending again and is scored again
Setting write during a burst          burst settings act from the next burst; detector
                                      settings act on the next sample
``IRQ_STATUS`` clear and a new event  the event wins and the bit stays set
in one cycle
Counter clear and a step, one cycle   the counter reads 1 after the edge
Timestamp load and a sample, one      the sample carries the loaded value
cycle
Track age step and track write        the write wins (age 0)
Flush and ``IRQ_STATUS`` clear of     1.1: the flush wins and ``RECORD`` stays set; a
``RECORD``, one cycle                 completion that does not flush does not set it, and
                                      the clear takes effect
Completion and ``IRQ_COALESCE``       1.1: the completion is counted and judged with the
write, one cycle                      old values; the new values act from the next cycle
Drop and coalescing                   1.1: ``DROP`` is set, and P and T are unchanged
``LEVEL`` raised while P is not 0     1.1: no flush; P and T continue
``LEVEL`` lowered to P or below       1.1: flush in the cycle after the write lands
``HOLDOFF`` raised while P is not 0   1.1: T continues against the new bound
``HOLDOFF`` lowered to T / 256 or     1.1: flush in the cycle after the write lands
below, or set to 0, while P is not 0
Timer at its end                      1.1: the cycle in which T reaches ``HOLDOFF`` x 256
                                      flushes, with or without a completion
Core reset while P is not 0           1.1: P, T and ``IRQ_STATUS`` become 0 and the
                                      gathered records are not announced; ``LEVEL``
                                      reads 1 and ``HOLDOFF`` 0 at the first access
AXI reset while P is not 0            1.1: P and T run on and the fields keep their
                                      values; the first access after the reset reads
                                      them, and ``irq`` follows ``IRQ_STATUS`` again
====================================  =====================================================

A write lands at an edge after both of its handshakes and before its
response, and a burst's record is complete and its track written by cycle 40
after its close (Eleuthera-BCE specification, section 6.1). Within these
bounds the edge is free unless a section gives it, and a blocked sample steps
``BLOCK_CNT`` and sets ``IRQ_STATUS.BLOCKED`` at the fifth ``clk_core`` edge
after its capture.

8. Four-lag derivative bce4
===========================

The four-lag derivative ``bce4`` is release 1.2 with ``NUM_LAGS`` = 4 and
the ``TRACK`` bit of section 9. It keeps the ports, register map and record
layout of release 1.2, so the rows and rules marked 1.1 in this document
hold for it too. It differs from release 1.2 only in the points listed in
the following table.

======================  ===========================  ===========================
Item                    Release 1.2                  ``bce4``
======================  ===========================  ===========================
``ID``                  0x0BCE0203                   0x0BCE0304
``LAG[k]`` mapped       k = 0 to 2, 0x080 to 0x088   k = 0 to 3, 0x080 to 0x08C
``LAG`` words unmapped  0x08C to 0x0FC               0x090 to 0x0FC
Record fields 54, 55    0                            lag 3
``IRQ_STATUS`` and      reads 0                      ``TRACK`` and its enable
``IRQ_ENABLE`` bit 4                                 (section 9)
======================  ===========================  ===========================

The lag range holds 32 words, 0x080 to 0x0FC, and word k is mapped only for
k below ``NUM_LAGS``. A read or write of an unmapped word is answered SLVERR
and has no effect (section 4.1). ``LAG[3]`` of ``bce4`` behaves as the other
lag registers, with a reset value of 4.

Lag k is carried in word 12 + k / 2. The fields of words 12 to 15 are listed
in the following table for both lag counts. Four lags fill the same two words
as three, so a record is still 16 words and words 14 and 15 stay 0.

====  ========  ===========================  ===========================
Word  Field     ``NUM_LAGS`` = 3             ``NUM_LAGS`` = 4 (``bce4``)
====  ========  ===========================  ===========================
12    48, 49    lag 0, real and imaginary    lag 0, real and imaginary
12    50, 51    lag 1, real and imaginary    lag 1, real and imaginary
13    52, 53    lag 2, real and imaginary    lag 2, real and imaginary
13    54, 55    reserved, 0                  lag 3, real and imaginary
14    56 .. 59  reserved, 0                  reserved, 0
15    60 .. 63  reserved, 0                  reserved, 0
====  ========  ===========================  ===========================

9. TRACK interrupt of bce4
==========================

``bce4`` raises an interrupt for every burst that takes a new track, with
``IRQ_STATUS.TRACK`` (bit 4, W1C) and its enable, bit 4 of ``IRQ_ENABLE``.
Revision A1 brought it first, as a metal-only fix on the spare cells of
revision A0, and revision B0 carries it in its RTL.

``TRACK`` is set by every burst that the association writes into a track
that no match score selected, which is every record with bit 5 of field 12
set (section 3.1). It is set whether the record is kept or dropped, and
whatever ``IRQ_COALESCE`` holds, so the coalescing rule of section 6.2 delays
``RECORD`` but never ``TRACK``. A burst that updates a matched track does not
set it.

The association registers its result, ``assoc_done`` with
``assoc_replaced``, at the edge that ends the cycle in which it selects the
track. The result is 1 during the following cycle, and ``TRACK`` is set at
the edge that ends that cycle. This is two edges before the edge at which a
flush of the same record sets ``RECORD``, so with ``HOLDOFF`` 0 and the
stream idle ``irq`` rises for ``TRACK`` two ``clk_core`` cycles before it
would rise for ``RECORD``, at the same distance from the setting edge. With
``HOLDOFF`` set, the ``TRACK`` interrupt comes before the record's word 0 is
on the stream and before the record is announced.

A write of 1 to bit 4 of ``IRQ_STATUS`` with byte strobe 0 set clears
``TRACK`` at the edge that ends the cycle in which the core carries out the
write. A new event in that cycle wins, and the bit stays set. A clear that
lands in any later cycle takes effect. Writes of 0 to bit 4, and writes
without strobe 0, leave it unchanged. Bit 4 of ``IRQ_ENABLE`` is read and
written as bits 3..0. ``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0
and follows ``TRACK`` with the delay of section 4.2.

A core reset clears ``TRACK`` and bit 4 of ``IRQ_ENABLE``, and the records
and events of the bursts in progress are lost as in section 5. An AXI reset
keeps both bits, and ``irq`` follows them again after the reset.

In the releases and in ``bce4`` revision A0 bit 4 of ``IRQ_STATUS`` and of
``IRQ_ENABLE`` reads 0 and a write to it has no effect.
