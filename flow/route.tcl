# ----------------------------------------------------------------------------
# route.tcl  Global route, decap and fill, detailed route, antenna rounds
#            and extraction
# ----------------------------------------------------------------------------

# The global route, its repairs and the antenna repair on the global
# routes run in this session (global_route.tcl, which also saves grt.odb
# for sessions that examine them), so that each antenna round below
# reroutes the nets of its diodes on the routes that the global router
# made. In route_24 the rounds ran on the routes read back from grt.odb,
# and the first round's detailed route stood at 180 violations (shorts on
# met1 to met3) after 27 passes; route_20's rounds, in the session that
# made the routes, took the antenna nets from 302 to 25 and 3 with no
# router violation. In route_21 the antenna repair on routes read back
# from the database moved the nets that it touched down to met1 and met2.
source flow/global_route.tcl
if {![grt::have_routes]} { error "no global routes after the global-route steps" }

# Each antenna round's incremental reroute gets as many congestion rounds
# as the reroutes after the repairs on the global routes
grt::set_congestion_iterations $route_incremental_iterations

# The router writes its report even when it is clean, so a missing report
# fails the stage
proc route_violations {report} {
    if {![file exists $report]} { error "no detailed-route report $report" }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------

# Decap and fill go in before detailed routing, since decap cells dropped
# between routed wires can break spacing. Fill takes the gaps narrower
# than the smallest decap.
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
connect_supplies

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router also writes its violations every fifth pass (the report's
# name with the pass number), so that a route that does not converge shows
# where its violations lie before it ends
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set violations [route_violations $drc_report]
puts "route: detailed route violations $violations"

# The detailed routes before the antenna rounds, for sessions that examine
# the rounds; no stage reads this database
write_db $flow_dir/route_detailed.odb

# ----------------------------------------------------------------------------
# Antennas on detailed routes
# ----------------------------------------------------------------------------

# Diodes need free sites beside their gates, so decap and fill come out for
# each repair and go back before the router joins the diodes
set antenna_report $reports/route_antennas.rpt
check_antennas -report_file $antenna_report
set antennas [ant::antenna_violation_count]
puts "route: antenna violations after detailed route $antennas"

set round 0
while {$antennas > 0 && $round < $route_antenna_rounds} {
    incr round
    remove_fillers
    set names_before [cell_names]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    legalize_added_cells $names_before
    check_placement -verbose
    filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
    connect_supplies

    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    set violations [route_violations $drc_report]
    check_antennas -report_file $antenna_report
    set antennas [ant::antenna_violation_count]
    puts "route: antenna round $round, $violations violations, $antennas antenna violations"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
puts "route: detailed route violations $violations"
puts "route: antenna violations $antennas"

save_stage route

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the save
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/route.$corner.spef
}
read_spef -corner slow $flow_dir/route.slow.spef
read_spef -corner fast $flow_dir/route.fast.spef

report_clock_arrivals clk
report_clock_arrivals pclk
report_stage route

# The database is kept for diagnosis, but the stage fails on any router
# violation. Nets left over the antenna ratio go on to the ECO stage, which
# repairs them again after its own reroute, and sign-off judges the rest.
if {$violations > 0} { error "detailed route left $violations violations" }
if {$antennas > 0} { puts "route: $antennas nets left over the antenna ratio for the ECO stage" }
