..  ===========================================================================
..  index.rst  Table of layout runs
..  ===========================================================================

==================
Eleuthera-BCE runs
==================

Each run that decided something is listed in the following table, with a
record of its own. Timing before the clock tree uses ideal clocks. Hold,
overflow and DRC columns stay empty until a run reaches the stage that
measures them.

=====  =======  ===============  ==========  =========  ============  ========  =====  ===========  ==========================
Run    Commit   Stage reached    WNS (ns)    TNS (ns)   Hold (ns)     Overflow  DRC    Area (um2)   Decision
=====  =======  ===============  ==========  =========  ============  ========  =====  ===========  ==========================
r01    7dd72f3  synthesis                                                              1,340,809    ``NUM_LAGS`` = 3
r02    7dd72f3  synthesis                                                              1,340,809    explicit clock gates
r03    7dd72f3  placement        +0.528      0          -0.528                         2,755,000    outline too large (42.7%)
r03    a95be2c  placement        +0.634      0          -0.533                         2,401,192    outline kept (52.1%)
r04    03cb4e5  clock tree       +0.158      0          +0.100                         2,401,192    tree skew bound 0.2 ns
r05    03cb4e5  routing          +0.423      0          +0.081        0         7,468  2,401,192    port buffers, grid markers open
r06    f3bf7dc  sign-off         +0.640      0          +0.084        0         0      2,401,192    repair on routed block, PASS
r07    8a29bbe  sign-off         +0.442      0          +0.086        0         0      2,401,192    idle power met, RTL frozen
r08    8a29bbe  sign-off         +0.547      0          +0.094        0         0      2,401,192    clock trims, skew target met
r09    787cdf5  sign-off         +0.613      0          +0.084        0         0      2,401,192    Metal4-Metal5 clock trunks
r10    c70382c  sign-off         +0.613      0          +0.084        0         0      2,401,192    release 1.0, PASS
r11    1f505f4  sign-off (ECO)   -0.227      -0.258     +0.091        0         0      2,401,192    timer split in the RTL
r11    e106fad  sign-off (ECO)   +0.390      0          +0.045        0         0      2,401,192    coalescing runs as extra bench
r12    7fc8c1d  sign-off (ECO)   +0.390      0          +0.045        0         0      2,401,192    release 1.1, PASS
r13    e4cf69b  sign-off (ECO)   +0.390      0          +0.045        0         0      2,401,192    SPEF per corner, all pass
r14    (tree)   sign-off (bce4)  +0.534      0          +0.099        0         0      2,765,842    bce4 outline, spares, tool rows
r15    a72e282  sign-off, three  +0.357      0          +0.098        0         0      2,765,842    bce4 OPEN, releases PASS
r16    b637bb0  sign-off, three  +0.357      0          +0.098        0         0      2,765,842    views check mended
r17    b496c10  sign-off, three  +0.357      0          +0.098        0         0      2,765,842    all steps pass, bce4 OPEN
r18    3687c7d  routing (bce4)   +0.171      0          +0.097        0         0      2,765,842    bce4 unit gates gathered
r19    8f4a9ab  routing (bce4)                                                         2,765,842    spare flops on unit clocks
r20    dfaa703  sign-off (bce4)  +0.644      0          +0.074        0         0      2,765,842    out of memory, record moved
r21    dfaa703  sign-off, three  +0.644      0          +0.074        0         0      2,765,842    all PASS, bce4 released
r22    51c17f3  sign-off (A1)    +0.644      0          +0.074        0         0      2,765,842    bce4_a1 PASS, working build
r23    36a13c3  sign-off, two    +0.444      0          +0.084        0         0      2,401,191    release 1.2 PASS, recorded
r23    36a13c3  sign-off (bce4)  +0.498      0          +0.097        0         0      2,765,842    bce4 B0 PASS, recorded
r24    d2b1106  sign-off, two    +0.444      0          +0.084        0         0      2,401,191    make signoff, both PASS
=====  =======  ===============  ==========  =========  ============  ========  =====  ===========  ==========================

Area is the synthesized cell area with the SRAMs for synthesis runs, and the
core area for layout runs. Slack from run r04 on is with propagated clocks,
hold at the fast corner. Runs r06 to r10 give sign-off's figures, run r06
with the RTL of commit c077142, run r07 with the frozen RTL and the layout
scripts of f3bf7dc, run r08 with the frozen RTL and the layout scripts of
fe6b74d, and run r09 with the clock trunks of commit 5fd5a57 (its sign-off
failed only the record check, on 2.5% more power). Run r10 is ``make
signoff`` from a clean checkout of commit c70382c, the release 1.0 build.
Runs r11 and r12 are release 1.1, the ECO on run r10's final layout, timed
by ``signoff/bce_eco11.toml``. The first row of run r11 is its first
whole-timing sign-off, whose new cells lacked parasitics (section 2 of its
record), and the second its last sign-off before the testbench patch. Run
r12 is ``make signoff`` from a clean checkout of commit 7fc8c1d, which
rebuilt and signed off both releases; its last step, the hand-off SDC check
of release 1.1, failed. Run r13 is ``make signoff`` from a clean checkout of
commit e4cf69b, with release 1.1's views written from a SPEF for each corner,
and every step passed. Run r14 is the first layout and sign-off of the
four-lag derivative ``bce4``, in the working tree ahead of the commit that
added the level; its core area is ``bce4``'s and its slacks its sign-off's
on the first layout. Run r15 is the first ``make signoff`` over all three
levels, from a clean checkout of commit a72e282, with ``bce4``'s figures; its
own checks stopped on a missing prerequisite of ``bce4-own-checks``. Run
r16, from commit b637bb0, stopped in ``bce4``'s views check on a fault of
that check, and run r17, from commit b496c10, ran every step to its end.
Run r18 is ``bce4``'s clock tree at commit 3687c7d, built to the final
layout with the flow's own slacks and not signed off. Run r19 built
``bce4`` twice to choose the clock of its spare flops, with own checks and
some sign-off checks only. Run r20, from commit dfaa703, stopped when
a fourth sign-off run beside ``make signoff`` ran the machine out of memory;
its release run of ``bce4`` failed only the record check. Run r21 repeated
``make signoff`` from the same commit alone, recorded ``bce4``'s figures and
released ``bce4`` with ``--release``. Run r22 made the metal fix
``bce4_a1`` on ``bce4``'s layout, with the trial of the method, in a working
build of commit 51c17f3, and signed it off and recorded its figures. Run
r23 laid out release 1.2 and ``bce4`` revision B0, which carry the
scorer's replacement clear, on a working build of the tree of commit
36a13c3, and signed off and recorded both; its first row is the release,
its second ``bce4``. Run r24 is ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit d2b1106, which rebuilt both levels on run
r23's checksums and passed; its row gives the release's slacks.
``signoff.csv`` holds the figures that sign-off's
record check compares with. Those of ``bce`` and ``bce4`` were written by
run r23, those of ``bce_eco11`` by run r12 (run r13 wrote them again
unchanged) and those of ``bce4_a1`` by run r22.

After run r13 the proof of release 1.1's holdoff timer (``make
eco11-prove-timer``) was added. After run r17, ``make bce4-survivors`` was added, which shows the
testbench's white-box checks catching the five mutants that survive
``bce4``'s sign-off bench. The detailed route, the writes and the reports
that the route and repair stages share were then moved into
``flow/routed.tcl``. Release 1.0 rebuilt from the cached placement matched
run r13's checksums, and release 1.0's and ``bce4``'s routed and repaired
DEF, netlists and extractions, and release 1.1's repaired DEF, equalled run
r17's byte for byte.
