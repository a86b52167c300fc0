# ----------------------------------------------------------------------------
# route.tcl  Global route, repair, antennas and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl

# Route-stage settings. They stand here rather than in settings.tcl, which
# every stage reads, so that a change reruns the route stage alone.
# Capacity held back from global routing on each layer for the detailed
# router, which needs met1 and met2 beside the cell pins. With 0.30 and
# 0.20 on met1 and met2 the placement of route_18 left 282 overflows, most
# on met3 in the channels; with 0.20 and 0.15 the horizontal routes share
# met1 and the same placement routed with none (run route_19, trial a).
set route_layer_adjustments {met1 0.20 met2 0.15 met3 0.05 met4 0.0}
# Rounds of antenna repair on the detailed routes, each with its own
# detailed route
set route_antenna_rounds    3

source flow/clock_report.tcl
read_views
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints 0.0
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
set reports $flow_dir/reports
file mkdir $reports

# The global router writes its congestion report only when overflow is left,
# so each run removes the old report first
proc global_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report r]
        foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $channel]] { incr overflow $amount }
        close $channel
    }
    return $overflow
}

# The router writes its report even when it is clean, so a missing report
# fails the stage
proc route_violations {report} {
    if {![file exists $report]} { error "no detailed-route report $report" }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

proc report_slack {} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $reports/route_congestion.rpt
file delete -force $congestion
set_debug_level GRT congestionIterations 1
global_route -congestion_iterations 40 -allow_congestion -congestion_report_file $congestion -verbose
set_debug_level GRT congestionIterations 0

# A few overflows may stay in the gcells along a bank's read edge, where
# the macro leaves one track or none of met2 for the dout1 pins once the
# adjustment is taken off (run route_04b: 2, on link[4].read_data), and
# the incremental reroutes after repair, with two congestion rounds each,
# leave single overflows in other gcells (route_05b: 12, one in each). The
# detailed router sees the exact tracks there, and the stage still fails on
# any violation that it leaves.
set overflow_limit 40

set overflow [global_overflow $congestion]
puts "route: global route overflow $overflow"
if {$overflow > $overflow_limit} {
    save_stage route_global
    error "global route left $overflow overflow"
}

estimate_parasitics -global_routing
report_clock_arrivals clk
report_slack

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Slew and capacitance are repaired on placement estimates inside the
# incremental route, which then routes every new and changed net at once.
# On global-route estimates the resizer reroutes after each buffer it
# inserts, and repair_design took over 45 minutes for 36,000 of 62,000 nets
# here. Each reroute gets two congestion rounds, since the full 40 would
# run again for each.
grt::set_congestion_iterations 2
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
connect_supplies
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [global_overflow $congestion]
puts "route: overflow after repair_design $overflow"

# The placement estimate misses long nets that the global routes see: on
# route_07's routed database the global-route estimate reads 3,143 slew and
# capacitance violations and the extraction 3,136, where the repair above
# had found 15 on placement estimates (run eco_01). So slew and capacitance
# are repaired again on the global routes. The resizer routes each net
# that it touches itself, and the legalization opens an incremental route
# of its own. In run cts_06 this repair found 1,328 slew and 28
# capacitance violations and ran for about 45 minutes, and sign-off then
# counted 584 slew misses at ss on the extracted route-stage database,
# against 3,085 on route_08's.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
connect_supplies
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [global_overflow $congestion]
puts "route: overflow after repair_design on global routes $overflow"

# Timing is repaired on the routes
estimate_parasitics -global_routing
functional_setup { repair_timing -setup -repair_tns 100 -max_passes 5 }

# Plain buffers are held back so that hold repair uses only the delay cells
set hold_margin_ns 0.1
set plain_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*}]
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5
unset_dont_use $plain_buffers

global_route -start_incremental
connect_supplies
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

set overflow [global_overflow $congestion]
puts "route: overflow after repair $overflow"
save_stage route_global
if {$overflow > $overflow_limit} { error "global route left $overflow overflow after repair" }

estimate_parasitics -global_routing
report_clock_arrivals clk
report_slack

# ----------------------------------------------------------------------------
# Antennas on global routes
# ----------------------------------------------------------------------------

# The margin covers the SRAM inputs, whose antenna area is the run-time
# LEF's estimate. The repair reroutes its diodes incrementally and, unless
# told to allow congestion, stops with GRT-0232 on the overflows that the
# route above let through (run route_05c, after 40 minutes).
set names_before [cell_names]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
legalize_added_cells $names_before
check_placement -verbose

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

set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [route_violations $drc_report]
puts "route: detailed route violations $violations"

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

    detailed_route -output_drc $drc_report -verbose 1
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
