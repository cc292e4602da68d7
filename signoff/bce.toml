# ============================================================================
# bce.toml  Sign-off configuration of bce_top
# ============================================================================

include = "signoff/bce.limits.toml"
design  = "design.json"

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
[files]
synth = "build/synth/bce_top.v"
def   = "build/eco/bce_top.def"
gds   = "build/eco/bce_top.gds"

# ----------------------------------------------------------------------------
# Second bench
# ----------------------------------------------------------------------------
# The design's bench holds the twelve runs that it may hold. The coalescing
# runs and the scorer's replacement run are a second bench of the same
# testbench.
[[extra_bench]]
top      = "bce_tb"
files    = ["rtl/bce_pkg.sv", "tb/bce_tb.sv"]
plusargs = ["+test=coalesce", "+test=coalesce_reset",
            "+test=irq_register", "+test=irq_level", "+test=irq_timer",
            "+test=irq_edges", "+test=irq_resets", "+test=irq_traffic",
            "+test=scorer_replaced"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# A replacement that leaves the track's result valid must fail the
# replacement run, and each fault of the coalescing logic a coalescing run.
[[fault]]
patch   = "tests/faults/scorer/01_replace_keeps_result.patch"
command = "make sim-scorer"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/01_flush_level_strict.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/02_flush_holdoff_inverted.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/03_flush_guard_count.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/04_timer_end_late.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/05_level_zero_stored.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/06_count_gate_completion.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/07_timer_gate_running.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/08_unit_gate_timer.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/09_decode_word18.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/10_read_level.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/11_id_version.patch"
command = "make sim-coalescing"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/coalescing/12_level_reset.patch"
command = "make sim-coalescing"
says    = ": FAIL"

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------
# The abstract and the timing models in views/ are those of the release
# build, and make views must write the same again.
[[rebuilt]]
committed = "views/bce_top.lef"
built     = "build/views/bce_top.lef"

[[rebuilt]]
committed = "views/bce_top_*.lib"
built     = "build/views/bce_top_*.lib"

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
