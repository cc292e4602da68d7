..  ===========================================================================
..  r01_lag_count.rst  Cell count of the first synthesis and NUM_LAGS
..  ===========================================================================

=====================================
r01  Cell count and the lag count
=====================================

The first synthesis of the full RTL was run at four and at three lags, to
choose ``NUM_LAGS`` as the value nearest 33,000 placed cells. Both runs used
the RTL of commit 7dd72f3, the synthesis script of commit ffccc69 and
``make synth``, with only ``NUM_LAGS`` changed in ``bce_pkg``.

The results are given in the following table. The cell counts include the
SRAMs. Buffers, inverters and ties are counted apart because placement
rebuilds most of them.

=========  ========  =========  ========================  ===========
NUM_LAGS   Cells     Registers  Buffers, inverters, ties  Other cells
=========  ========  =========  ========================  ===========
4          42,811    7,938      5,761                     37,050
3          39,390    7,702      5,259                     34,131
=========  ========  =========  ========================  ===========

Each lag costs about 2,900 cells, more than the plan's 2,000, because its
complex multiply and 36-bit accumulators are fixed by the bit-exact
specification. The association unit also came out at about 8,300 cells
against the plan's 5,000 (its candidates for all twelve tracks are
registered, as the one-cycle select needs). Three lags is the lowest value
allowed and the nearest to 33,000, so ``NUM_LAGS`` is 3 and the design has
five SRAMs. No function was cut or padded to reach a size.

Placement of the three-lag design (run r03) holds 45,835 instances with the
SRAMs, of which 5,476 are buffers. The count is therefore about 40% above the
requirement's estimate of 33,000 placed cells, and the limit of the
specification (66,000 cells) still holds.
