# ============================================================================
# bce_eco11.toml  Sign-off of release 1.1, the coalescing ECO
# ============================================================================

include = "signoff/bce.limits.toml"
name    = "bce_eco11"
design  = "build/eco11/src/design.json"

# clk_axi is clk_core divided by two outside the block, on the same rising edge.
related_clocks = [["clk_core", "clk_axi"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bce_shift.sdc"]

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
# The reference of the equivalence check is the patched RTL synthesized by
# the release synthesis script.
[files]
synth = "build/eco11/synth/bce_top.v"
def   = "build/eco11/route/bce_top.def"
gds   = "build/eco11/route/bce_top.gds"

# ----------------------------------------------------------------------------
# Runs of release 1.1
# ----------------------------------------------------------------------------
# The design's bench keeps release 1.0's twelve runs, the most that it may
# hold. The coalescing runs are a second bench of the same testbench: the
# irq runs drive their own bursts, and the coalesce runs read cases of the
# patched model.
[[extra_bench]]
top      = "bce_tb"
files    = ["build/eco11/src/rtl/bce_pkg.sv", "build/eco11/src/tb/bce_tb.sv"]
plusargs = ["+test=coalesce +cases=build/eco11/src/tests/cases",
            "+test=coalesce_reset +cases=build/eco11/src/tests/cases",
            "+test=irq_register", "+test=irq_level", "+test=irq_timer",
            "+test=irq_edges", "+test=irq_resets", "+test=irq_traffic"]

# ----------------------------------------------------------------------------
# Faults of the new logic
# ----------------------------------------------------------------------------
# Each patch breaks one term of the patched RTL in the build's copy. The
# coalescing runs must fail on it in the simulator, since the design's bench
# holds only release 1.0's runs.

[[fault]]
patch   = "tests/faults/eco11/01_flush_level_strict.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/02_flush_holdoff_inverted.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/03_flush_guard_count.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/04_timer_end_late.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/05_level_zero_stored.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/06_count_gate_completion.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/07_timer_gate_running.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/08_unit_gate_timer.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/09_decode_word18.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/10_read_level.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/11_id_version.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/eco11/12_level_reset.patch"
command = "make eco11-sim-coalescing"
says    = ": FAIL"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------
# Release 1.0's final layout is the start. Its ports, pins, outline and
# every placed cell stay. The exceptions are the change itself: the new
# coalescing flops and their three clock gates join the clk_core tree, the
# clock buffers of the change split the gated clocks at the fanout limit,
# and the five gates and two hold buffers of the replaced next-state cones
# of IRQ_STATUS.RECORD and the error flag are removed as dead.
[frozen]
start  = "build/eco/bce_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.coalesce_level*", "u_regs.coalesce_holdoff*", "u_regs.holdoff_carry*",
          "u_regs.pending_records*", "u_regs.holdoff_timer*",
          "u_regs.u_coalesce_gate.u_cell", "u_regs.u_pending_gate.u_cell",
          "u_regs.u_holdoff_gate.u_cell", "eco11_clock_*",
          "_45488_", "_45490_", "_64068_", "_64069_", "_67284_",
          "hold15018", "hold15630"]
reason = "release 1.1 adds 53 coalescing flops behind three new clock gates with their clock buffers, and removes the dead gates of the two replaced next-state cones"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# The change needs 53 flops, 3 clock gates, about 330 gates of the copied
# cones and 45 of the local read-data and unit-clock change. Clock, slew
# and hold buffers come on top. No release cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets of the new cells, the rewired pins and the scan links, and the
# neighbours that the router takes up again around them
[[goal]]
figure = "nets_rerouted"
max = 1200

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------
# The abstract and the timing models of release 1.1 in views/1.1 are those
# of the release build, and the views of the ECO level must be the same.
[[rebuilt]]
committed = "views/1.1/bce_top.lef"
built     = "build/eco11/views/bce_top.lef"

[[rebuilt]]
committed = "views/1.1/bce_top_*.lib"
built     = "build/eco11/views/bce_top_*.lib"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# In function mode each reset pin reaches only the two stages of its own
# synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted and released through a two-flop synchronizer in their own domain"

# In test mode the pins bypass the synchronizers and drive the domain resets,
# which the tester holds still around every capture and shift.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "test mode drives each domain reset straight from its pin; the tester changes it only with both clocks stopped"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Saturation arms that no input reaches. The bounds use |i| and |q| of at most
# 512 and D / 2^L below 1.5 for L = lg(D).
[[coverage.exclude]]
module = "bce_lag"
text   = ["rounded = scale_sign ? 16'h8000 : 16'h7FFF;",
          "end else if (half[17:15] != {3{half[17]}}) begin",
          "rounded = half[17] ? 16'h8000 : 16'h7FFF;"]
reason = "a rotated sample is at most 598 long and a lag-line sample 725, so a term is at most 6,762 and a lag field at most 10,142, well inside 16 bits signed. The first arm only sees the reset value of scale_fits"

[[coverage.exclude]]
module = "bce_record"
text   = ["assign mean_field = mean_over ? 16'hFFFF : mean_low + 16'(mean_half);",
          "assign peak_field = peak_round[16] ? 16'hFFFF : peak_round[15:0];"]
reason = "p(n) is at most 2^19, so the mean power field is at most 49,152 and the peak field at most 32,768, below the 65,535 limit"
