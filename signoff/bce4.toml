# ============================================================================
# bce4.toml  Sign-off of the four-lag derivative bce4
# ============================================================================

include = "signoff/bce4.limits.toml"
name    = "bce4"
design  = "build/bce4/src/design.json"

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
synth = "build/bce4/synth/bce_top.v"
def   = "build/bce4/eco/bce_top.def"
gds   = "build/bce4/eco/bce_top.gds"

# ----------------------------------------------------------------------------
# Second bench
# ----------------------------------------------------------------------------
# The design's bench keeps the release's twelve runs, the most that it may
# hold. The coalescing runs, the scorer's replacement run and the runs of the
# TRACK bit are a second bench of the same testbench, on the four-lag cases
# of the copy's model.
[[extra_bench]]
top      = "bce_tb"
files    = ["build/bce4/src/rtl/bce_pkg.sv", "build/bce4/src/tb/bce_tb.sv"]
plusargs = ["+test=coalesce +cases=build/bce4/src/tests/cases",
            "+test=coalesce_reset +cases=build/bce4/src/tests/cases",
            "+test=irq_register", "+test=irq_level", "+test=irq_timer",
            "+test=irq_edges", "+test=irq_resets", "+test=irq_traffic",
            "+test=scorer_replaced",
            "+test=track_register", "+test=track_edges", "+test=track_irq",
            "+test=track_drop", "+test=track_coalesce", "+test=track_reset"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# A replacement that leaves the track's result valid must fail the
# replacement run on the copy, and each fault of the TRACK bit a TRACK run.
[[fault]]
patch   = "tests/faults/scorer/bce4_replace_keeps_result.patch"
command = "make bce4-sim-scorer"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/01_drop_masks_track.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/02_coalescing_gates_track.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/03_clear_wins.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/04_irq_next_track.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/05_unit_gate_track.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/06_read_enable_track.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/07_read_status_track.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/08_id_version.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/09_reset_keeps_track.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/10_track_late.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/11_track_every_write.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/12_clear_bits_3_0.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

[[fault]]
patch   = "tests/faults/track/13_enable_write_bits_3_0.patch"
command = "make bce4-sim-track"
says    = ": FAIL"

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------
# The abstract, the timing models and the spare list in views/bce4 are those
# of the bce4 build, and make bce4-views must write the same again.
[[rebuilt]]
committed = "views/bce4/bce_top.lef"
built     = "build/bce4/views/bce_top.lef"

[[rebuilt]]
committed = "views/bce4/bce_top_*.lib"
built     = "build/bce4/views/bce_top_*.lib"

# Spare cells with their positions and each spare flop's clock, for a later
# metal-only fix
[[rebuilt]]
committed = "views/bce4/bce_top_spares.txt"
built     = "build/bce4/views/bce_top_spares.txt"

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
