# ----------------------------------------------------------------------------
# corner_views.tcl  One corner's views and wire RC for a check
# ----------------------------------------------------------------------------

# A check session loads one corner only, as sign-off does, so that no figure
# mixes the arcs of the two corners.

source flow/settings.tcl
if {![file exists $tech_dir/tech.tcl]} {
    puts "FAIL $tech_dir/tech.tcl does not exist (make tech)"
    exit 1
}
source $tech_dir/tech.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : $threads}]

proc corner_full_name {corner} {
    return [set ::${corner}_corner]
}

proc read_corner_views {corner} {
    global tech_lef cell_lefs ram_lef
    if {$corner ni {slow fast}} {
        puts "FAIL corner '$corner' is neither slow nor fast"
        exit 1
    }
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $ram_lef
    define_corners $corner
    foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
}

# The flow's layer and wire RC hold both corners, so only this corner's
# lines run
proc set_corner_rc {corner} {
    set layer_lines 0
    set wire_lines 0
    foreach line [split [info body set_estimate_rc] "\n"] {
        if {[regexp "^\\s*set_layer_rc +-corner +$corner " $line]} {
            eval $line
            incr layer_lines
        } elseif {[regexp "^\\s*set_wire_rc +-corner +$corner " $line]} {
            eval $line
            incr wire_lines
        }
    }
    if {$layer_lines == 0 || $wire_lines < 2} {
        puts "FAIL $layer_lines layer RC and $wire_lines wire RC lines for the $corner corner in tech.tcl"
        exit 1
    }
}

# Functional constraints as sign-off reads them, with the tree built
proc read_signoff_constraints {} {
    global func_sdc
    set ::clock_tree_built 1
    set ::flow_scan_free 0
    read_sdc $func_sdc
}

# Reads a SPEF and returns the number of warnings, each a name that the
# database does not have
proc read_spef_counted {spef} {
    utl::teeStringBegin
    read_spef $spef
    set log [utl::teeStringEnd]
    return [regexp -all -line {^\[WARNING STA-\d+\]} $log]
}
