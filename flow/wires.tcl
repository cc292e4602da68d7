# ============================================================================
# wires.tcl  Wire and via parasitics of the layout stages
# ============================================================================

set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ----------------------------------------------------------------------------
# RC corner factors
# ----------------------------------------------------------------------------
set rc_factors {}
set factor_file [open flow/rc_corners.mk]
foreach {line corner factor} [regexp -all -inline -line {^RC_FACTOR_(\w+)\s*:=\s*([0-9.]+)\s*$} [read $factor_file]] {
    dict set rc_factors $corner $factor
}
close $factor_file
foreach corner {slow fast} {
    if {![dict exists $rc_factors $corner]} { error "wires: no RC_FACTOR_$corner in flow/rc_corners.mk" }
}

# ----------------------------------------------------------------------------
# Cut resistances of the technology LEF
# ----------------------------------------------------------------------------
# Returns {layer ohms ...} for every cut layer of the database, read from the
# technology LEF by layer.
proc lef_cut_resistances {} {
    set technology [lindex [kit_lefs] 0]
    set source [open $technology]
    set text [read $source]
    close $source

    set found {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set name [$layer getName]
        if {![regexp -indices -line "^LAYER\\s+$name\\s*\$" $text start]
            || ![regexp -indices -line -start [lindex $start 1] "^END\\s+$name\\s*\$" $text end]} {
            error "wires: no LAYER $name in $technology"
        }
        set body [string range $text [lindex $start 1] [lindex $end 0]]
        if {![regexp {(?n)^\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            error "wires: no RESISTANCE for the cut layer $name in $technology"
        }
        lappend found $name $ohms
    }
    if {![llength $found]} { error "wires: no cut layer in the database" }
    return $found
}

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------
# The release takes the platform's values, whose cut layers stand at a tenth
# of the LEF's resistance. A level with wire_model "signoff" takes the LEF's
# cut resistances, and the platform's layer values, fitted to the kit's
# extraction rules at nominal, with capacitance scaled as sign-off scales it
# at each corner. A stage without corners takes the slow factor.
proc set_stage_wires {{scenes {}}} {
    if {$::wire_model eq "platform"} {
        uplevel #0 [list source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
        return
    }
    if {$::wire_model ne "signoff"} { error "wires: unknown wire model $::wire_model" }

    foreach {layer ohms} [lef_cut_resistances] {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    foreach scene [expr {[llength $scenes] ? $scenes : {{}}}] {
        set factor [dict get $::rc_factors [expr {$scene eq "" ? "slow" : $scene}]]
        set corner [expr {$scene eq "" ? {} : [list -corner $scene]}]
        dict for {layer values} $::layer_rc {
            lassign $values resistance capacitance
            set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        foreach {kind values} $::wire_rc {
            lassign $values resistance capacitance
            set_wire_rc {*}$corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extracts the routed block into SPEF and has the timer read it. With the
# wire model "signoff", each corner gets its own file with capacitance
# scaled by the corner's factor, as sign-off's extraction has it, and by the
# level's extraction factor. The corner files are written from the nominal
# one in the session that extracts, and a later stage reads them as they are.
proc corner_spef {spef scene} {
    return [file rootname $spef]_$scene.spef
}

proc read_wires {spef} {
    if {$::wire_model eq "platform"} {
        if {$::extraction_factor != 1} { error "wires: an extraction factor needs the wire model signoff" }
        read_spef $spef
        return
    }
    foreach scene {slow fast} {
        if {![file exists [corner_spef $spef $scene]]} { error "wires: no [corner_spef $spef $scene] beside $spef" }
        read_spef -corner $scene [corner_spef $spef $scene]
    }
}

proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    if {$::wire_model ne "platform"} {
        foreach scene {slow fast} {
            set factor [expr {[dict get $::rc_factors $scene] * $::extraction_factor}]
            exec python3 flow/spef_corner.py --corner $scene --factor $factor $spef [corner_spef $spef $scene]
        }
    }
    read_wires $spef
}
