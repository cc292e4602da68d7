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

The picture shows the routed block of run r06 (1,839 x 1,342 um die): three
lag-line SRAMs at the east, the record store and template table on the north
edge, and the clock and sample pins at the southwest corner.

## Status

The full sign-off of the routed GDS gives `SIGNOFF PASS` (run r06), in both
modes at every corner. One requirement that sign-off does not measure is
missed: idle standard-cell power is 21.2% of the sustained
workload's, against 18%. The clock insertion delay is over its 2.0 ns target,
within the 2.7 ns limit, and the planned clock trunk is not built.

The block is one flat level, so the sign-off's timing is its flat timing.
The targets and the measured results are listed below. Figures come from
run r06 on commit f3bf7dc (RTL of commit c077142): the full `signoff run signoff/bce.toml`
(both modes, slow and fast corners, extracted parasitics, 5% OCV) and the
project's own checks (`make own-checks`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.000 | sign-off bench, `FIGURE samples_per_cycle` |
| Record written after burst end | 40 cycles | 30 cycles, checked on every record | testbench, all runs |
| Bit-exact against the model | all records and reads | 12 of 12 runs pass, RTL and both netlists | sign-off bench and gatesim |
| Coverage, lines and branches | 90% | 100%, 99.8% | sign-off coverage |
| Mutants caught, all and control logic | 85%, 70% | 90% (27 of 30), 85% (17 of 20) | sign-off mutants |
| Setup, function mode, slow / typ / fast | 0 ns | +0.640 / +2.253 / +2.943 ns | sign-off slack |
| Hold, function mode, slow / typ / fast | 0 ns | +0.305 / +0.169 / +0.084 ns | sign-off slack |
| Setup and hold, shift mode | 0 ns | +7.655 ns, +0.084 ns | sign-off slack |
| Clock insertion per domain, slow corner | 2.0 ns target, 2.7 ns limit | 2.254 ns `clk_core`, 2.378 ns `clk_axi` (target missed) | `make check-clock-tree` |
| Clock skew per domain, slow corner | 0.4 ns target, 0.6 ns limit | 0.325 ns `clk_core`, 0.072 ns `clk_axi` | `make check-clock-tree` |
| Clock skew at port registers | 0.5 ns | 0.136 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.043% VDD, 0.050% VSS | sign-off ir |
| Idle power, of full load | 18% | 21.2% (6.47 of 30.56 mW), missed | `make check-power` |
| 30% occupancy power, of full load | 50% | 48.1% (14.69 of 30.56 mW) | `make check-power` |
| Flops behind clock gates | 85% | 99.9% (4 of 7,736 free) | `scripts/gated_share.py` on the final netlist |
| Scan chains | 8, shift through each | 8 chains pass (1,082 to 1,085 flops x 7, 155) | `make check-scan-shift` |
| Control outputs after reset from X | none unknown | none, synthesized and final netlists | `make check-reset` |
| Utilization over the area left by SRAMs and halos | 52% at placement | 52.1% placed, 61.0% final | `scripts/check_floorplan.py` |
| Outline aspect ratio | 1.4:1 | 1.37:1 | sign-off placement |
| Cells | about 33,000 | 38,013 synthesized (buffers and ties aside), 52,169 placed | sign-off size, placement |
| Router violations, DRC, LVS, antennas | none | 0, 0, clean, clean | sign-off routing, drc, lvs, antenna |
| Final netlist equal to the RTL | equivalent | equivalent | sign-off equiv and rtl |

Open items, each listed in `signoff/pending`: idle power, clock insertion
over its target, and the planned clock trunk. At the smallest allowed lag
count (run r01) synthesis gives 38,013 logic cells, 15% above the planned
33,000, and with buffers, ties, the clock tree and repair the routed block
holds 52,169 cells.

## RTL freeze

The RTL is frozen at commit c077142, with `NUM_LAGS` = 3. Later RTL changes
need a reason from a report, a review or a failing test, and coverage runs
in CI. The outline, derived in `doc/physical.rst` (section 1.1) from the
first placement so that standard cells take 52% of the area that the SRAMs
and their halos leave, is listed below.

| Quantity | Value |
|---|---|
| Die | 1,839.36 x 1,341.90 um, 2,468,237 um2, aspect 1.37:1 |
| Core | 1,820.16 x 1,319.22 um (3,792 sites x 349 rows), 2,401,191 um2 |
| Area left by the SRAMs and halos | 1,627,356 um2 |
| Utilization of that area | 52.1% placed (run r03), 61.0% final (run r06) |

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
