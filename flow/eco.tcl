# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl
read_views
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_constraints 0.0
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
set reports $flow_dir/reports

read_spef -corner slow $flow_dir/route.slow.spef
read_spef -corner fast $flow_dir/route.fast.spef

# Sign-off also times hold at the typical corner, which the flow does not
# load, and there the skew between neighbouring leaves reads up to 0.03 ns
# worse than at the fast corner, so the fast corner is repaired with margin
set hold_margin_ns 0.1

# Setup and hold slack, slew and capacitance violations and antenna nets
# on the parasitics loaded. The fanout count crashes the timer when no
# fanout limit is set, and the library and SDC set none, so only slew and
# capacitance are counted. The timer returns seconds.
proc eco_figures {{antenna_report ""}} {
    set antennas 0
    if {$antenna_report ne ""} {
        check_antennas -report_file $antenna_report
        set antennas [ant::antenna_violation_count]
    }
    return [dict create \
        setup [expr {[sta::worst_slack_cmd max] * 1e9}] \
        hold [expr {[sta::worst_slack_cmd min] * 1e9}] \
        electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
        antennas $antennas]
}
proc eco_print {label figures} {
    puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew and capacitance violations, %d antenna violations" \
        $label [dict get $figures setup] [dict get $figures hold] [dict get $figures electrical] [dict get $figures antennas]]
}

set before [eco_figures $reports/eco_antennas_before.rpt]
eco_print before $before
report_clock_arrivals clk
report_clock_arrivals pclk

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The stage passes the route stage's database and extraction on unchanged
# when there is nothing to repair, or when the round below leaves any class
# of violation worse than it found it (run route_07: the round sized its
# repeaters on no wire at all, and setup went from -2.159 to -4.889 ns)
proc eco_keep_route {reason} {
    global flow_dir reports
    puts "eco: $reason; the route stage's database and extraction are kept"
    file copy -force $flow_dir/route.odb $flow_dir/eco.odb
    foreach corner {slow fast} {
        file copy -force $flow_dir/route.$corner.spef $flow_dir/eco.$corner.spef
    }
    file copy -force $reports/route.rpt $reports/eco.rpt
}

# A round is kept only when no class is worse after it and one is better.
# Setup or hold that moves by less than 0.02 ns counts as neither.
proc eco_better {before after} {
    set tolerance 0.02
    set worse [expr {
        [dict get $after setup] < [dict get $before setup] - $tolerance ||
        [dict get $after hold] < min([dict get $before hold], 0.0) ||
        [dict get $after electrical] > [dict get $before electrical] ||
        [dict get $after antennas] > [dict get $before antennas]}]
    set gain [expr {
        [dict get $after setup] > [dict get $before setup] + $tolerance ||
        [dict get $after hold] > [dict get $before hold] + $tolerance ||
        [dict get $after electrical] < [dict get $before electrical] ||
        [dict get $after antennas] < [dict get $before antennas]}]
    return [expr {!$worse && $gain}]
}

if {[dict get $before setup] >= 0 && [dict get $before hold] >= $hold_margin_ns &&
    [dict get $before electrical] == 0 && [dict get $before antennas] == 0} {
    eco_keep_route "nothing to repair"
    exit
}

# ----------------------------------------------------------------------------
# Estimates for what the round changes
# ----------------------------------------------------------------------------

# The resizer estimates every net that it adds or changes. With only the
# extraction loaded it has no estimate and takes those nets as bare pins
# (EST-0027, run route_07). So the block is routed globally with the route
# stage's settings and the round works on that estimate, which each net
# that the resizer touches gets again on its new global route. On
# route_07's database the estimate reads setup -1.311 ns, hold -0.003 ns
# and 3,143 slew and capacitance violations, where the extraction reads
# -1.139 ns, 0.039 ns and 3,136 (run eco_01).
#
# The resizer refuses to start when a net has changed since the estimate
# (EST-0104), and taking the fill out changes the supply nets, so the fill
# comes out first. The resizer opens its own incremental global route, and
# the legalization below opens another.
set block [ord::get_db_block]

# Cells as they stand, to find what the repair adds, resizes or moves
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 40 -allow_congestion -congestion_report_file $reports/eco_global.rpt
utl::teeStringBegin
estimate_parasitics -global_routing
set estimate_log [utl::teeStringEnd]
eco_print "global-route estimate, antennas not counted" [eco_figures]

# On the routed database the global router leaves a pin or so unreached on
# a few reset nets (EST-0026: six nets on route_07's), and the resizer
# stops on any net whose route misses a pin (RSZ-0074). Those nets are
# left out of the round and listed.
set unreached {}
foreach {match name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $estimate_log] {
    dict set unreached $name [$block findNet $name]
}
dict for {name net} $unreached {
    if {$net eq "NULL"} { error "eco: no net $name" }
    $net setDoNotTouch 1
}
puts "eco: [dict size $unreached] nets with a pin off their global route left out of the round: [dict keys $unreached]"

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# Slew and capacitance first, then setup, then hold on delay cells only, as
# in the route stage
repair_design -slew_margin 10 -cap_margin 10
if {[sta::worst_slack_cmd max] < 0} { repair_timing -setup -repair_tns 100 -max_passes 5 }
if {[sta::worst_slack_cmd min] * 1e9 < $hold_margin_ns} {
    set plain_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*}]
    set_dont_use $plain_buffers
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5
    unset_dont_use $plain_buffers
}
eco_print "after repair on the estimate, antennas not counted" [eco_figures]

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
grt::set_congestion_iterations 2
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        lappend changed $inst
    }
}

puts "eco: [llength $changed] cells added, resized or moved"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30 -allow_congestion
check_placement -verbose

# Decap and fill go back before the router, as in the route stage, so that
# the round keeps the decap that remove_fillers took out
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
connect_supplies

set drc_report $reports/eco_drc.rpt
proc eco_violations {report} {
    if {![file exists $report]} { error "no detailed-route report $report" }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# A detailed route started on the database that the route stage saved
# finds no access point on a few pins whose wires it keeps (DRT-1231): 6
# pins in route_07's round and 12 in eco_01's, 5 of them the same although
# the two rounds changed different cells. In eco_01 it failed again with
# every signal wire taken off, on clock buffers whose wires it kept. So
# every wire comes
# off after the round and the block is routed again from the guides of the
# global route above. Within that session the router then finds its access
# points, and the antenna round routes incrementally, falling back to the
# same full route if it stops with DRT-1231 all the same.
proc eco_destroy_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}
#
# The router is held to 25 passes. Full routes of this block have reached
# zero in 11 to 14 (route_07), and a round that leaves violations is
# dropped below, so a route that does not converge (eco_01: 59,959
# violations after seven passes) costs at most those passes.
set eco_route_passes 25
proc eco_detailed_route {report} {
    global eco_route_passes
    if {![catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter $eco_route_passes} message]} return
    if {![string match *DRT-1231* $message]} { error $message }
    puts "eco: DRT-1231 on the incremental route, [eco_destroy_wires] nets routed again from their guides"
    detailed_route -output_drc $report -verbose 1 -droute_end_iter $eco_route_passes
}

puts "eco: [eco_destroy_wires] nets routed again from their guides"
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $eco_route_passes
set violations [eco_violations $drc_report]
check_antennas -report_file $reports/eco_antennas.rpt
set antennas [ant::antenna_violation_count]
puts "eco: detailed route violations $violations, antenna violations $antennas"

# Rerouted long nets can break the antenna rules again. Each round costs a
# detailed route of the whole block (about 18 minutes in route_06), and the
# repair on global routes above takes most of them, so one round is run.
set eco_antenna_rounds 1
set round 0
while {$antennas > 0 && $round < $eco_antenna_rounds} {
    incr round
    remove_fillers
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    check_placement -verbose
    filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
    connect_supplies
    eco_detailed_route $drc_report
    set violations [eco_violations $drc_report]
    check_antennas -report_file $reports/eco_antennas.rpt
    set antennas [ant::antenna_violation_count]
    puts "eco: antenna round $round, $violations violations, $antennas antenna violations"
}

check_placement -verbose
puts "eco: detailed route violations $violations"
puts "eco: antenna violations $antennas"

dict for {name net} $unreached { $net setDoNotTouch 0 }
save_stage eco_round

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the save
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/eco_round.$corner.spef
}
read_spef -corner slow $flow_dir/eco_round.slow.spef
read_spef -corner fast $flow_dir/eco_round.fast.spef
set after [eco_figures $reports/eco_antennas_after.rpt]
report_clock_arrivals clk
report_clock_arrivals pclk
eco_print before $before
eco_print after $after

if {$violations > 0} {
    eco_keep_route "the round left $violations router violations"
} elseif {![eco_better $before $after]} {
    eco_keep_route "the round made a class worse or none better"
} else {
    puts "eco: the round is kept"
    file copy -force $flow_dir/eco_round.odb $flow_dir/eco.odb
    foreach corner {slow fast} {
        file copy -force $flow_dir/eco_round.$corner.spef $flow_dir/eco.$corner.spef
    }
    report_stage eco
}
