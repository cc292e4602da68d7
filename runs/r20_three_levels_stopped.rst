..  ===========================================================================
..  r20_three_levels_stopped.rst  make signoff stopped by a fourth run
..  ===========================================================================

=================================================
r20  make signoff stopped by a fourth run
=================================================

Run r20 was ``make signoff BCE4_SIGNOFF_FLAGS=--record`` from a clean
checkout of commit dfaa703 with an empty build folder. Once the builds and
the release layout check had passed, ``signoff run signoff/bce4.toml
--release`` was started by hand on the same build, with ``-j 3`` and a
folder of its own, beside the three sign-offs of ``make signoff``.

1. Results
==========

The builds took 5 minutes, and release 1.0's layout matched its checksums.
After an hour the machine ran out of memory, and the kernel killed the
sign-off run of release 1.1 (exit 137), so ``make signoff`` stopped. The
sign-off runs of ``bce`` and ``bce4`` were then stopped by hand, and no own
check ran. Four sign-off runs at once need more than the machine's 48 GB.
``make signoff`` starts three, and run r21 repeated it with nothing beside
it.

The release run on ``bce4`` ran to its end in 66 minutes::

    SIGNOFF FAIL bce4 (not signed off): 29 passed; failed: record;
        not applicable: lock, frozen, levels, faults

Only the record check failed. Its figures had moved beyond the tolerances
from the recorded ones of run r15 (the spare flops and the wire settings
changed the layout)::

    fail setup_slack_ns: 0.64409, recorded as 0.35741 (within 0.167)
    fail wire_length_um: 3.5356e+06, recorded as 3.4518e+06 (within 6.9e+04)

Every other check passed, ``constrained`` included, with no open item.
Run r21 records the new figures.
