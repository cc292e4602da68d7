# ============================================================================
# check_views.tcl  Hand-off views read as the chip top reads them
# ============================================================================

set views   $::env(BCE_VIEWS)
set out     $::env(BCE_VIEWS_OUT)
set step    $::env(BCE_VIEWS_STEP)
set corners {slow typ fast}
if {$step ni {flat check}} { error "views: unknown step $step" }

source flow/kit.tcl
file mkdir $out

proc fail {message} {
    puts "views: FAIL  $message"
    incr ::failures
}
set failures 0

# Worst slack of the paths that start or end at a port, or "none" where no
# path is constrained, and the clocks at the other end of those paths
proc port_timing {port side delay scene} {
    set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {$scene ne ""} { lappend options -scenes $scene }
    set other [expr {$side eq "from" ? "endpoint_clock" : "startpoint_clock"}]
    set worst none
    set clocks {}
    foreach end [find_timing_paths -$side [get_ports $port] {*}$options] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
        set clock [get_property $end $other]
        if {$clock ne "" && [get_name $clock] ni $clocks} { lappend clocks [get_name $clock] }
    }
    return [list $worst $clocks]
}

# The views SDC bounds the reset pins by set_max_delay -ignore_clock_latency,
# which no arc of a model can carry, so both sessions drop that bound and time
# the resets as recovery against their clock. Removal stays false, as the
# model was written without removal arcs.
proc time_resets_as_recovery {} {
    set reset_ports [get_ports {rst_core_n rst_axi_n}]
    unset_path_exceptions -from $reset_ports
    set_false_path -hold -from $reset_ports
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
# The declarations of module bce_top, in order: {name direction msb lsb}
proc netlist_ports {file} {
    set source [open $file]
    set text [read $source]
    close $source
    if {![regexp -indices {module\s+bce_top\s*\(} $text start]} {
        error "views: no module bce_top in $file"
    }
    set end [string first "endmodule" $text [lindex $start 1]]
    set body [string range $text [lindex $start 1] $end]
    set ports {}
    foreach {all direction range msb lsb names} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);} $body] {
        foreach name [split [string map {, " "} $names]] {
            if {$name eq ""} continue
            if {$range eq ""} { set msb ""; set lsb "" }
            lappend ports [list $name $direction $msb $lsb]
        }
    }
    if {![llength $ports]} { error "views: no port declarations in module bce_top of $file" }
    return $ports
}

proc port_bits {port} {
    lassign $port name direction msb lsb
    if {$msb eq ""} { return [list $name] }
    set bits {}
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

set netlist $views/bce_top.v
set ports   [netlist_ports $netlist]
set netlist_bits [concat {*}[lmap port $ports {port_bits $port}]]
set clock_ports {clk_core clk_axi}
set data_bits {}
foreach port $ports {
    if {[lindex $port 0] in $clock_ports} continue
    lappend data_bits {*}[port_bits $port]
}

# ============================================================================
# Flat timing of the routed block at one corner
# ============================================================================
# The port budgets count from the clock pins in both sessions, since the
# model session has no register to name as the reference pin.
if {$step eq "flat"} {
    set corner $::env(BCE_CORNER)
    foreach liberty [corner_liberty $corner] {
        read_liberty $liberty
    }
    read_verilog $netlist
    link_design bce_top
    read_spef $::env(BCE_VIEWS_SPEF)
    read_sdc $out/ports.sdc
    set_propagated_clock [all_clocks]
    time_resets_as_recovery

    # Written under another name first, so that a session that stops half way
    # leaves no timing behind
    set sink [open $out/flat_$corner.txt.part w]
    foreach bit $data_bits {
        set side [expr {[get_property [get_ports $bit] direction] eq "input" ? "from" : "to"}]
        lassign [port_timing $bit $side max ""] setup setup_clocks
        lassign [port_timing $bit $side min ""] hold hold_clocks
        puts $sink [list slack $bit setup $setup hold $hold clocks [lsort -unique [concat $setup_clocks $hold_clocks]]]
    }

    # Cell pins on each port net, for the antenna figures of the abstract
    foreach bit $netlist_bits {
        foreach pin [get_pins -quiet -of_objects [get_nets $bit]] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            puts $sink [list load $bit $cell [get_property $pin lib_pin_name] [get_property $pin direction]]
        }
    }
    close $sink
    file rename -force $out/flat_$corner.txt.part $out/flat_$corner.txt
    puts "views: flat timing at $corner written to $out/flat_$corner.txt"
    exit
}

# ============================================================================
# The block as the chip top sees it
# ============================================================================
set lef [expr {[info exists ::env(BCE_VIEWS_LEF)] ? $::env(BCE_VIEWS_LEF) : "$views/bce_top.lef"}]
set liberty_dir [expr {[info exists ::env(BCE_VIEWS_LIBERTY)] ? $::env(BCE_VIEWS_LIBERTY) : $views}]

# One-instance top with the block's port names
set top [open $out/chip_top.v w]
puts $top "module chip_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $top [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $top "  bce_top u_bce ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $top "endmodule"
close $top

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $lef
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $liberty_dir/bce_top_$corner.lib
}
read_verilog $out/chip_top.v
link_design chip_top

# The derates of the views SDC apply at the top as well. The model's setup and
# hold arcs carry the block's own derates, but its clock-to-output arcs carry
# none and come out up to 0.2 ns early at the slow corner without them.
read_sdc $out/ports.sdc
set_propagated_clock [all_clocks]
time_resets_as_recovery

set master [[ord::get_db] findMaster bce_top]
if {$master eq "NULL"} { error "views: $lef has no macro bce_top" }

# ----------------------------------------------------------------------------
# Ports against the LEF
# ----------------------------------------------------------------------------
set lef_bits {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach port $ports {
    lassign $port name direction msb lsb
    foreach bit [port_bits $port] {
        if {![dict exists $lef_bits $bit]} {
            fail "lef: no pin $bit"
        } elseif {[dict get $lef_bits $bit] ne $direction} {
            fail "lef: $bit is [dict get $lef_bits $bit] in the LEF, $direction in the netlist"
        }
    }
}
dict for {bit direction} $lef_bits {
    if {$bit ni $netlist_bits} { fail "lef: pin $bit is not a port of the netlist" }
}

# ----------------------------------------------------------------------------
# Ports against each corner's Liberty
# ----------------------------------------------------------------------------
foreach corner $corners {
    set cell [get_lib_cells -quiet bce_top_$corner/bce_top]
    if {$cell eq ""} {
        fail "liberty: no cell bce_top in library bce_top_$corner"
        continue
    }
    set liberty_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set liberty_port [$iterator next]
        if {[$liberty_port is_pwr_gnd]} continue
        set width 0
        if {[$liberty_port is_bus]} {
            set members [$liberty_port member_iterator]
            while {[$members has_next]} { $members next; incr width }
            $members finish
        }
        dict set liberty_ports [get_name $liberty_port] [list [get_property $liberty_port direction] $width]
    }
    $iterator finish
    foreach port $ports {
        lassign $port name direction msb lsb
        set width [expr {$msb eq "" ? 0 : abs($msb - $lsb) + 1}]
        if {![dict exists $liberty_ports $name]} {
            fail "liberty $corner: no port $name"
            continue
        }
        lassign [dict get $liberty_ports $name] liberty_direction liberty_width
        if {$liberty_direction ne $direction} {
            fail "liberty $corner: $name is $liberty_direction, $direction in the netlist"
        }
        if {$liberty_width != $width} {
            fail "liberty $corner: $name is $liberty_width bits wide, $width in the netlist"
        }
    }
    foreach name [dict keys $liberty_ports] {
        if {$name ni [lmap port $ports {lindex $port 0}]} { fail "liberty $corner: port $name is not in the netlist" }
    }
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
# The edge of every port comes from the port table of the interface
# specification, whose columns are found from its rule line.
proc specified_edges {file} {
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set rule [lsearch -regexp $lines {^=+  ===  =====  }]
    if {$rule < 0 || ![regexp {^\s*Port\s.*\sEdge\s} [lindex $lines $rule+1]]} {
        error "views: no port table with an Edge column in $file"
    }
    set columns {}
    foreach span [regexp -all -inline -indices {=+} [lindex $lines $rule]] {
        lappend columns [string trim [string range [lindex $lines $rule+1] {*}$span]]
    }
    set edge_span  [lindex [regexp -all -inline -indices {=+} [lindex $lines $rule]] [lsearch $columns Edge]]
    set edges {}
    foreach line [lrange $lines $rule+3 end] {
        if {[string match "====*" $line]} break
        if {[regexp {^``(\w+)``} $line -> name]} {
            dict set edges $name [string trim [string range $line {*}$edge_span]]
        }
    }
    if {![dict size $edges]} { error "views: the port table of $file has no rows" }
    return $edges
}

set edges  [specified_edges doc/interface.rst]
set width  [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set bit  [$mterm getName]
    set name [regsub {\[\d+\]$} $bit ""]
    if {![dict exists $edges $name]} {
        fail "edge: $name has no edge in doc/interface.rst"
        continue
    }
    set box [$mterm getBBox]
    set edge none
    if {[$box xMin] == 0}       { set edge west }
    if {[$box xMax] == $width}  { set edge east }
    if {[$box yMax] == $height} { set edge north }
    if {[$box yMin] == 0}       { set edge south }
    if {$edge ne [dict get $edges $name]} {
        fail "edge: $bit lies on the $edge edge, not the [dict get $edges $name] edge"
    }
}

# ----------------------------------------------------------------------------
# Antenna figures
# ----------------------------------------------------------------------------
# {macro {pin {keyword total}}} from the text of LEF files, summed over layers
proc lef_antenna {files} {
    set found {}
    foreach file $files {
        set source [open $file]
        set macro ""
        set pin ""
        foreach line [split [read $source] \n] {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO     { set macro [lindex $words 1]; set pin "" }
                PIN       { set pin [lindex $words 1]; dict set found $macro $pin DIRECTION "" }
                DIRECTION { if {$pin ne ""} { dict set found $macro $pin DIRECTION [lindex $words 1] } }
                END       { if {[lindex $words 1] eq $pin} { set pin "" } }
                default {
                    set keyword [lindex $words 0]
                    if {$pin ne "" && [string match ANTENNA*AREA $keyword]} {
                        dict update found $macro entry {
                            dict set entry $pin $keyword \
                                [expr {([dict exists $entry $pin $keyword] ? [dict get $entry $pin $keyword] : 0) + [lindex $words 1]}]
                        }
                    }
                }
            }
        }
        close $source
    }
    return $found
}

proc figure {dictionary args} {
    expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0}
}

# What each port net reaches inside the block: the gate and diffusion areas
# of every cell pin on it. Both are summed for each pin, whatever its
# direction, since an antenna diode's input pin has diffusion area only.
set cell_figures [lef_antenna [lrange [kit_lefs] 1 end]]
set reached {}
set source [open $out/flat_slow.txt]
foreach line [split [read $source] \n] {
    if {[lindex $line 0] ne "load"} continue
    lassign $line - bit cell pin
    if {![dict exists $cell_figures $cell $pin]} {
        fail "antenna: no LEF pin $cell $pin on port net $bit"
        continue
    }
    foreach keyword {ANTENNAGATEAREA ANTENNADIFFAREA} {
        dict set reached $bit $keyword [expr {[figure $reached $bit $keyword] + [figure $cell_figures $cell $pin $keyword]}]
    }
}
close $source

set block_figures [lef_antenna [list $lef]]
set antenna_pins 0
foreach bit $netlist_bits {
    if {![dict exists $lef_bits $bit]} continue
    set direction [dict get $lef_bits $bit]
    set needed [expr {$direction eq "input" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    if {![dict exists $block_figures bce_top $bit $needed]} {
        fail "antenna: $direction pin $bit has no $needed"
        continue
    }
    foreach keyword {ANTENNAGATEAREA ANTENNADIFFAREA} {
        set given  [figure $block_figures bce_top $bit $keyword]
        set inside [figure $reached $bit $keyword]
        if {abs($given - $inside) > 1e-4} {
            fail [format "antenna: %s %s %.4f um2, the cells on its net have %.4f um2" $bit $keyword $given $inside]
        }
    }
    incr antenna_pins
}
puts "views: antenna figures of $antenna_pins signal pins checked against the cells on their nets"

# ----------------------------------------------------------------------------
# Boundary arcs and timing against the flat block
# ----------------------------------------------------------------------------
# With several corners loaded, the timer takes an arc that one corner's model
# lacks from another corner's model, so every model's arcs are listed first.
# The models of run r08 differ from the flat block by 7 ps at most, on the AXI
# ready outputs at the slow corner, so 20 ps leaves room for interpolation in
# the model's tables and still finds a lost or misplaced arc.
set tolerance 0.020

foreach corner $corners {
    set flat {}
    set source [open $out/flat_$corner.txt]
    foreach line [split [read $source] \n] {
        if {[lindex $line 0] eq "slack"} { dict set flat [lindex $line 1] [lrange $line 2 end] }
    }
    close $source

    set arcs {}
    set cell [get_lib_cells -quiet bce_top_$corner/bce_top]
    foreach arc_set [expr {$cell eq "" ? {} : [$cell timing_arc_sets]}] {
        if {[$arc_set from] eq "NULL"} continue
        dict lappend arcs [get_name [$arc_set to]] [list [$arc_set role] [get_name [$arc_set from]]]
    }
    foreach bit $data_bits {
        if {![dict exists $flat $bit]} continue
        set needed [expr {[get_property [get_ports $bit] direction] eq "input" ? {setup hold} : {{Reg Clk to Q} {Reg Clk to Q}}}]
        foreach check {setup hold} role $needed {
            if {[dict get $flat $bit $check] eq "none"} continue
            foreach clock [dict get $flat $bit clocks] {
                if {[list $role $clock] ni [figure $arcs $bit]} {
                    fail "liberty $corner: no $role arc from $clock to $bit"
                }
            }
        }
    }

    set worst {setup 0 hold 0}
    set compared 0
    foreach bit $data_bits {
        if {![dict exists $flat $bit]} {
            fail "timing $corner: no flat timing of $bit"
            continue
        }
        set side [expr {[get_property [get_ports $bit] direction] eq "input" ? "from" : "to"}]
        foreach {check delay} {setup max hold min} {
            set block_slack [dict get $flat $bit $check]
            set model_slack [lindex [port_timing $bit $side $delay $corner] 0]
            if {$block_slack eq "none" && $model_slack eq "none"} continue
            if {$model_slack eq "none"} {
                fail "timing $corner: no $check arc of $bit in the model, flat slack $block_slack ns"
                continue
            }
            if {$block_slack eq "none"} {
                fail "timing $corner: the model times $check of $bit, the flat block does not"
                continue
            }
            set difference [expr {$model_slack - $block_slack}]
            if {abs($difference) > abs([dict get $worst $check])} { dict set worst $check $difference }
            if {abs($difference) > $tolerance} {
                fail [format "timing %s: %s slack of %s is %.3f ns in the model, %.3f ns flat" \
                    $corner $check $bit $model_slack $block_slack]
            }
            incr compared
        }
    }
    puts [format "FIGURE views_arcs %s: %d port checks, largest difference setup %+.4f ns, hold %+.4f ns" \
        $corner $compared [dict get $worst setup] [dict get $worst hold]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "views: FAIL ($failures findings) on $lef and $liberty_dir"
    exit 1
}
puts "views: PASS on $lef and $liberty_dir"
