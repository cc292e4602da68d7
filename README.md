# Eleuthera-BCE

Eleuthera-BCE is the burst classification engine of a 2.4 GHz spectrum
sniffer. It takes one 10-bit complex sample per cycle at 120 MS/s, finds
bursts by their power, measures their timing, frequency histogram and cyclic
autocorrelation at three lags, associates each burst with one of 12
transmitter tracks, scores the tracks against 16 technology templates, and
streams one 16-word record per burst. Software controls it over AXI4-Lite.
It is built as one flat block, `bce` (top `bce_top`), on IHP SG13G2 at
120 MHz with five SRAMs.

![Routed layout](doc/bce_routed.png)

The picture shows the routed block of release 1.0 (1,839 x 1,342 um die):
three lag-line SRAMs at the east, the record store and template table on
the north edge, and the clock and sample pins at the southwest corner.

## Status

Release 1.0 is signed off. `make signoff` was run once from a clean
checkout with an empty build folder (run r10, build inputs of commit
c70382c): the full `signoff run signoff/bce.toml` of the routed GDS
gives `SIGNOFF PASS`, in both modes at every corner, and the project's own
checks, the views check and the hand-off SDC check all pass. Later commits
add only the run's record, the figures it wrote to `runs/signoff.csv`, and
documents. Two items below the limits stay
open in `signoff/pending`: the clock insertion delay misses its 2.0 ns
target at the slow corner (2.078 ns on `clk_core`, 2.031 ns on `clk_axi`,
within the 2.7 ns limit), and the planned trunk with the unit clock gates at
its taps is not built. Three attempts on the clock structure are recorded
in `runs/r09_clock_structure.rst`. Both rows are the project's own targets,
which sign-off does not judge: `signoff run signoff/bce.toml --release` on
the same commit, with the figures that run r10 recorded, also gives
`SIGNOFF PASS` (31 checks passed).

The block is one flat level, so the sign-off's timing is its flat timing.
The targets and the measured results are listed below. Figures come from
run r10 (commit c70382c): the full sign-off (both modes, slow and fast
corners, extracted parasitics, 5% OCV) and the project's own checks
(`make own-checks`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 | sign-off bench, `FIGURE samples_per_cycle` |
| Record written after burst end | 40 cycles | 30 cycles, checked on every record | testbench, all runs |
| Bit-exact against the model | all records and reads | 12 of 12 runs pass, RTL and both netlists | sign-off bench and gatesim |
| Coverage, lines and branches | 90% | 100%, 99.8% | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90% (27 of 30), 85% (17 of 20) | sign-off mutants |
| Setup, function mode, slow / typ / fast | 0 ns | +0.613 / +2.040 / +2.695 ns | sign-off slack |
| Hold, function mode, slow / typ / fast | 0 ns | +0.285 / +0.174 / +0.084 ns | sign-off slack |
| Setup and hold, shift mode | 0 ns | +7.420 ns, +0.084 ns | sign-off slack |
| Clock insertion per domain, slow corner | 2.0 ns target, 2.7 ns limit | 2.078 ns `clk_core`, 2.031 ns `clk_axi` (target missed) | `make check-clock-tree` |
| Clock skew per domain, slow corner | 0.4 ns target, 0.6 ns limit | 0.269 ns `clk_core`, 0.106 ns `clk_axi` | `make check-clock-tree` |
| Clock difference at crossing registers, slow corner | 0.3 ns target | 0.144 ns | `make check-clock-tree` |
| Clock skew at port registers | 0.5 ns | 0.163 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.054% VDD, 0.047% VSS | sign-off ir |
| Idle power, of full load | 18% | 15.1% (4.57 of 30.20 mW) | `make check-power` |
| 30% occupancy power, of full load | 50% | 44.1% (13.32 of 30.20 mW) | `make check-power` |
| Flops behind clock gates | 85% | 99.9% (4 of 7,752 free) | `scripts/gated_share.py` on the final netlist |
| Scan chains | 8, shift through each | 8 chains pass (1,085 to 1,087 flops x 7, 155) | `make check-scan-shift` |
| Control outputs after reset from X | none unknown | none, synthesized and final netlists | `make check-reset` |
| Utilization over the area left by SRAMs and halos | 52% at placement | 52.1% placed (run r03), 60.9% final | `scripts/check_floorplan.py`, sign-off placement |
| Outline | die at most 2,468,240 um2, aspect 1.4:1 | 2,468,237 um2, 1.37:1 | sign-off goals, placement |
| Cells | about 33,000 | 39,256 synthesized (buffers and ties aside), 51,501 placed | sign-off size, placement |
| Router violations, DRC, LVS, antennas | none | 0, 0, clean, clean | sign-off routing, drc, lvs, antenna |
| Final netlist equal to the RTL | equivalent | equivalent | sign-off equiv and rtl |
| Released views equal to the rebuilt ones | equal | LEF and 3 Liberty views equal | sign-off rebuilt |
| Hand-off views against the routed block | 20 ps per port arc | largest 2.5 ps (slow corner, hold) | `make check-views` |
| Hand-off SDC against sign-off, worst slacks | 0.15 ns | largest 0.113 ns (shift mode, slow setup) | `make check-handoff-sdc` |

At the smallest allowed lag count (run r01) synthesis gives 39,256 logic
cells, 19% above the planned 33,000, and with buffers, ties, the clock tree
and repair the routed block holds 51,501 cells.

## Hand-off views

`make views` writes the views for the chip top into `build/views/`: GDS,
the LEF abstract, Liberty models for the slow, typical and fast corners
(each written in a session with only its corner loaded), the netlist, SPEF,
and plain SDC for function mode and shift mode (`bce_top_func.sdc`,
`bce_top_shift.sdc`). The LEF and the three Liberty models of release 1.0
are committed in `views/`, and every full sign-off checks that the build
writes them again unchanged. `doc/integration.rst` gives the pin positions,
clock and reset sequencing, scan, power and the constraints handed over.

## RTL freeze

The RTL is frozen at commit 8a29bbe, with `NUM_LAGS` = 3. Its last change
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
| Utilization of that area | 52.1% placed (run r03), 60.9% final (run r10) |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, physical plan, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench, its runs and white-box checks (`tb/README.rst`) |
| `tests/cases/` | generated stimulus and expected records, and bad inputs for the own checks |
| `constraints/` | SDC by mode: function, shift, and the flow's own |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table, a record of each run that decided something, and the sign-off figures |
| `views/` | released LEF abstract and Liberty models, generated by `flow/views.tcl` |
| `tools/` | tool command lines, the synthesis script and tool notes |

## Building and testing

The test command is

    make ci

It runs the model's checks, compares the committed cases with the model,
runs every testbench run in the simulator, runs the sign-off's function
checks (design, bench, coverage, mutants), builds the flow through
placement, checks the floorplan and scan targets, proves the placed netlist
equal to the RTL, and runs the sign-off's early constraint checks.

`make signoff` empties the build folder, rebuilds every level to GDS on 8
threads, writes the hand-off views, runs the full sign-off, the own checks
(scan shift, reset, clock tree, power), the views check and the hand-off SDC
check, stops at the first failure, and prints where each result lies. It
runs outside CI and took about 75 minutes in run r10, most of it in
the sign-off's DRC. `make finish` builds the block to GDS
(`build/eco/bce_top.gds`), `make views` writes the hand-off views into
`build/views/`, and `make own-checks` runs the own checks on the final
layout. `make prove-assoc` runs the formal proof of the association unit's
sweep order. Other targets: `make synth`, `make place`, `make sim`,
`make cases`, `make lec`, `make check-floorplan`.

The build needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD with its timer `sta`, KLayout, Verilator, SymbiYosys with Yices
(for the proof only), Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`, with the OpenROAD flow's platform files under `$FLOW_HOME`.
Only a `SIGNOFF PASS` of `signoff run signoff/bce.toml` signs the block off.
