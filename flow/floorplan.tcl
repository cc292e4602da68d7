# ============================================================================
# floorplan.tcl  Outline, SRAM placement, halos and tracks
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
set build $::env(BCE_BUILD)

foreach lef $lef_files {
    read_lef $lef
}

read_verilog $build/synth/bce_top.v
link_design bce_top
read_constraints constraints/bce_flow.sdc

if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "floorplan: the constraints leave endpoints or registers untimed"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0     $core_margin_x
set core_y0     $core_margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Metal1 to Metal5 follow the cell grid (site width across, a ninth of the row
# height up), which the kit's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Placement prices every net on the signal layers. The clock trunks move up
# to their own layers from the tree stage on.
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------------
# SRAMs by master
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {block master_name} {
    set master [[$block getDataBase] findMaster $master_name]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macros sit on the site and row grid, rounded down, so that rows end cleanly
# at their edges.
proc snap_x {x} { expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width} }
proc snap_y {y} { expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height} }

proc place_sram {inst x y orient} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($::macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "  %-50s %-4s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

set lag_lines [macros_of $block $lag_master]
set records   [macros_of $block $record_master]
set tables    [macros_of $block $table_master]
if {[llength $lag_lines] < 3 || [llength $lag_lines] > 6 || [llength $records] != 1 || [llength $tables] != 1} {
    error "floorplan: expected 3 to 6 lag lines, one record store and one template table;\
           found [llength $lag_lines], [llength $records] and [llength $tables]"
}

# ----------------------------------------------------------------------------
# Lag lines
# ----------------------------------------------------------------------------
# The lower row is mirrored and the upper row upright, so every pin row faces
# one horizontal channel. Columns fill from the east edge, and an odd lag count
# leaves the lower row one short at its west end.
lassign [master_size $block $lag_master] lag_width lag_height
set lag_count    [llength $lag_lines]
set lag_columns  [expr {($lag_count + 1) / 2}]
set lower_count  [expr {$lag_count - $lag_columns}]
set lower_y      $core_y0
set upper_y      [expr {$core_y0 + ceil(($lag_height + $lag_channel) / $row_height) * $row_height}]
set block_west   [snap_x [expr {$core_x1 - $lag_columns * $lag_width - ($lag_columns - 1) * $lag_column_gap}]]
if {$block_west < $core_x0 + 300.0} {
    error "floorplan: $lag_count lag lines need a wider core"
}

proc column_x {column} {
    global block_west lag_width lag_column_gap
    snap_x [expr {$block_west + $column * ($lag_width + $lag_column_gap)}]
}

puts "Lag lines"
if {[info exists lag_slots]} {
    # A level's settings may give each lag line its slot by lag index.
    if {[dict size $lag_slots] != $lag_count} {
        error "floorplan: lag_slots names [dict size $lag_slots] slots for $lag_count lag lines"
    }
    foreach inst $lag_lines {
        if {![regexp {gen_lag\\?\[([0-9]+)\\?\]} [$inst getName] -> lag]} {
            error "floorplan: no lag index in [$inst getName]"
        }
        if {![dict exists $lag_slots $lag]} { error "floorplan: no slot for lag line $lag" }
        lassign [dict get $lag_slots $lag] column row
        switch -- $row {
            lower   { place_sram $inst [column_x $column] $lower_y MX }
            upper   { place_sram $inst [column_x $column] $upper_y R0 }
            default { error "floorplan: lag line $lag in row $row" }
        }
    }
} else {
    set index 0
    for {set column [expr {$lag_columns - $lower_count}]} {$column < $lag_columns} {incr column} {
        place_sram [lindex $lag_lines $index] [column_x $column] $lower_y MX
        incr index
    }
    for {set column 0} {$column < $lag_columns} {incr column} {
        place_sram [lindex $lag_lines $index] [column_x $column] $upper_y R0
        incr index
    }
}

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------
# Both macros stand against the north edge with their pins facing south. The
# record store sits over the lag block and the template table at the west
# end, and the record and AXI pins use the gap between them.
lassign [master_size $block $record_master] record_width record_height
lassign [master_size $block $table_master] table_width table_height
set record_x [snap_x [expr {$core_x1 - $record_width}]]
set table_x  $core_x0
if {$record_x - ($table_x + $table_width) < $north_gap_min} {
    error "floorplan: the gap between the north macros is under $north_gap_min um"
}

puts "North strip"
place_sram [lindex $records 0] $record_x [snap_y [expr {$core_y1 - $record_height}]] R0
place_sram [lindex $tables 0]  $table_x  [snap_y [expr {$core_y1 - $table_height}]]  R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
proc add_blockage {block x0 y0 x1 y1 soft} {
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} { $blockage setSoft }
}

# Hard keep-outs under the halos, so that no cell is placed there by any step.
foreach inst [concat $lag_lines $records $tables] {
    set box [$inst getBBox]
    add_blockage $block \
        [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}] 0
}

# The channel's west mouth carries the rotated sample in and the lag results
# out, so the placer leaves it to wires and repair buffers.
set channel_y0 [expr {$lower_y + $lag_height + $macro_halo}]
set channel_y1 [expr {$upper_y - $macro_halo}]
add_blockage $block [expr {$block_west - $macro_halo}] $channel_y0 \
    [expr {$block_west - $macro_halo + $mouth_depth}] $channel_y1 1

# With an odd lag count the channel also opens to the south under the upper row.
if {$lower_count < $lag_columns} {
    set gap_x1 [expr {[column_x [expr {$lag_columns - $lower_count}]] - $macro_halo}]
    add_blockage $block [expr {$block_west - $macro_halo}] $channel_y0 $gap_x1 \
        [expr {$channel_y0 + $mouth_depth}] 1
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set srams [concat $lag_lines $records $tables]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "floorplan: [$inst getName] is turned [$inst getOrient]"
    }
    foreach other $srams {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# Cut the rows under the SRAMs and their halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Utilization estimate
# ----------------------------------------------------------------------------
# The outline is sized for 52% of the area that the SRAMs and halos leave,
# counted after scan replacement (15 um2 more a flop) and after tree and repair
# (15% more area). The estimate is printed for each new netlist.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]} { incr flops }
}
set placed_area [expr {($cell_area + 15.0 * $flops) * 1.15}]
puts [format "Utilization: %.0f um2 of cells with %d flops in %.0f um2 of rows, %.1f%% now and about %.1f%% placed" \
    $cell_area $flops $row_area [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * $placed_area / $row_area}]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
file mkdir $build/floorplan
write_db  $build/floorplan/bce_top.odb
write_def $build/floorplan/bce_top.def
