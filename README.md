# Eleuthera-BCE

Eleuthera-BCE is the burst classification engine of a 2.4 GHz spectrum
sniffer. It takes one 10-bit complex sample per cycle at 120 MS/s, finds
bursts by their power, measures their timing, frequency histogram and cyclic
autocorrelation at three lags, associates each burst with one of 12
transmitter tracks, scores the tracks against 16 technology templates, and
streams one 16-word record per burst. Software controls it over AXI4-Lite.
It is built as one flat block, `bce` (top `bce_top`), on IHP SG13G2 at
120 MHz with five SRAMs. A second product, the four-lag derivative `bce4`,
is built from the same sources with a fourth lag and six SRAMs.

![Routed layout](doc/bce_eco11_routed.png)

The picture shows the routed block of release 1.1 (1,839 x 1,342 um die):
three lag-line SRAMs at the east, the record store and template table on
the north edge, and the clock and sample pins at the southwest corner.

## Status

Release 1.1 is the current release. It adds record interrupt coalescing
(the register `IRQ_COALESCE` at 0x048, interface specification section 6.2)
and was made as a scripted ECO on release 1.0's final layout: the patch in
`eco/eco11.patch`, the stages `flow/eco11_*` and the sign-off configuration
`signoff/bce_eco11.toml`. `make signoff` was run once from a clean checkout
of commit e4cf69b with an empty build folder (run r13,
`runs/r13_release_1_1_views.rst`). It rebuilt release
1.0 to GDS and release 1.1 on top of it, and both sign-offs give `SIGNOFF
PASS`: `signoff/bce_eco11.toml` in both modes at every corner (32
checks, its `[frozen]` check and its change targets among them) and
`signoff/bce.toml` on release 1.0's rebuilt database with its committed
views unchanged (31 checks). `signoff run signoff/bce_eco11.toml
--release` on the same build also gives `SIGNOFF PASS` (33 checks). The
own checks (scan shift, reset, clock tree, power, gated share, and the
coalescing runs on both netlists), the views checks and the hand-off SDC
checks of both levels pass. Release 1.1 hands one SPEF for each corner, on
the RC corners that the sign-off times, extracted with the technology
LEF's via resistances (`doc/integration.rst`, section 11.1); with the
single nominal SPEF of release 1.0's kind its hand-off SDC check had missed
by 0.237 ns in run r12. Later commits add the proof of the holdoff timer
(`make eco11-prove-timer`), the run's record, the figures it wrote to
`runs/signoff.csv`, and documents.

Two items of the releases stay open in `signoff/pending`, both of them
targets of the project's own, which sign-off does not judge: the clock
insertion delay, which misses its 2.0 ns target at the slow corner
(release 1.1: 2.263 ns on `clk_core`, 2.130 ns on `clk_axi`, within the
2.7 ns limit, on the per-corner parasitics that the views use since run
r14), and the planned trunk with the unit clock gates at its taps, which is
not built.

`bce4`, the four-lag derivative, is release 1.1's function with `NUM_LAGS`
= 4 (`ID` 0x0BCE0204), laid out by the release stages with its own settings
(`flow/bce4.tcl`): a core of 402 rows derived from its first placement at
52%, the full 2 x 2 lag block, pins exactly where release 1.0 has them, 40
groups of spare cells for a metal-only fix, and parasitics in the layout
stages that match sign-off's (`doc/physical.rst`, section 3). It is not
signed off: `signoff/bce4.toml` gives `SIGNOFF OPEN`, with every check
passing but `constrained`, which fails on the 44 scan inputs and outputs
behind the spare flops. Their clock gate has its functional enable tied
low, as the design's plan asks, and the timer takes that gate as closed in
shift mode too, although `scan_en` holds its test enable at 1. The item
stands in `signoff/pending` under two `tool:` rows, tried again with
sign-off 1.6d in run r16 with the same result, and `make
bce4-check-spare-shift` stands in for it: with the gate opened as in shift,
every endpoint is timed. For the same reason `signoff run
signoff/bce4.toml --release`, which allows nothing open, was not run. Two of
`bce4`'s own targets are also open in `signoff/pending`: its clock
insertion (2.445 ns against the 2.0 ns target, row `clock_insertion`) and
the spread of the flow's slack against sign-off's (row
`flow_correlation`).

`make signoff` over all three levels ran to its end from a clean checkout
of commit b496c10 with an empty build folder (run r17,
`runs/r17_three_levels.rst`), in 72 minutes: release 1.0's layout
matched run r13's checksums, `signoff/bce.toml` and
`signoff/bce_eco11.toml` gave `SIGNOFF PASS` with their recorded figures
and committed views, `signoff/bce4.toml` gave `SIGNOFF OPEN` as above with
its recorded figures and committed views, and every own check, views check
and hand-off SDC check of the three levels passed. The run before it (run
r16, `runs/r16_three_levels_views.rst`, commit b637bb0) had stopped in
`bce4`'s views check, whose antenna sum missed the diffusion area of a
diode on an input port's net; the check was mended. Later commits add
`make bce4-survivors`, which shows the testbench's white-box checks
catching the five mutants that survive bce4's sign-off bench, move the
detailed route, writes and reports that the route and repair stages share
into `flow/routed.tcl` (release 1.0's, release 1.1's and `bce4`'s layouts
come out byte for byte as in run r17), and documents.

Since the four-lag limits were locked, releases 1.0 and 1.1 are rebuilt
and signed off from main, not from their release commits, because the lock
check wants every locked file present; the stage scripts that `bce4`
shares with release 1.0 were changed only so that release 1.0's floorplan,
placed and final DEF and final netlist come out byte for byte as in run r13
(`make check-release-layout`).

The targets of `bce4` and its results are listed below, from run r17
(commit b496c10).

| Target | Limit | `bce4` | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 on the RTL and on the synthesized, placed and final netlists | sign-off bench, `make bce4-gate-runs` |
| Release 1.0's 12 runs and release 1.1's 8 coalescing runs | all pass | 20 of 20 on the RTL and on each netlist | `make bce4-sim`, `make bce4-gate-runs` |
| Coverage, lines and branches | 90% | 99.4%, 98.9% (design bench alone) | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90%, 85% (design bench alone; the five survivors caught by the white-box checks, `make bce4-survivors`) | sign-off mutants |
| Setup and hold, function mode, slow / fast | 0 ns | +0.357 ns, +0.098 ns | sign-off slack |
| Clock insertion per domain, slow corner | 2.0 ns target, 2.7 ns limit | 2.445 ns, 2.314 ns (target missed) | `make bce4-own-checks` |
| Clock skew per domain, slow corner | 0.4 ns target, 0.6 ns limit | 0.277 ns, 0.083 ns | `make bce4-own-checks` |
| Clock difference at crossing registers | 0.3 ns target | 0.112 ns | `make bce4-own-checks` |
| Static IR drop per rail | 3% | 0.074% | sign-off ir |
| Idle and 30% occupancy power, of full load | 18%, 50% | 13.5%, 42.8% (44.1% with coalescing on) | `make bce4-own-checks`, `make bce4-power` |
| Flops behind clock gates | 85% | 100.0% | `make bce4-own-checks` |
| Scan chains, shift through each | 8 | 8 pass, spare flops on chains 0 to 6 | `make bce4-own-checks` |
| Control outputs after reset from X | none unknown | none | `make bce4-own-checks` |
| Utilization at placement | 52% | 52.1% | `make bce4-check-floorplan` |
| Outline | die at most 2,836,735 um2 (goal) | 2,836,735 um2, 1.19:1 | sign-off goals |
| Spare cells | about 1% | 602 (520 in 40 groups) | `make bce4-spares` |
| Flow against sign-off, worst slack | 0.1 ns setup, 0.02 ns hold (own) | 0.041 ns, 0.001 ns; endpoints within 1 ns -0.080 to +0.063 ns and -0.071 to +0.012 ns (hold target missed at the 116 output ports, where the two timers read the reference clock of a port budget differently, physical plan section 3.5) | `make bce4-slack-table`, `make bce4-wire-table` |
| Equivalence, LVS, DRC, antennas | clean | clean with the spares in | sign-off |
| Unconstrained endpoints | none | 44 behind spare flops, open under `tool:` rows | sign-off constrained |

The targets and the measured results are listed below, for release 1.1
from run r13 (commit e4cf69b) and for release 1.0 from run r10 (commit
c70382c), and the clock tree rows from run r14 on those layouts. Sign-off figures are from the full sign-off (both modes, slow and
fast corners, extracted parasitics, 5% OCV), the others from the project's
own checks.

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

The ECO's own targets are goals of `signoff/bce_eco11.toml`, measured
against release 1.0's final layout by the sign-off's `frozen` check.

| Change target | Goal | Run r13 |
|---|---|---|
| Cells added | at most 600 | 528 (53 flops, 3 clock gates, copied cones, local change, clock, slew and hold buffers) |
| Cells removed | at most 20 | 7 (dead gates of the replaced cones) |
| Cells resized | 0 | 0 |
| Release cells moved | 0 | 0 |
| Nets rerouted | at most 1,200 | 1,069 |
| Ports, pins, pin order, outline, placement, clock tree | unchanged but the change | pass, with an `except` list naming only the change |

Release 1.1 costs 0.22 ns of setup at the slow corner, on the AXI read path
into the read data register, which gains one gate, and 0.039 ns of hold at
the fast corner, on the AXI-to-core paths into the new cones
(`runs/r11_coalescing_eco.rst`). With `HOLDOFF` at 0, its reset value,
`irq` behaves exactly as in release 1.0.

## Hand-off views

`make views` writes the views for the chip top into `build/views/`: GDS,
the LEF abstract, Liberty models for the slow, typical and fast corners
(each written in a session with only its corner loaded), the netlist, SPEF,
and plain SDC for function mode and shift mode (`bce_top_func.sdc`,
`bce_top_shift.sdc`). `make eco11-views` writes the same views of release
1.1 into `build/eco11/views/`, with one SPEF for each corner
(`bce_top_slow.spef`, `bce_top_typ.spef`, `bce_top_fast.spef`) in place of
the single one, and writes its Liberty models and SDC from them. The LEF and the three Liberty models of
release 1.0 are committed in `views/` and those of release 1.1 in
`views/1.1/`, and every full sign-off checks that the build writes them
again unchanged. Release 1.1's abstract equals release 1.0's byte for byte.
`doc/integration.rst` gives the pin positions, clock and reset sequencing,
scan, power, the constraints handed over, and what changed for the chip top
in release 1.1 (section 11).

## RTL freeze and the ECO

The RTL of release 1.0 is frozen at commit 8a29bbe, with `NUM_LAGS` = 3. Its last change
before freeze held the sample operands still between bursts, because run
r06 missed the idle power limit (`runs/r07_idle_power.rst`). Later RTL changes
need a reason from a report, a review or a failing test, and coverage runs
in CI. Since the freeze only one RTL line group changed: the assertion
`sweep_done_before_score` in `bce_assoc` now starts after the first reset
(commit f41ac95, `doc/verification.rst` section 7), and the synthesized
netlist is byte-identical to that of commit 8a29bbe. The outline, held as a
goal of the sign-off limits, was derived in `doc/physical.rst` (section
1.1) from the first placement so
that standard cells take 52% of the area that the SRAMs and their halos
leave. It is listed below.

| Quantity | Value |
|---|---|
| Die | 1,839.36 x 1,341.90 um, 2,468,237 um2, aspect 1.37:1 |
| Core | 1,820.16 x 1,319.22 um (3,792 sites x 349 rows), 2,401,191 um2 |
| Area left by the SRAMs and halos | 1,627,356 um2 |
| Utilization of that area | 52.1% placed (run r03), 60.9% final (run r10), 61.3% in release 1.1 (runs r12, r13) |

Release 1.1 leaves the frozen RTL and the release scripts as they are, so
`make` still rebuilds release 1.0's database. `make eco11` copies the
sources into `build/eco11/src` and applies `eco/eco11.patch` (RTL, model,
cases and testbench), synthesizes the patched RTL with the release
synthesis script, and runs the ECO on release 1.0's final layout: the
changed points are found by comparing the two netlists, the cones of the
new registers, of `IRQ_STATUS.RECORD` and of the error flag are copied from
the patched netlist, a small hand-written change (`flow/eco11_delta.sv`)
adds word 18 to the read data, the version bits and the unit clock's new
term, the dead gates are removed, and the new cells are placed near their
loads with every release cell locked. The 53 new flops join the seven
`clk_core` chains, the touched nets are routed again, fill is redone, and
the GDS is streamed. `runs/r11_coalescing_eco.rst` records the closure.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, physical plan, verification plan, design review, integration notes |
| `eco/` | release 1.1's patch of the RTL, model, cases and testbench |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench, its runs and white-box checks (`tb/README.rst`) |
| `tests/cases/` | generated stimulus and expected records, and bad inputs for the own checks |
| `tests/faults/` | faults of release 1.1's new logic for its sign-off |
| `constraints/` | SDC by mode: function, shift, and the flow's own |
| `flow/` | layout scripts, one per stage, and their settings, the ECO stages `eco11_*` among them |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both releases and of `bce4`, the locked limits and the open items |
| `runs/` | run table, a record of each run that decided something, and the sign-off figures |
| `views/` | released LEF abstract and Liberty models, generated by `flow/views.tcl`, release 1.1's in `views/1.1`, `bce4`'s in `views/bce4` |
| `tools/` | tool command lines, the synthesis script and tool notes |

## Building and testing

The test command is

    make ci

It runs the model's checks, compares the committed cases with the model,
runs every testbench run in the simulator, runs the sign-off's function
checks (design, bench, coverage, mutants), builds the flow through
placement, checks the floorplan and scan targets, proves the placed netlist
equal to the RTL, and runs the sign-off's early constraint checks. For
release 1.1 it applies the patch, runs the patched model's checks, compares
the patched cases, runs all twenty runs in the simulator, runs the ECO
level's function checks and its early constraint checks on the patched
synthesis, and proves the holdoff timer of the patched register unit
(`make eco11-prove-timer`), with two planted faults that the proof must
reject. For `bce4` it builds the four-lag copy, runs its model's checks and
all twenty runs in the simulator, the sign-off's bench on its RTL, its
flow through placement with the floorplan check and the placed netlist
proved equal to its RTL, and its early constraint checks on its
synthesized netlist (on the placed DEF they fail on the spare flops'
scan inputs, an open item that the early run does not take).

`make signoff` empties the build folder, rebuilds release 1.0 to GDS on 8
threads with release 1.1 on top of it and `bce4` beside them, writes the
hand-off views of all three, checks release 1.0's layout against its
checksums, runs the three full sign-offs side by side, then the own checks
(scan shift, reset, clock tree, power, gated share), the views check and
the hand-off SDC check of each level and `bce4`'s own further checks, stops
at the first failure, and prints where each result lies. It runs outside
CI; with two levels it took 126 minutes in run r13, most of it in the
sign-off's DRC, and with three it took 72 minutes in run r17. `make signoff
ECO11_SIGNOFF_FLAGS=--record` records release 1.1's figures. `make finish` builds the block to GDS
(`build/eco/bce_top.gds`), `make views` writes the hand-off views into
`build/views/`, and `make own-checks` runs the own checks on the final
layout. `make eco11`, `make eco11-views`, `make eco11-own-checks` and
`make eco11-check-views` do the same for release 1.1, and `make eco11-lec`
proves its final netlist equal to the patched RTL. `make bce4`,
`make bce4-views`, `make bce4-own-checks`, `make bce4-power`,
`make bce4-gate-runs`, `make bce4-check-views`, `make bce4-spares`,
`make bce4-check-spare-shift`, `make bce4-check-pins`,
`make bce4-route-regions`, `make bce4-slack-table`, `make bce4-wire-table`, `make bce4-survivors` and `make bce4-signoff`
do the same for `bce4` under `build/bce4/`, and `make check-release-layout`
compares release 1.0's layout with the checksums of run r13. `make prove-assoc` runs the formal proof of the association unit's
sweep order. Other targets: `make synth`, `make place`, `make sim`,
`make cases`, `make lec`, `make check-floorplan`.

The build needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD with its timer `sta`, KLayout, Verilator, SymbiYosys with Yices
(for the proofs), Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`, with the OpenROAD flow's platform files under `$FLOW_HOME`.
Only a `SIGNOFF PASS` of `signoff run signoff/bce_eco11.toml` (release
1.1) and of `signoff run signoff/bce.toml` (release 1.0) signs the block
off, and of `signoff run signoff/bce4.toml` the derivative.
