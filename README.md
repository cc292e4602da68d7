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

The picture shows the routed block of run r08 (1,839 x 1,342 um die): three
lag-line SRAMs at the east, the record store and template table on the north
edge, and the clock and sample pins at the southwest corner.

## Status

The block is signed off: the full sign-off of the routed GDS gives
`SIGNOFF PASS` (run r08), in both modes at every corner, and the project's
own checks of the requirements that sign-off does not measure all pass.
Two items below the limits stay open: the clock insertion delay is over
its 2.0 ns target at the slow corner in both domains (within its 2.7 ns
limit), and the planned clock trunk is not built. The clock skew and the
crossing balance meet their targets since run r08.

The block is one flat level, so the sign-off's timing is its flat timing.
The targets and the measured results are listed below. Figures come from
run r08 (RTL of commit 8a29bbe, layout scripts of commit fe6b74d): the full `signoff run signoff/bce.toml`
(both modes, slow and fast corners, extracted parasitics, 5% OCV) and the
project's own checks (`make own-checks`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 | sign-off bench, `FIGURE samples_per_cycle` |
| Record written after burst end | 40 cycles | 30 cycles, checked on every record | testbench, all runs |
| Bit-exact against the model | all records and reads | 12 of 12 runs pass, RTL and both netlists | sign-off bench and gatesim |
| Coverage, lines and branches | 90% | 100%, 99.8% | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90% (27 of 30), 85% (17 of 20) | sign-off mutants |
| Setup, function mode, slow / typ / fast | 0 ns | +0.547 / +2.043 / +2.866 ns | sign-off slack |
| Hold, function mode, slow / typ / fast | 0 ns | +0.277 / +0.175 / +0.094 ns | sign-off slack |
| Setup and hold, shift mode | 0 ns | +7.380 ns, +0.094 ns | sign-off slack |
| Clock insertion per domain, slow corner | 2.0 ns target, 2.7 ns limit | 2.420 ns `clk_core`, 2.239 ns `clk_axi` (target missed) | `make check-clock-tree` |
| Clock skew per domain, slow corner | 0.4 ns target, 0.6 ns limit | 0.386 ns `clk_core`, 0.049 ns `clk_axi` | `make check-clock-tree` |
| Clock difference at crossing registers, slow corner | 0.3 ns target | 0.132 ns | `make check-clock-tree` |
| Clock skew at port registers | 0.5 ns | 0.191 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.054% VDD, 0.050% VSS | sign-off ir |
| Idle power, of full load | 18% | 14.4% (4.16 of 28.88 mW) | `make check-power` |
| 30% occupancy power, of full load | 50% | 43.6% (12.58 of 28.88 mW) | `make check-power` |
| Flops behind clock gates | 85% | 99.9% (4 of 7,752 free) | `scripts/gated_share.py` on the final netlist |
| Scan chains | 8, shift through each | 8 chains pass (1,085 to 1,087 flops x 7, 155) | `make check-scan-shift` |
| Control outputs after reset from X | none unknown | none, synthesized and final netlists | `make check-reset` |
| Utilization over the area left by SRAMs and halos | 52% at placement | 52.1% placed (run r03), 61.8% final | `scripts/check_floorplan.py` |
| Outline aspect ratio | 1.4:1 | 1.37:1 | sign-off placement |
| Cells | about 33,000 | 39,256 synthesized (buffers and ties aside), 54,054 placed | sign-off size, placement |
| Router violations, DRC, LVS, antennas | none | 0, 0, clean, clean | sign-off routing, drc, lvs, antenna |
| Final netlist equal to the RTL | equivalent | equivalent | sign-off equiv and rtl |

Open items, each listed in `signoff/pending`: clock insertion over its
target, and the planned clock trunk. At the
smallest allowed lag count (run r01) synthesis gives 39,256 logic cells,
19% above the planned 33,000, and with buffers, ties, the clock tree and
repair the routed block holds 54,054 cells.

## RTL freeze

The RTL is frozen at commit 8a29bbe, with `NUM_LAGS` = 3. Its last change
before freeze held the sample operands still between bursts, because run
r06 missed the idle power limit (`runs/r07_idle_power.rst`). Later RTL changes
need a reason from a report, a review or a failing test, and coverage runs
in CI. The outline, derived in `doc/physical.rst` (section 1.1) from the
first placement so that standard cells take 52% of the area that the SRAMs
and their halos leave, is listed below.

| Quantity | Value |
|---|---|
| Die | 1,839.36 x 1,341.90 um, 2,468,237 um2, aspect 1.37:1 |
| Core | 1,820.16 x 1,319.22 um (3,792 sites x 349 rows), 2,401,191 um2 |
| Area left by the SRAMs and halos | 1,627,356 um2 |
| Utilization of that area | 52.1% placed (run r03), 61.8% final (run r08) |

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
| `tools/` | tool command lines, the synthesis script and tool notes |

## Building and testing

The test command is

    make ci

It runs the model's checks, compares the committed cases with the model,
runs every testbench run in the simulator, runs the sign-off's function
checks (design, bench, coverage, mutants), builds the flow through
placement, checks the floorplan and scan targets, proves the placed netlist
equal to the RTL, and runs the sign-off's early constraint checks.

`make finish` builds the block to GDS (`build/eco/bce_top.gds`, about ten
minutes on 8 threads), `make views` writes the hand-off views into
`build/views/` (GDS, LEF, Liberty for the slow, typical and fast corners,
netlist, SPEF and SDC), and `make own-checks` runs the scan shift, reset,
clock tree and power checks on the final layout. Other targets: `make synth`,
`make place`, `make sim`, `make cases`, `make lec`, `make check-floorplan`.

The build needs the installed sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`, with the OpenROAD flow's platform files under `$FLOW_HOME`.
Only a `SIGNOFF PASS` of `signoff run signoff/bce.toml` signs the block off.
