# Eleuthera-BCE

Eleuthera-BCE is the burst classification engine of a 2.4 GHz spectrum
sniffer. It takes one 10-bit complex sample per cycle at 120 MS/s, finds
bursts by their power, measures their timing, frequency histogram and cyclic
autocorrelation, associates each burst with one of 12 transmitter tracks,
scores the tracks against 16 technology templates, and streams one 16-word
record per burst to software, which controls it over AXI4-Lite. The block
`bce_top` is built flat on IHP SG13G2 at 120 MHz, as two levels laid out
from their own RTL. Release 1.2 (level `bce`) has three lags, five SRAMs
and record interrupt coalescing. The derivative `bce4`, revision B0, has
four lags, six SRAMs, the new-track interrupt `TRACK` and 600 spare cells
for a later metal-only fix. Both carry the scorer's replacement clear
(specification, section 7.4), and both keep the pins of release 1.1.

![Routed layout](doc/bce_routed.png)

The picture shows the routed block of release 1.2 (1,839 x 1,342 um die):
three lag-line SRAMs at the east, the record store and template table on
the north edge, and the clock and sample pins at the southwest corner.

## Status

The state of each level is given in the following table. The verdicts and
figures are those of run r24, `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit d2b1106 with an empty build folder, which rebuilt
both layouts on their checksums, passed every own check and gave the
figures of run r23, the first sign-off of each level with `--record`.
Later commits change documents, the model's comments, the floorplan check's
open-item rule and `signoff/pending`, none of which enters a layout.

| Level | Release | Sign-off verdict | Run | Open |
|---|---|---|---|---|
| `bce` | 1.2, laid out in run r23 | `SIGNOFF PASS`, with `--release` (31 checks) | r24 | clock insertion target, clock trunk, utilization target |
| `bce4` | revision B0, laid out in run r23 | `SIGNOFF PASS`, with `--release` (31 checks) | r24 | clock insertion target, flow against sign-off at hold |

Release 1.2 replaces release 1.1, and `bce4` B0 replaces revisions A0 and
A1 (`bce4_a1`, a metal-only fix of A0). Those four levels, and release 1.0,
carry the scorer fault that release 1.2 mends: a track replaced twice
before it is scored again reads as scored, with an earlier transmitter's
result. Their `ID` values equal those of release 1.2 and B0 (0x0BCE0203
and 0x0BCE0304) for release 1.1 and A1. They stay as released, with their
views in `views/1.1/` and `views/bce4_a1/` and their records (runs r10,
r13, r21, r22). The ECO of release 1.1 and the metal fix of A1 are no
longer made: their make rules (`scripts/eco11.mk`, `scripts/bce4_a1.mk`,
`scripts/bce4_a1_bench.mk`, `scripts/bce4_a1_changes.mk`), scripts
(`flow/eco11_*`, `flow/a1_*`, `scripts/a1_netlist.py`,
`scripts/a1_timing.tcl`, `scripts/mask_diff.py`), change list
(`eco/a1_changes.txt`), patch `eco/eco11.patch` and sign-off
configurations (`signoff/bce_eco11.toml`, `signoff/bce4_a1.toml`) stay in
the tree outside the build and CI. `make signoff` at commit 43545c8
rebuilds and signs off releases 1.0 and 1.1, `bce4` A0 and `bce4_a1`
with them.

## Targets of release 1.2

The targets of release 1.2 and its results in run r23 are listed in the
following table. Sign-off figures are from the full sign-off (both modes,
slow and fast corners, extracted parasitics, 5% OCV), the others from the
project's own checks.

| Target | Limit | Release 1.2, run r23 | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 | sign-off bench |
| Bit-exact against the model, directed runs | all pass | 12 design runs on the RTL and both netlists; 8 coalescing runs and `scorer_replaced` on the RTL and both netlists | sign-off bench and gatesim, `make sim`, `make gate-runs` |
| Coverage, lines and branches | 90% | 100%, 99.8% | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90%, 90% | sign-off mutants |
| Planted faults caught | all | 13 of 13 (scorer 1, coalescing 12) | sign-off faults |
| Setup, function mode, slow / typ / fast | 0 ns | +0.444 / +2.158 / +2.938 ns | sign-off slack |
| Hold, function mode, slow / typ / fast | 0 ns | +0.249 / +0.178 / +0.084 ns | sign-off slack |
| Setup and hold, shift mode | 0 ns | +7.521 ns, +0.084 ns | sign-off slack |
| Unconstrained endpoints | none | none, 47,824 timed | sign-off constrained |
| Clock insertion per domain, slow corner | 2.0 ns target, 2.7 ns limit | 2.300 ns `clk_core`, 2.061 ns `clk_axi` (target missed) | `make check-clock-tree` |
| Clock skew per domain, slow corner | 0.4 ns target, 0.6 ns limit | 0.341 ns, 0.048 ns | `make check-clock-tree` |
| Clock difference at crossing registers, slow corner | 0.3 ns target | 0.168 ns | `make check-clock-tree` |
| Clock skew at port registers | 0.5 ns | 0.118 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.053% | sign-off ir |
| Workload power | | 54.26 mW | sign-off power |
| Idle and 30% occupancy power, of full load | 18%, 50% | 14.1%, 43.4% | `make check-power` |
| Flops behind clock gates | 85% | 99.9% | `make check-gated-share` |
| Scan chains, shift through each | 8 | 8 pass (1,092 to 1,095 x 7, 155) | `make check-scan-shift` |
| Control outputs after reset from X | none unknown | none, synthesized and final netlist | `make check-reset` |
| Utilization over the area left by SRAMs and halos | 52% +- 2 at placement, 60% limit | 54.1% placed (target missed), 61.3% final | `make check-floorplan`, sign-off placement |
| Outline | die at most 2,468,240 um2 (locked) | 2,468,237 um2, 1.37:1 | sign-off goals |
| Cells | about 33,000 | 39,541 logic cells, 51,941 placed | sign-off size, placement |
| Router violations, DRC, LVS, antennas | none | 0, 0, clean, clean | sign-off |
| Final netlist equal to the RTL | equivalent | equivalent | sign-off equiv and rtl |
| Pins against release 1.1 | same edges and order | same (217 signal pins) | pin placement from release 1.1's abstract, `scripts/pin_order.py` |
| Released views equal to the rebuilt ones | equal | `views/` equal | sign-off rebuilt |
| Hand-off views against the routed block | 20 ps per port arc | largest 2.4 ps (slow corner, setup) | `make check-views` |
| Hand-off SDC against sign-off, worst slacks | 0.15 ns | 0.032 ns (function mode, slow setup) | `make check-handoff-sdc` |

## Targets of bce4

The targets of `bce4` B0 and its results in run r23 are listed in the
following table.

| Target | Limit | `bce4` B0, run r23 | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 on the RTL and on the synthesized and final netlists | sign-off bench, `make bce4-gate-runs` |
| Design, coalescing, replacement and TRACK runs | all pass | 27 of 27 on the RTL and on each netlist | `make bce4-sim`, `make bce4-gate-runs` |
| Coverage, lines and branches | 90% | 100%, 99.8% | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90%, 90% | sign-off mutants |
| Planted faults caught | all | 14 of 14 (scorer 1, TRACK 13) | sign-off faults, `make bce4-faults` |
| Setup, function mode, slow / typ / fast | 0 ns | +0.498 / +2.207 / +2.977 ns | sign-off slack |
| Hold, function mode, slow / typ / fast | 0 ns | +0.244 / +0.174 / +0.097 ns | sign-off slack |
| Setup and hold, shift mode | 0 ns | +7.638 ns, +0.097 ns | sign-off slack |
| Unconstrained endpoints | none | none, 49,676 timed | sign-off constrained |
| Clock insertion per domain, slow corner | 2.0 ns target, 2.7 ns limit | 2.096 ns, 2.028 ns (target missed) | `make bce4-own-checks` |
| Clock skew per domain, slow corner | 0.4 ns target, 0.6 ns limit | 0.271 ns, 0.099 ns | `make bce4-own-checks` |
| Clock difference at crossing registers | 0.3 ns target | 0.139 ns | `make bce4-own-checks` |
| Clock skew at port registers | 0.5 ns | 0.092 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.055% | sign-off ir |
| Workload power | | 66.63 mW | sign-off power |
| Idle and 30% occupancy power, of full load | 18%, 50% | 13.5%, 42.7% (44.5% with coalescing on) | `make bce4-own-checks`, `make bce4-power` |
| Flops behind clock gates | 85% | 100.0%, spare flops included | `make bce4-own-checks` |
| Scan chains, shift through each | 8 | 8 pass (1,138 to 1,140 x 7, 155), spare flops on chains 0 to 6 | `make bce4-own-checks` |
| Control outputs after reset from X | none unknown | none | `make bce4-own-checks` |
| Utilization at placement | 52% +- 2 | 51.7% | `make bce4-check-floorplan` |
| Outline | die at most 2,836,740 um2 (locked) | 2,836,735 um2, 1.19:1 | sign-off goals |
| Spare cells | about 1% | 600 in 40 groups (80 flops on unit clocks, 440 gates, 80 ties), none used | `make bce4-spares` |
| Hand-off views against the routed block | 20 ps per port arc | largest 6.8 ps (slow corner, hold) | `make bce4-check-views` |
| Flow against sign-off, worst slack | 0.1 ns setup, 0.02 ns hold (own) | worst slacks 0.011 and 0.001 ns apart; endpoints within 1 ns -0.087 to +0.040 ns at setup, -0.066 to +0.009 ns at hold, 82 output ports beyond the hold target (physical plan, section 3.5) | `make bce4-slack-table` |
| Router violations, DRC, LVS, antennas | none | 0, 0, clean, clean | sign-off |
| Released views equal to the rebuilt ones | equal | `views/bce4` equal, spare list included | sign-off rebuilt |

## Open items

The open items of `signoff/pending` are listed in the following table. They
are targets of the project's own, which sign-off does not judge.

| Item | Level | What is open |
|---|---|---|
| `clock_insertion` | both | Clock insertion at the slow corner misses the 2.0 ns target and meets the 2.7 ns limit: 2.300 ns on `clk_core` and 2.061 ns on `clk_axi` in release 1.2, 2.096 and 2.028 ns in `bce4` B0 (run r23). |
| `clock_trunk` | both | The planned trunk with the unit clock gates at its taps is not built (run r09). |
| `flow_correlation` | `bce4` | The flow's slack lies within -0.087 to +0.040 ns of sign-off's at slow-corner setup, inside the 0.1 ns target, and within -0.066 to +0.009 ns at fast-corner hold, where 82 output ports miss the 0.02 ns target: at a hold check the layout tool's timer reads the clock at a port budget's reference pin late and sign-off's timer early (run r23). |
| `utilization` | 1.2 | The placed cells take 54.1% of the area left by the SRAMs and halos, over the 52% +- 2 target and within the 60% limit. The locked outline dates from release 1.0's RTL freeze, and the coalescing logic and the scorer's replacement clear add about 5,500 um2 (run r23). |

## Building and testing

The build needs the sign-off command `signoff`, the design tools given with
their versions and steps in the tool notes (`tools/README.rst`), OpenROAD
with its timer `sta`, KLayout, Verilator, SymbiYosys with Yices, Python 3
with docutils, and the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD
flow's platform files under `$FLOW_HOME`. The test command is

    make ci

It renders every committed document with warnings counted as errors. For
release 1.2 it runs the model's checks, all 21 testbench runs in the
simulator, the proof of the coalescing holdoff timer with its failing cases
and the sign-off's function checks, builds the flow through placement with
the floorplan check, proves the placed netlist equal to the RTL and runs
the sign-off's early constraint checks. `bce4` gets the model, case and run
checks on its four-lag copy, its 13 TRACK faults, the sign-off's bench, the
floorplan check, the equivalence proof and the early checks; CI then builds
`bce4` to GDS and checks its layout against the committed sums with their
failing case.

`make signoff` empties the build folder, rebuilds release 1.2 and `bce4` to
GDS side by side on 8 threads each, writes their hand-off views, checks
both layouts against their checksums, runs the two full sign-offs side by
side, then the own checks of each level (scan shift, reset, clock tree,
power, gated share, the second bench on the netlists, the views check, the
hand-off SDC check, and `bce4`'s power with coalescing, pin order,
floorplan, route regions and slack table), stops at the first failure, and
prints where each result lies. It runs outside CI. `make signoff
SIGNOFF_FLAGS=--release` gives both sign-offs the release bars, and
`SIGNOFF_FLAGS=--record` records both levels' figures. `make finish` builds
the release to GDS (`build/eco/bce_top.gds`), `make views` writes its
hand-off views into `build/views/`, `make own-checks` and `make gate-runs`
run its own checks on the final layout, and `make check-release-layout`
compares its layout with the checksums of run r23. `make bce4`,
`make bce4-views`, `make bce4-own-checks`, `make bce4-power`,
`make bce4-gate-runs`, `make bce4-check-views`, `make bce4-spares`,
`make bce4-check-pins`, `make bce4-route-regions`, `make bce4-slack-table`,
`make bce4-wire-table`, `make bce4-faults` and `make bce4-signoff` do the
same for `bce4` under `build/bce4/`, and `make check-bce4-layout` compares
its layout with the checksums of run r23. `make prove-assoc` runs the
formal proof of the association unit's sweep order and `make prove-timer`
that of the holdoff timer. Other targets: `make synth`, `make place`,
`make sim`, `make sim-scorer`, `make cases`, `make lec`,
`make check-floorplan`. `make bce4-survivors` repeats the white-box checks
against the mutants that survived `bce4` A0's sign-off, by their A0
numbers, and was not run on B0.

Only a `SIGNOFF PASS` of `signoff run signoff/bce.toml` signs release 1.2
off, and of `signoff run signoff/bce4.toml` `bce4`.
