# ----------------------------------------------------------------------------
# global_route.tcl  Global route, repair and antennas on the global routes
# ----------------------------------------------------------------------------

source flow/common.tcl

source flow/route_settings.tcl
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

# The repairs on the global routes leave some of their buffers far from
# the cells that they connect: on route_20's global-route database 757
# buffers lay more than 50 um outside the box of the cells on their nets,
# 330 of them more than 200 um, where the tree stage's database had 131
# (run route_23). The worst setup path of that database ran through one
# of them, a buf_16 put at the corner of bank 3, 1,113 um outside the box
# of its driver and its two loads. So each buffer of the resizer's
# repairs (named wire, gain, load_slew and so on) on a signal net that
# lies more than stray_buffer_um outside that box moves to the box's
# centre or, where the centre is over an SRAM, to the point of the box
# nearest to the buffer, in three passes so that chains of such buffers
# straighten. The legalization and the incremental route that follow
# place and route them. With the centre alone, 437 buffers stayed
# (route_23: setup -0.956 ns with scan_en low); with the nearest point
# too, applied once to route_22's global routes, setup went from -1.027
# to -0.598 ns and tns from -5.038 to -2.178 ns (trial route_23b).
set stray_buffer_um 50.0
proc pull_stray_buffers {} {
    global stray_buffer_um
    set block [ord::get_db_block]
    set limit [expr {int($stray_buffer_um * [$block getDbUnitsPerMicron])}]
    set rams {}
    set buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { lappend rams [$inst getBBox]; continue }
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [$master getName]]} continue
        if {![regexp {(^|/)(wire|gain|load_slew|max_length|max_cap|split|rebuffer)[0-9]+$} [$inst getName]]} continue
        lappend buffers $inst
    }
    set moved 0
    set stayed 0
    foreach pass {1 2 3} {
        foreach inst $buffers {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[$net getSigType] eq "CLOCK"} { set xs {}; break }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [[$other getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} continue
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set x0 [lindex $xs 0]
            set x1 [lindex $xs end]
            set y0 [lindex $ys 0]
            set y1 [lindex $ys end]
            lassign [$inst getLocation] x y
            if {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) <= $limit} continue
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            if {[over_ram $rams $cx $cy]} {
                set cx [expr {min(max($x, $x0), $x1)}]
                set cy [expr {min(max($y, $y0), $y1)}]
                if {[over_ram $rams $cx $cy]} {
                    if {$pass == 3} { incr stayed }
                    continue
                }
            }
            $inst setLocation $cx $cy
            incr moved
        }
    }
    puts "grt: stray buffers moved $moved times, $stayed left where the centre and the nearest point of their box are over an SRAM"
}
proc over_ram {rams x y} {
    foreach box $rams {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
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
puts "grt: global route overflow $overflow"
if {$overflow > $overflow_limit} {
    save_stage grt_failed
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
# here.
grt::set_congestion_iterations $route_incremental_iterations
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
connect_supplies
pull_stray_buffers
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [global_overflow $congestion]
puts "grt: overflow after repair_design $overflow"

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
pull_stray_buffers
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [global_overflow $congestion]
puts "grt: overflow after repair_design on global routes $overflow"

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
pull_stray_buffers
detailed_placement
check_placement -verbose
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

set overflow [global_overflow $congestion]
puts "grt: overflow after repair $overflow"
if {$overflow > $overflow_limit} {
    save_stage grt_failed
    error "global route left $overflow overflow after repair"
}

# ----------------------------------------------------------------------------
# Antennas on global routes
# ----------------------------------------------------------------------------

# The margin covers the SRAM inputs, whose antenna area is the run-time
# LEF's estimate. The repair reroutes its diodes incrementally and, unless
# told to allow congestion, stops with GRT-0232 on the overflows that the
# route above let through (run route_05c, after 40 minutes). It runs in
# this stage, on the global routes that the router holds: in route_21 the
# same repair on the routes read back from the database moved the 4,480
# nets it touched from met3 and met4 to met1 and met2 (27% of their met3
# and 39% of their met4 guides), and the detailed route had 11,821
# violations after 8 passes where route_20's had 193.
set names_before [cell_names]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
legalize_added_cells $names_before
check_placement -verbose

save_stage grt

estimate_parasitics -global_routing
report_clock_arrivals clk
report_slack
