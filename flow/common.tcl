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
