# ----------------------------------------------------------------------------
# route.tcl  Decap and fill, detailed route, antenna rounds and extraction
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_report.tcl
read_views
read_db $flow_dir/grt.odb
set ::clock_tree_built 1
read_constraints 0.0
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
set reports $flow_dir/reports
file mkdir $reports

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The global routes come from the global-route stage's database. The
# antenna rounds' incremental reroutes get 40 congestion rounds, as the
# ECO round's global route does (run eco_17). With the two of the
# global-route stage's reroutes, the first round of route_24 and route_25
# routed nets that gained a diode straight across SRAMs on a single met2
# or met4 guide, where their routes before the repair went round the
# banks; four such nets took part in 245 of the 351 violations after the
# round's fifth pass, and the round's detailed route did not converge.
# With 40 rounds the same repair sends all four round the banks (run
# record route_25).
set route_antenna_iterations 40
if {![grt::have_routes]} { error "no global routes in $flow_dir/grt.odb" }
grt::set_congestion_iterations $route_antenna_iterations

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
