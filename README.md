# Eleuthera-BCE

Eleuthera-BCE is the burst classification engine of a 2.4 GHz spectrum
sniffer. It takes one 10-bit complex sample per cycle at 120 MS/s, finds
bursts by their power, measures their timing, frequency histogram and cyclic
autocorrelation, associates each burst with one of 12 transmitter tracks,
scores the tracks against 16 technology templates, and streams one 16-word
record per burst to software, which controls it over AXI4-Lite. The block
`bce_top` is built flat on IHP SG13G2 at 120 MHz. Release 1.0 (level `bce`)
has three lags and five SRAMs. Release 1.1 (`bce_eco11`) adds record
interrupt coalescing as a scripted ECO on release 1.0's final layout. The
derivative `bce4` has release 1.1's function with a fourth lag and six
SRAMs, laid out by the release stages with settings of its own. Revision
A1 of `bce4` (`bce4_a1`) adds a new-transmitter interrupt as a metal-only
fix on `bce4`'s released layout, with its spare cells.

![Routed layout](doc/bce_eco11_routed.png)

The picture shows the routed block of release 1.1 (1,839 x 1,342 um die):
three lag-line SRAMs at the east, the record store and template table on
the north edge, and the clock and sample pins at the southwest corner.

## Status

The state of each level is given in the following table, with the verdicts
of `make signoff` over the three released levels from a clean checkout of
commit dfaa703 (run r21), and that of `bce4_a1` from run r22, a sign-off of
a working build of commit 51c17f3. Release 1.1 is the current release of `bce`, and `bce4`
is released with its views in `views/bce4/`.

| Level | Release | Sign-off verdict | Run | Commit | Open |
|---|---|---|---|---|---|
| `bce` | 1.0, built in run r10 (c70382c) | `SIGNOFF PASS` | r21 | dfaa703 | clock insertion target, clock trunk |
| `bce_eco11` | 1.1, built in run r13 (e4cf69b) | `SIGNOFF PASS` | r21 | dfaa703 | clock insertion target, clock trunk |
| `bce4` | `bce4`, built in run r21 (dfaa703) | `SIGNOFF PASS`, also with `--release` | r21 | dfaa703 | clock insertion target, flow against sign-off at hold |
| `bce4_a1` | not released | `SIGNOFF PASS`, also with `--release` | r22 (working build) | 51c17f3 | `make signoff` over four levels not run; clock insertion target |

Both releases are signed off from main, since the lock check of the
four-lag limits wants every locked file present. The run table and the run
records in `runs/` hold the history of the runs.

## Targets of bce4

The targets of `bce4` and its results are listed in the following table.

| Target | Limit | `bce4`, run r21 | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 on the RTL and on the synthesized and final netlists | sign-off bench, `make bce4-gate-runs` |
| Release 1.0's 12 runs and release 1.1's 8 coalescing runs | all pass | 20 of 20 on the RTL and on each netlist | `make bce4-sim`, `make bce4-gate-runs` |
| Coverage, lines and branches | 90% | 100%, 99.8% | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90%, 90% | sign-off mutants |
| Setup, function mode, slow / typ / fast | 0 ns | +0.644 / +2.294 / +3.033 ns | sign-off slack |
| Hold, function mode, slow / typ / fast | 0 ns | +0.303 / +0.158 / +0.074 ns | sign-off slack |
| Setup and hold, shift mode | 0 ns | +7.591 ns, +0.074 ns | sign-off slack |
| Unconstrained endpoints | none | none, 49,664 timed in each mode | sign-off constrained |
| Clock insertion per domain, slow corner | 2.0 ns target, 2.7 ns limit | 2.450 ns, 2.319 ns (target missed) | `make bce4-own-checks` |
| Clock skew per domain, slow corner | 0.4 ns target, 0.6 ns limit | 0.257 ns, 0.073 ns | `make bce4-own-checks` |
| Clock difference at crossing registers | 0.3 ns target | 0.121 ns | `make bce4-own-checks` |
| Clock skew at port registers | 0.5 ns | 0.080 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.069% | sign-off ir |
| Workload power | | 67.38 mW | sign-off power |
| Idle and 30% occupancy power, of full load | 18%, 50% | 14.2%, 43.2% (44.6% with coalescing on) | `make bce4-own-checks`, `make bce4-power` |
| Flops behind clock gates | 85% | 100.0%, spare flops included | `make bce4-own-checks` |
| Scan chains, shift through each | 8 | 8 pass, spare flops on chains 0 to 6 | `make bce4-own-checks` |
| Control outputs after reset from X | none unknown | none | `make bce4-own-checks` |
| Utilization at placement | 52% | 52.0% | `make bce4-check-floorplan` |
| Outline | die at most 2,836,740 um2 (locked) | 2,836,735 um2, 1.19:1 | sign-off goals |
| Spare cells | about 1% | 600 in 40 groups (80 flops on unit clocks, 440 gates, 80 ties) | `make bce4-spares` |
| Hand-off views against the routed block | 20 ps per port arc | largest 8.0 ps (slow corner, hold) | `make bce4-check-views` |
| Flow against sign-off, worst slack | 0.1 ns setup, 0.02 ns hold (own) | worst slacks 0.003 and 0.002 ns apart; endpoints within 1 ns -0.079 to +0.096 ns at setup, -0.079 to +0.010 ns at hold, 116 output ports beyond the hold target (physical plan, section 3.5) | `make bce4-slack-table`, `make bce4-wire-table` |
| Router violations, DRC, LVS, antennas | none | 0, 0, clean, clean | sign-off |
| Released views equal to the rebuilt ones | equal | `views/bce4` equal, spare list included | sign-off rebuilt |

## Targets of bce4_a1

`bce4_a1` keeps every target of `bce4`, and its sign-off and own-check
figures equal those of `bce4` above in run r22. The targets of the change
itself are listed in the following table.

| Target | Limit | `bce4_a1`, run r22 | Source |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off frozen and goals |
| Base layers, ports, pins, pin order, outline, Metal5 to TopMetal2 | unchanged against `bce4` | unchanged (11 of 11) | sign-off frozen |
| Nets rerouted | those the change list names, at most 80 | 32 of 32 | sign-off goals |
| `bce4`'s 20 runs and the 6 TRACK runs | all pass | 26 of 26 on the RTL and on the final netlist | sign-off bench, `make bce4-a1-sim`, `make bce4-a1-gate-runs` |
| Faults of the RTL patch and of the change list caught | all | 13 of 13, 4 of 4 | sign-off faults, `make test-bce4-a1-changes-faults` |
| Final netlist equal to the A1 RTL | equivalent | equivalent | sign-off equiv and rtl |
| Moved flops' clock against their neighbours, fast corner | | 0.008 ns, hold +0.076 ns in both modes | `make bce4-a1-timing` |
| Masks changed | Metal1 to Metal4, Via1 to Via3 | those seven | `make bce4-a1-masks` |
| Hand-off views against the routed block | 20 ps per port arc | largest 8.0 ps | `make bce4-a1-check-views` |

## Targets of releases 1.1 and 1.0

The targets and results of the releases are listed in the following table,
release 1.1 from run r13 (commit e4cf69b), release 1.0 from run r10 (commit
c70382c), and the clock tree rows from run r14 on those layouts. Sign-off
figures are from the full sign-off (both modes, slow and fast corners,
extracted parasitics, 5% OCV), the others from the project's own checks.

| Target | Limit | Release 1.1 (r13) | Release 1.0 (r10) | Source |
|---|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 | 1.000 | sign-off bench |
| Record written after burst end | 40 cycles | 30 cycles | 30 cycles | testbench, all runs |
| Bit-exact against the model | all records and reads | 12 runs on RTL and both netlists, 8 coalescing runs on RTL and both netlists | 12 runs | sign-off bench and gatesim, `make eco11-own-checks` |
| Coverage, lines and branches | 90% | 100%, 99.8% | 100%, 99.8% | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90%, 90% | 90%, 85% | sign-off mutants |
| Faults of the new logic caught | all | 12 of 12 | | sign-off faults |
| Setup, function mode, slow / typ / fast | 0 ns | +0.390 / +2.037 / +2.693 ns | +0.613 / +2.040 / +2.695 ns | sign-off slack |
| Hold, function mode, slow / typ / fast | 0 ns | +0.284 / +0.174 / +0.045 ns | +0.285 / +0.174 / +0.084 ns | sign-off slack |
| Setup and hold, shift mode | 0 ns | +7.424 ns, +0.045 ns | +7.420 ns, +0.084 ns | sign-off slack |
| Clock insertion per domain, slow corner, per-corner parasitics (run r14) | 2.0 ns target, 2.7 ns limit | 2.263 ns `clk_core`, 2.130 ns `clk_axi` (target missed) | 2.254 ns, 2.127 ns (target missed) | `make check-clock-tree` |
| Clock skew per domain, slow corner (run r14) | 0.4 ns target, 0.6 ns limit | 0.319 ns, 0.072 ns | 0.310 ns, 0.072 ns | `make check-clock-tree` |
| Clock difference at crossing registers, slow corner (run r14) | 0.3 ns target | 0.131 ns | 0.107 ns | `make check-clock-tree` |
| Clock skew at port registers | 0.5 ns | 0.166 ns | 0.163 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.054% | 0.054% | sign-off ir |
| Workload power | | 54.28 mW | 54.27 mW | sign-off power |
| Idle power, of full load | 18% | 15.2% (4.59 of 30.21 mW) | 15.1% (4.57 of 30.20 mW) | `make check-power` |
| 30% occupancy power, of full load | 50% | 44.1% (13.32 of 30.21 mW) | 44.1% (13.32 of 30.20 mW) | `make check-power` |
| Flops behind clock gates | 85% | 99.9% (4 of 7,805 free) | 99.9% | `make check-gated-share` |
| Scan chains | 8, shift through each | 8 pass (1,092 to 1,093 x 7, 155) | 8 pass (1,085 to 1,087 x 7, 155) | `make check-scan-shift` |
| Control outputs after reset from X | none unknown | none | none | `make check-reset` |
| Utilization over the area left by SRAMs and halos | 52% at placement | 61.3% final | 52.1% placed, 60.9% final | sign-off placement |
| Outline | die at most 2,468,240 um2 | 2,468,237 um2 | 2,468,237 um2 | sign-off goals |
| Cells | about 33,000 | 52,022 placed | 39,256 synthesized, 51,501 placed | sign-off size, placement |
| Router violations, DRC, LVS, antennas | none | 0, 0, clean, clean | 0, 0, clean, clean | sign-off |
| Final netlist equal to the RTL | equivalent | equivalent to the patched RTL | equivalent | sign-off equiv and rtl |
| Released views equal to the rebuilt ones | equal | `views/1.1` equal | `views/` equal | sign-off rebuilt |
| Hand-off views against the routed block | 20 ps per port arc | largest 6.2 ps (slow corner, setup) | 2.5 ps | `make check-views` |
| Hand-off SDC against sign-off, worst slacks | 0.15 ns | 0.044 ns (function mode, slow setup) | 0.113 ns | `make check-handoff-sdc` |

The ECO's change targets, goals of `signoff/bce_eco11.toml` measured by
the sign-off's `frozen` check, are listed in the record of run r13.

## Open items

The open items of `signoff/pending` are listed in the following table. They
are targets of the project's own, which sign-off does not judge.

| Item | Level | What is open |
|---|---|---|
| `clock_insertion` | all four | Clock insertion at the slow corner misses the 2.0 ns target and meets the 2.7 ns limit: 2.254 ns on `clk_core` and 2.127 ns on `clk_axi` in release 1.0, 2.263 and 2.130 ns in release 1.1 (run r14), 2.450 and 2.319 ns in `bce4` (run r21) and `bce4_a1` (run r22; best 2.334 ns in run r18, with the former spare clock gate). Below the unit gates the depth is the release's. |
| `clock_trunk` | 1.0, 1.1 | The planned trunk with the unit clock gates at its taps is not built (run r09). |
| `flow_correlation` | `bce4` | The flow's slack lies within -0.079 to +0.096 ns of sign-off's at slow-corner setup, inside the 0.1 ns target, and within -0.079 to +0.010 ns at fast-corner hold, where 116 output ports miss the 0.02 ns target: at a hold check the layout tool's timer reads the clock at a port budget's reference pin late and sign-off's timer early (run r21). |

## Building and testing

The build needs the sign-off command `signoff`, the design tools given with
their versions and steps in the tool notes (`tools/README.rst`), OpenROAD
with its timer `sta`, KLayout, Verilator, SymbiYosys with Yices, Python 3
with docutils, and the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD
flow's platform files under `$FLOW_HOME`. The test command is

    make ci

It renders every committed document with warnings counted as errors. For
release 1.0 it runs the model's checks, every testbench run in the
simulator and the sign-off's function checks, builds the flow through
placement with the floorplan check, proves the placed netlist equal to the
RTL and runs the sign-off's early constraint checks. Release 1.1 gets the
same checks short of the layout, on the patched sources, and the proof of
its holdoff timer. `bce4` gets them on its four-lag copy, with the
sign-off's bench alone of the function checks. It then builds `bce4` to
GDS and checks its layout against the committed sums with their failing
case, runs `bce4_a1`'s model, case, run and RTL fault checks and the faults
of its change list, and repeats the trial of the metal-fix method with
sign-off's frozen check and the method's failing cases.

`make signoff` empties the build folder, rebuilds release 1.0 to GDS on 8
threads with release 1.1 on top of it and `bce4` beside them, writes the
hand-off views of all three, checks release 1.0's layout against its
checksums, runs the three full sign-offs side by side, then the own checks
(scan shift, reset, clock tree, power, gated share), the views check and
the hand-off SDC check of each level and `bce4`'s own further checks, stops
at the first failure, and prints where each result lies. It runs outside
CI; with two levels it took 126 minutes in run r13, most of it in the
sign-off's DRC, and with three it took 72 minutes in run r17 and 92 in run
r21. Its three sign-off runs take most of the machine's 48 GB: a fourth run
beside them ran it out of memory in run r20. `make signoff
ECO11_SIGNOFF_FLAGS=--record` records release 1.1's figures, and
`BCE4_SIGNOFF_FLAGS=--record` those of `bce4`. `make finish` builds the block to GDS
(`build/eco/bce_top.gds`), `make views` writes the hand-off views into
`build/views/`, and `make own-checks` runs the own checks on the final
layout. `make eco11`, `make eco11-views`, `make eco11-own-checks` and
`make eco11-check-views` do the same for release 1.1, and `make eco11-lec`
proves its final netlist equal to the patched RTL. `make bce4`,
`make bce4-views`, `make bce4-own-checks`, `make bce4-power`,
`make bce4-gate-runs`, `make bce4-check-views`, `make bce4-spares`,
`make bce4-check-pins`,
`make bce4-route-regions`, `make bce4-slack-table`, `make bce4-wire-table`, `make bce4-survivors` and `make bce4-signoff`
do the same for `bce4` under `build/bce4/`, and `make check-bce4-layout`
compares its layout with the checksums of run r22. `make bce4-a1`,
`make bce4-a1-views`, `make bce4-a1-own-checks`, `make bce4-a1-gate-runs`,
`make bce4-a1-check-views`, `make bce4-a1-timing`, `make bce4-a1-masks`,
`make bce4-a1-sim`, `make bce4-a1-faults`, `make test-bce4-a1-changes-faults`,
`make bce4-a1-trial` and `make bce4-a1-signoff` do the same for `bce4_a1`
under `build/bce4_a1/`, and `make check-release-layout`
compares release 1.0's layout with the checksums of run r13. `make prove-assoc` runs the formal proof of the association unit's
sweep order. Other targets: `make synth`, `make place`, `make sim`,
`make cases`, `make lec`, `make check-floorplan`.

Only a `SIGNOFF PASS` of `signoff run signoff/bce_eco11.toml` (release
1.1) and of `signoff run signoff/bce.toml` (release 1.0) signs the block
off, of `signoff run signoff/bce4.toml` the derivative, and of `signoff
run signoff/bce4_a1.toml` its metal fix. `make signoff` now covers all four
levels, building `bce4_a1` once `bce4`'s layout has passed its checksums
and running its sign-off after `bce4`'s, so that no more than three run at
once; it has not yet been run over four levels.
