# ----------------------------------------------------------------------------
# common.tcl  Views, corners and constraints shared by every stage
# ----------------------------------------------------------------------------

source flow/settings.tcl
source $tech_dir/tech.tcl
set_thread_count $threads

proc read_views {} {
    global tech_lef cell_lefs ram_lef slow_libs fast_libs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $ram_lef
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
}

proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

proc apply_dont_use {} {
    global dont_use
    set_dont_use $dont_use
}

# The flow times the functional constraints with scan_en free and adds the
# stage margin to the setup uncertainty, so every report carries it.
proc read_constraints {margin_ns} {
    global func_sdc setup_uncertainty_ns
    set ::flow_scan_free 1
    read_sdc $func_sdc
    set_clock_uncertainty -setup [expr {$setup_uncertainty_ns + $margin_ns}] [all_clocks]
    set_estimate_rc
}

# The flow reads the functional constraints with scan_en free, so that
# shift paths get hold repair. For setup that leaves paths from the
# scan_en port, which the functional mode holds low, under the bound of
# the clock crossing: on cts_06's database the worst of them, scan_en to
# the first stage of the APB reset synchronizer, read -2.006 ns where the
# worst functional path read -1.587 ns, and sign-off, which holds scan_en
# low, -1.588 ns. The shift constraints hold scan_en at 1, so no run has
# timed that path in shift mode. In run eco_03 the round was dropped for
# that path alone (-2.006 to -2.577 ns) while the functional setup went
# from -1.587 to -0.480 ns. So setup is counted and repaired with scan_en
# held low as in the functional mode, and hold with it free, in every
# stage that repairs timing.
proc functional_setup {script} {
    set_case_analysis 0 [get_ports scan_en]
    set failed [catch {uplevel 1 $script} message options]
    unset_case_analysis [get_ports scan_en]
    return -options $options $message
}

# The antenna repair legalizes its diodes on its own and keeps no placement
# padding: in route_11 a diode of the first antenna round after the
# detailed route stood beside a tie cell, inside the tie cell's padding,
# and the placement check stopped the stage (DPL-0033). Cells that a
# repair added are therefore legalized again, with every other cell held
# where it stands. The names of the cells before the repair are a dict.
proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}
proc legalize_added_cells {names_before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $names_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
}

proc report_stage {name} {
    global flow_dir
    set report $flow_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    utl::teeFileBegin $report
    report_tns -digits 3
    report_wns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
    report_design_area
    utl::teeFileEnd
}
