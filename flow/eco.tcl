# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl

# Each round repairs the database of the stage before it, so a second round
# sees the first round's extraction
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
set reports    $flow_dir/reports

# The stage passes the route stage's database and extraction on unchanged
# when there is nothing to repair, or when the round below leaves any class
# of violation worse than it found it, so that a round never costs the
# layout what it had
proc eco_keep_route {reason} {
    global flow_dir reports eco_input eco_output
    puts "eco: $reason; the database and extraction of $eco_input are kept"
    file copy -force $flow_dir/$eco_input.odb $flow_dir/$eco_output.odb
    foreach corner {slow fast} {
        file copy -force $flow_dir/$eco_input.$corner.spef $flow_dir/$eco_output.$corner.spef
    }
    file copy -force $reports/$eco_input.rpt $reports/$eco_output.rpt
}

set eco_round  [expr {$eco_output eq "eco1" ? 1 : 2}]
set eco_rounds [string trim [read [open $flow_dir/eco_rounds.setting]]]
if {$eco_rounds < $eco_round} {
    eco_keep_route "round $eco_round is off (ECO_ROUNDS $eco_rounds)"
    exit
}

read_views
read_db $flow_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints 0.0
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

read_spef -corner slow $flow_dir/$eco_input.slow.spef
read_spef -corner fast $flow_dir/$eco_input.fast.spef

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
    set setup [functional_setup { sta::worst_slack_cmd max }]
    return [dict create \
        setup [expr {$setup * 1e9}] \
        hold [expr {[sta::worst_slack_cmd min] * 1e9}] \
        electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
        antennas $antennas]
}
proc eco_print {label figures} {
    puts [format "eco: %s, setup %.3f ns with scan_en low, hold %.3f ns, %d slew and capacitance violations, %d antenna violations" \
        $label [dict get $figures setup] [dict get $figures hold] [dict get $figures electrical] [dict get $figures antennas]]
}

set before [eco_figures $reports/${eco_output}_antennas_before.rpt]
eco_print before $before
report_clock_arrivals clk
report_clock_arrivals pclk

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# A round is kept only when no class is worse after it and one is better.
# Setup or hold that moves by less than 0.02 ns counts as neither, and
# setup that stays met counts as no worse.
proc eco_better {before after} {
    set tolerance 0.02
    set worse [expr {
        [dict get $after setup] < min([dict get $before setup] - $tolerance, 0.0) ||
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
# Cells and nets as they stand
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Cells and the pins of each net as they stand, to find what the repair
# adds, resizes, moves or connects anew
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set net_pins_before {}
set ndr_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins_before [$net getName] [eco_net_pins $net]
    if {[$net getNonDefaultRule] ne "NULL"} { dict set ndr_nets [$net getName] [list $net [$net getNonDefaultRule]] }
}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# The global router holds the routes of the input database from here on,
# and follows every edit below: a net that the round makes, cuts, joins or
# whose cells move or change size is routed again when the incremental
# route closes after legalization, against the routes of every net that
# the round leaves alone. Its guides therefore see the block's real use of
# each global-route cell. The capacity held back is none, since the
# detailed router keeps the wires of the nets that the round leaves alone,
# and the route runs 40 congestion iterations when it closes, since fewer
# leave cells over capacity on which the antenna repair routes the nets
# that gain a diode straight across an SRAM. These settings stand here
# rather than in the block settings, which every stage reads.
set eco_route_layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set eco_congestion_iterations 40
foreach {layer adjustment} $eco_route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} { error "eco: no global routes in $flow_dir/$eco_input.odb" }
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaf drivers
# ----------------------------------------------------------------------------

# Sign-off bounds the clock-pin slew at the typical corner, which the flow
# does not load; the slow corner reads about 1.5 times the typical slew
# at a clock pin. A leaf whose register clock pins reach eco_clock_slew_ns
# at the slow corner therefore has its driver sized up to the largest
# clock buffer or clock gate; its wire stays. A leaf whose driver is
# already the largest is listed and left. The sinks gain a few tens of
# picoseconds, which the setup and hold repair below see.
set eco_clock_slew_ns 0.2
set eco_clock_upsize {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_4
    sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
set slow_leaves {}
foreach clock_name {clk pclk} {
    foreach pin [clock_sink_pins $clock_name] {
        if {[get_property $pin slew_max] < $eco_clock_slew_ns} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict incr slow_leaves [$net getName]
    }
}
set sized_up 0
set left {}
dict for {name count} $slow_leaves {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} { lappend left $name; continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_clock_upsize $master]} { lappend left "$name ($master, $count pins)"; continue }
    $inst swapMaster [[ord::get_db] findMaster [dict get $eco_clock_upsize $master]]
    incr sized_up
}
puts "eco: [dict size $slow_leaves] clock leaves with pins at $eco_clock_slew_ns ns or more at the slow corner, $sized_up drivers sized up"
puts "eco: leaves left with the largest driver: $left"
set sized [eco_figures]
eco_print "after the clock leaf drivers, antennas not counted" $sized

# ----------------------------------------------------------------------------
# Parasitics for the round
# ----------------------------------------------------------------------------

# The round works on the route stage's extraction, as sign-off does; only
# the nets that the resizer adds or changes get an estimate, from their
# Steiner trees with the fitted layer values. The estimate is made for
# every net first, so that the resizer has a source to estimate changed
# nets from, and the extraction then replaces it on every net that it
# holds. With only the extraction loaded, the resizer would take its new
# nets as bare pins (EST-0027) and size their drivers for no wire; a
# global-route estimate of the whole block reads setup about 0.26 ns worse
# than the extraction, and the repair would chase paths that sign-off
# does not see.
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $flow_dir/$eco_input.slow.spef
read_spef -corner fast $flow_dir/$eco_input.fast.spef
set loaded [eco_figures]
eco_print "extraction loaded for the round, antennas not counted" $loaded
foreach key {setup hold electrical} {
    if {abs([dict get $loaded $key] - [dict get $sized $key]) > 0.001} {
        error "eco: the round does not see the extraction: $key [dict get $loaded $key] against [dict get $sized $key]"
    }
}

# ----------------------------------------------------------------------------
# Register pull
# ----------------------------------------------------------------------------

# The placer can put a register far from the last gate of its input cone,
# towards the logic that it feeds, so that repeaters on its input wire
# and an early capture leaf make a setup miss while its output has
# nanoseconds to spare. A register at a failing setup endpoint with at
# least eco_pull_q_margin_ns to spare on its output and at least
# eco_pull_min_um from that gate therefore moves onto the
# gate (legalization below places it beside), the buffers that each
# drove only the next on the way to it are taken out with their antenna
# diodes, and its clock pin joins the leaf of the nearest register whose
# clock comes through the same clock gate, or straight from the port. Its
# output wire is then long instead of its input wire, and the repair below
# buffers it. The nets whose driver moved are made again under new names,
# so that the extraction, which knows only the old names, gives way to an
# estimate on them.
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set eco_pull_q_margin_ns 2.0
set eco_pull_min_um 100.0
proc eco_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
# Sinks other than antenna diodes
proc eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        lappend sinks $iterm
    }
    return $sinks
}
proc eco_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { lappend diodes [$iterm getInst] }
    }
    return $diodes
}
# The antenna repair names its diodes ANTENNA_1 onwards from the first free
# number, and then takes the numbers after it without a check: with a gap
# below the last diode a new diode takes a name that is in use, and the
# repair stops on the cell that it cannot make. The diodes with the
# highest numbers therefore take the numbers of those taken out.
proc eco_close_diode_gaps {} {
    set block [ord::get_db_block]
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} { dict set diodes $number $inst }
    }
    set count [dict size $diodes]
    set gaps {}
    for {set number 1} {$number <= $count} {incr number} {
        if {![dict exists $diodes $number]} { lappend gaps $number }
    }
    set high [lsort -integer [lmap number [dict keys $diodes] { expr {$number > $count ? $number : [continue]} }]]
    foreach gap $gaps number $high { [dict get $diodes $number] rename ANTENNA_$gap }
    if {[llength $gaps]} { puts "eco: [llength $gaps] antenna diodes renamed to close the gaps in their numbers" }
}
proc eco_inst_um {inst} {
    lassign [$inst getLocation] x y
    return [list [um $x] [um $y]]
}
# The first cell above a clock net that is not a buffer (a clock gate), or
# the port
proc eco_clock_origin {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "port" }
        set inst [$driver getInst]
        if {![eco_is_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "none" }
    }
}
# A net whose driver moves is made again under a new name, so that the
# extraction, which knows only the old name, gives way to an estimate
proc eco_renew_net {net name} {
    set block [ord::get_db_block]
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $fresh }
    odb::dbNet_destroy $net
    return $fresh
}
proc eco_pull_registers {prefix} {
    global eco_pull_q_margin_ns eco_pull_min_um
    set block [ord::get_db_block]
    # Endpoints first, all in the timer's terms, then the edits
    set candidates {}
    functional_setup {
        set ends {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max 0.0] {
            lappend ends [list [get_property $path endpoint] [get_property $path slack]]
        }
        foreach end $ends {
            lassign $end pin slack
            set cell [get_cells -of_objects $pin]
            set q [get_pins -quiet -of_objects $cell -filter "lib_pin_name==Q"]
            set q_slack [expr {$q eq "" ? "none" : [get_property $q slack_max]}]
            lappend candidates [list [sta::sta_to_db_pin $pin] $slack $q_slack]
        }
    }
    set pulled {}
    set leaves {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        lappend leaves [list $inst $net]
    }
    set origins [dict create]
    set index 0
    foreach candidate $candidates {
        lassign $candidate iterm slack q_slack
        set flop [$iterm getInst]
        set name [$flop getName]
        if {[[$iterm getMTerm] getName] ne "D" || $q_slack eq "none"} {
            puts "eco: pull: $name left, the endpoint is not a register's D pin"; continue
        }
        if {$q_slack < $eco_pull_q_margin_ns} {
            puts [format "eco: pull: %s left, %.3f ns to spare on its output" $name $q_slack]; continue
        }
        # The buffers that carry the input cone's last gate to the register,
        # each driving only the next
        set chain {}
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![eco_is_buffer $inst] || [llength [eco_sinks $net]] != 1} break
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        }
        set gate [[$net getFirstOutput] getInst]
        lassign [eco_inst_um $gate] gate_x gate_y
        lassign [eco_inst_um $flop] flop_x flop_y
        set distance [expr {abs($gate_x - $flop_x) + abs($gate_y - $flop_y)}]
        if {$distance < $eco_pull_min_um} {
            puts [format "eco: pull: %s left, %.0f um from %s" $name $distance [$gate getName]]; continue
        }
        # The register takes the place of its last gate, on the nearest leaf
        # of its own clock
        set clock_net [[$flop findITerm CLK] getNet]
        set origin [eco_clock_origin $clock_net]
        set best {}
        foreach leaf $leaves {
            lassign $leaf other other_net
            if {$other eq $flop || [lsearch -exact $pulled [$other getName]] >= 0} continue
            lassign [eco_inst_um $other] x y
            set d [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best ne "" && $d >= [lindex $best 0]} continue
            set key [$other_net getName]
            if {![dict exists $origins $key]} { dict set origins $key [eco_clock_origin $other_net] }
            if {[dict get $origins $key] ne $origin} continue
            set best [list $d $other_net [$other getName]]
        }
        if {$best eq ""} { puts "eco: pull: $name left, no leaf of $origin"; continue }
        lassign $best leaf_distance leaf_net leaf_reg
        # Edits
        set diodes 0
        foreach diode [eco_diodes [$iterm getNet]] { odb::dbInst_destroy $diode; incr diodes }
        $iterm disconnect
        foreach buffer $chain {
            set out [[$buffer findITerm X] getNet]
            foreach diode [eco_diodes $out] { odb::dbInst_destroy $diode; incr diodes }
            odb::dbInst_destroy $buffer
            if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
        }
        set input_net [eco_renew_net $net ${prefix}_pull_d_$index]
        $iterm connect $input_net
        set clock_iterm [$flop findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $leaf_net
        eco_renew_net [[$flop findITerm Q] getNet] ${prefix}_pull_q_$index
        $flop setLocation [expr {round($gate_x * [$block getDbUnitsPerMicron])}] [expr {round($gate_y * [$block getDbUnitsPerMicron])}]
        $flop setPlacementStatus PLACED
        puts [format "eco: pull: %s (%.3f ns, %.3f ns on its output) moved %.0f um to %s, %d buffers and %d diodes taken out, clock from %s to %s (leaf of %s, %.0f um)" \
            $name $slack $q_slack $distance [$gate getName] [llength $chain] $diodes [$clock_net getName] [$leaf_net getName] $leaf_reg $leaf_distance]
        lappend pulled $name
        incr index
    }
    eco_close_diode_gaps
    puts "eco: pull: [llength $pulled] of [llength $candidates] failing endpoints moved to their input cones"
    return $pulled
}

set pulled [eco_pull_registers $eco_output]
if {[llength $pulled]} {
    estimate_parasitics -placement
    read_spef -corner slow $flow_dir/$eco_input.slow.spef
    read_spef -corner fast $flow_dir/$eco_input.fast.spef
    eco_print "after the register pull, antennas not counted" [eco_figures]
}

# ----------------------------------------------------------------------------
# Long signal wires
# ----------------------------------------------------------------------------

# The slew misses that the electrical repair leaves on the extraction are
# mostly signal wires of about 2 mm, run on met1 and met2 round the banks
# (2.5 to 4.3 kOhm against 0.4 to 0.56 pF) behind drivers that are already
# the largest: the resizer buffers along the Steiner tree, which is about
# half as long, and finds no miss there. Each signal
# net with a slew miss on the extraction therefore gets a buffer halfway
# between its driver and the centre of its loads, which then drives every
# load; the wire's slew falls with the square of its length. A point
# inside a bank or its halo moves to the nearest edge outside it. Nets
# whose loads lie within 100 um of the driver are listed and left.
set eco_wire_buffer [lindex [get_lib_cells */sky130_fd_sc_hd__buf_12] 0]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {$macro_halo_um + 5.0}]
    lappend keep_outs [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
                            [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
}
proc eco_outside_banks {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best {}
        foreach {distance px py} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                                       [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

# A straight line from the driver to its loads that crosses a bank cannot
# be routed, and a buffer at its middle leaves one half round the bank's
# corner long once routed. Such a net gets its buffer at the
# corner of the bank's keep-out that makes the way round shortest.
proc eco_crosses {x0 y0 x1 y1 box} {
    lassign $box left bottom right top
    set low 0.0
    set high 1.0
    foreach p [list [expr {$x0 - $x1}] [expr {$x1 - $x0}] [expr {$y0 - $y1}] [expr {$y1 - $y0}]] \
            q [list [expr {$x0 - $left}] [expr {$right - $x0}] [expr {$y0 - $bottom}] [expr {$top - $y0}]] {
        if {$p == 0} {
            if {$q <= 0} { return 0 }
            continue
        }
        set ratio [expr {double($q) / $p}]
        if {$p < 0} {
            set low [expr {max($low, $ratio)}]
        } else {
            set high [expr {min($high, $ratio)}]
        }
    }
    return [expr {$low < $high}]
}
proc eco_detour_corner {x0 y0 x1 y1} {
    set best {}
    foreach box $::keep_outs {
        if {![eco_crosses $x0 $y0 $x1 $y1 $box]} continue
        lassign $box left bottom right top
        foreach {x y dx dy} [list $left $bottom -1 -1 $left $top -1 1 $right $bottom 1 -1 $right $top 1 1] {
            set length [expr {abs($x - $x0) + abs($y - $y0) + abs($x1 - $x) + abs($y1 - $y)}]
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $x $y $dx $dy] }
        }
    }
    return [lrange $best 1 4]
}
# Each further buffer at the same keep-out corner stands 15 um further out
# on the corner's diagonal, since buffers stacked at one corner overfill
# its global-route cells and leave the detailed router shorts there.
set corner_buffers [dict create]
set corner_step_um 15.0

set violation_report $reports/${eco_output}_slew_before.rpt
report_check_types -max_slew -violators > $violation_report
set channel [open $violation_report r]
set wire_nets {}
foreach line [split [read $channel] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    dict set wire_nets [get_full_name $net] $net
}
close $channel
set wire_buffers 0
set wire_corners 0
set wire_left {}
# Loads spread over more than 300 um are split at the median of the
# longer side, with a buffer for each half, since one buffer at a bank's
# corner with loads on both sides of the bank drives a net that goes
# round the bank.
proc eco_load_groups {loads} {
    set placed {}
    foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        lappend placed [list $load [um $x] [um $y]]
    }
    set xs [lmap item $placed {lindex $item 1}]
    set ys [lmap item $placed {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $placed] < 2 || max($width, $height) <= 300.0} { return [list $placed] }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $placed]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
set wire_splits 0
dict for {name net} $wire_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads  [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} { lappend wire_left $name; continue }
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
    set driver_x [um $driver_x]
    set driver_y [um $driver_y]
    set groups [eco_load_groups $loads]
    if {[llength $groups] > 1} { incr wire_splits }
    set buffered 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach item $group {
            set x [expr {$x + [lindex $item 1] / [llength $group]}]
            set y [expr {$y + [lindex $item 2] / [llength $group]}]
        }
        if {abs($x - $driver_x) + abs($y - $driver_y) < 100.0} continue
        set corner [eco_detour_corner $driver_x $driver_y $x $y]
        if {[llength $corner]} {
            lassign $corner x y dx dy
            set key "$x $y"
            set placed_here [expr {[dict exists $corner_buffers $key] ? [dict get $corner_buffers $key] : 0}]
            dict set corner_buffers $key [expr {$placed_here + 1}]
            set x [expr {$x + $dx * $placed_here * $corner_step_um}]
            set y [expr {$y + $dy * $placed_here * $corner_step_um}]
            incr wire_corners
        } else {
            lassign [eco_outside_banks [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] x y
        }
        set group_pins [lmap item $group {lindex $item 0}]
        set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
        insert_buffer -buffer_cell $eco_wire_buffer {*}$net_option -load_pins $group_pins -location [list $x $y] \
            -buffer_name ${eco_output}_wire_buffer_$wire_buffers -net_name ${eco_output}_wire_net_$wire_buffers
        incr wire_buffers
        incr buffered
    }
    if {$buffered == 0} { lappend wire_left $name }
}
puts "eco: $wire_splits nets with loads over 300 um apart split in two"
puts "eco: [dict size $wire_nets] signal nets with a slew miss, $wire_buffers buffers added, $wire_corners at a bank corner; left: $wire_left"
eco_print "after the long wires, antennas not counted" [eco_figures]

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# Slew and capacitance first, then setup, then hold on delay cells only, as
# in the route stage. Setup repair may remove buffers again, since the
# electrical repair can put buffers on a long wire of a critical path
# that cost more delay than the slew that they save.
repair_design -slew_margin 10 -cap_margin 10
functional_setup {
    if {[sta::worst_slack_cmd max] < 0} { repair_timing -setup -repair_tns 100 -max_passes 10 }
}
if {[sta::worst_slack_cmd min] * 1e9 < $hold_margin_ns} {
    set plain_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*}]
    set_dont_use $plain_buffers
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5
    unset_dont_use $plain_buffers
}
eco_print "after repair on the estimate, antennas not counted" [eco_figures]

# Only new, resized and pulled cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pulled $name] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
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

# A changed net whose wire runs far beyond its pins carries the wire of
# the net that it was cut from, and the detailed router would follow it.
# Such a net loses its wire here, and is routed from its pins.
proc eco_wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set shape_path [odb::dbWirePathShape]
    set length 0
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape_path]} {
            set shape [odb::dbWirePathShape_shape_get $shape_path]
            if {[$shape isVia]} continue
            set dx [$shape getDX]
            set dy [$shape getDY]
            incr length [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return [um $length]
}
set stale_candidates [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set stale_candidates [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [eco_net_pins $net]} {
        dict set stale_candidates $name $net
    }
}
set stale_nets {}
dict for {name net} $stale_candidates {
    if {[$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getTermBBox]
    set span [um [expr {[$pins dx] + [$pins dy]}]]
    set length [eco_wire_um $net]
    if {$length > 2.0 * $span + 100.0} {
        lappend stale_nets [format "%s (%.0f um over %.0f um)" $name $length $span]
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $stale_nets] of [dict size $stale_candidates] changed nets lost a wire over twice their pin span before the global route: $stale_nets"

# The incremental route opened before the first edit closes here and
# routes every net that the round touched. A net left without a guide has
# no route for the detailed router, which would leave it open, so the
# round then falls back to a global route of the whole block.
#
# No antenna repair on the global routes here: the rounds after the
# detailed route below repair what the round's own nets break, on their
# routed wires.
global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/${eco_output}_global.rpt
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { dict set unguided [$net getName] 1 }
}
puts "eco: [dict size $unguided] nets of two pins or more without a guide after the incremental route: [lrange [dict keys $unguided] 0 19]"
if {[dict size $unguided] > 0} {
    global_route -congestion_iterations $eco_congestion_iterations -allow_congestion \
        -congestion_report_file $reports/${eco_output}_global.rpt
}
check_placement -verbose

# Decap and fill go back before the router, as in the route stage, so that
# the round keeps the decap that remove_fillers took out
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
connect_supplies

set drc_report $reports/${eco_output}_drc.rpt
proc eco_violations {report} {
    if {![file exists $report]} { error "no detailed-route report $report" }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Only the nets whose pins the round added, resized or moved lose their
# wires, and the detailed router routes them again from the guides of the
# global route above; every other net keeps its wire, since routing every
# net again from its guides does not converge in the stage's time.
#
# A detailed route started on the database that the route stage saved
# can stop with DRT-1231 (a pin without an access point) on pins of nets
# whose wires it keeps. Such a pin is a met1 pin that reaches less than
# 0.2 um across a global-route cell edge, while its access points lie on
# the near side: the router keeps for a router window only the access
# points inside it, so a window on the far side that finds the net's wire
# on the pin has none. So every net with a wire and such a pin is routed
# again from its guide as well. A start that still stops with DRT-1231
# is started again with those nets' wires taken off as well, up to three
# times; only then is every wire taken off, which within the session has
# always found its access points.
proc eco_sliver_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set reach [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
    set lines {}
    foreach axis {x y} positions [list [$grid getGridX] [$grid getGridY]] {
        set origin [lindex $positions 0]
        set step [expr {[lindex $positions 1] - $origin}]
        if {$step <= 0 || [lindex $positions end] != $origin + $step * ([llength $positions] - 1)} {
            error "eco: global-route cells along $axis are not evenly spaced"
        }
        lappend lines $origin $step
    }
    lassign $lines x_origin x_step y_origin y_step
    set met1_pins [dict create]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            set key "[$master getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $met1_pins $key]} {
                set on_met1 0
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[[$box getTechLayer] getName] eq "met1"} { set on_met1 1 }
                    }
                }
                dict set met1_pins $key $on_met1
            }
            if {![dict get $met1_pins $key]} continue
            set box [$iterm getBBox]
            foreach {low high origin step} [list [$box xMin] [$box xMax] $x_origin $x_step [$box yMin] [$box yMax] $y_origin $y_step] {
                set line [expr {$origin + ($high - 1 - $origin) / $step * $step}]
                if {$line > $low && min($high - $line, $line - $low) < $reach} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return $nets
}
proc eco_cell_nets {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
proc eco_destroy_net_wires {nets} {
    set destroyed 0
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}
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
# The router runs its own schedule of 64 passes, which ends as soon as no
# violation is left; a lower cap can end a route on a pass that rips up
# whole windows.
set eco_route_passes 64
set eco_access_retries 3
proc eco_detailed_route {report} {
    global eco_route_passes eco_access_retries
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter $eco_route_passes} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} return
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0} { error $message }
        if {$attempt >= $eco_access_retries} {
            puts "eco: DRT-1231 after $attempt retries, [eco_destroy_wires] nets routed again from their guides"
            detailed_route -output_drc $report -verbose 1 -droute_end_iter $eco_route_passes
            return
        }
        set nets [dict create]
        foreach {match pin} $pins {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
            if {$iterm eq "NULL"} { set iterm [$block findITerm $pin] }
            if {$iterm eq "NULL"} { error "eco: no pin $pin" }
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
        puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, [eco_destroy_net_wires $nets] more nets routed again: [dict keys $nets]"
    }
}

# Nets with a non-default rule (the clock spine at double width and
# spacing) are routed again whole from their guides before each detailed
# route, with their rule put back if the global router dropped it
# (GRT-0273). Left with their wires, the router can rip up part of such a
# net and leave it open, with pieces under the minimum area, and report no
# violation.
proc eco_route_ndr_nets_again {} {
    global ndr_nets
    set destroyed 0
    dict for {name pair} $ndr_nets {
        lassign $pair net rule
        if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $rule }
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

# Nets on a cell that the round or the antenna repair added, resized or
# moved, and nets whose pins changed (a removed buffer joins two nets)
set rerouted [eco_cell_nets $changed]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        dict for {name net} [eco_cell_nets [list $inst]] { dict set rerouted $name $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [eco_net_pins $net]} {
        dict set rerouted $name $net
    }
}
# Guides of the nets routed again, against their pin spans
proc eco_guide_um {net} {
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max(0.0, [um [expr {max([$box dx], [$box dy])}]] - 6.9)}]
    }
    return $length
}
set detoured 0
set detour_um 0.0
dict for {name net} $rerouted {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [$net getTermBBox]
    set span [um [expr {[$pins dx] + [$pins dy]}]]
    set guide [eco_guide_um $net]
    if {$guide > 2.0 * $span + 100.0} {
        incr detoured
        set detour_um [expr {$detour_um + $guide - $span}]
    }
}
puts [format "eco: %d of %d changed nets with guides over twice their pin span and 100 um, %.0f um beyond their spans" \
    $detoured [dict size $rerouted] $detour_um]
puts "eco: buffers at each keep-out corner: [lsort -integer -decreasing [dict values $corner_buffers]]"
# A trial of the round's global route ends here when ECO_STOP_AFTER_GR is
# set; make never sets it
if {[info exists ::env(ECO_STOP_AFTER_GR)]} { exit }
set slivers [eco_sliver_nets]
puts "eco: [eco_destroy_net_wires $rerouted] nets routed again from their guides, [dict size $rerouted] nets changed"
puts "eco: [eco_destroy_net_wires $slivers] nets with a met1 pin just across a global-route cell edge routed again: [dict size $slivers] nets"
puts "eco: [eco_route_ndr_nets_again] nets with a non-default rule routed again: [dict keys $ndr_nets]"
eco_detailed_route $drc_report
set violations [eco_violations $drc_report]
check_antennas -report_file $reports/${eco_output}_antennas.rpt
set antennas [ant::antenna_violation_count]
puts "eco: detailed route violations $violations, antenna violations $antennas"

# Rerouted long nets can break the antenna rules. Each round adds diodes
# on the routed wires and routes again the nets that gained one.
set eco_antenna_rounds 4
set round 0
while {$antennas > 0 && $round < $eco_antenna_rounds} {
    incr round
    remove_fillers
    set insts_before [cell_names]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    legalize_added_cells $insts_before
    check_placement -verbose
    set diode_nets [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $insts_before [$inst getName]]} {
            dict for {name net} [eco_cell_nets [list $inst]] { dict set diode_nets $name $net }
        }
    }
    puts "eco: antenna round $round, [dict size $diode_nets] nets gained a diode, [eco_destroy_net_wires $diode_nets] of them still had a wire"
    puts "eco: antenna round $round, [eco_route_ndr_nets_again] nets with a non-default rule routed again"
    filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
    connect_supplies
    eco_detailed_route $drc_report
    set violations [eco_violations $drc_report]
    check_antennas -report_file $reports/${eco_output}_antennas.rpt
    set antennas [ant::antenna_violation_count]
    puts "eco: antenna round $round, $violations violations, $antennas antenna violations"
}

# Nets named in the router's violation markers lose their wires and are
# routed again from their guides, since a short that survives the passes
# of a route stays through the next route too.
set eco_violation_retries 2
proc eco_violation_nets {report} {
    set block [ord::get_db_block]
    set channel [open $report r]
    set lines [split [read $channel] "\n"]
    close $channel
    set nets [dict create]
    foreach line $lines {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            if {![string match net:* $source]} continue
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "eco: no net $name in $report" }
            if {![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}
for {set retry 1} {$violations > 0 && $retry <= $eco_violation_retries} {incr retry} {
    set nets [eco_violation_nets $drc_report]
    puts "eco: retry $retry, [eco_destroy_net_wires $nets] nets in the router's violations routed again: [dict keys $nets]"
    puts "eco: retry $retry, [eco_route_ndr_nets_again] nets with a non-default rule routed again"
    eco_detailed_route $drc_report
    set violations [eco_violations $drc_report]
    check_antennas -report_file $reports/${eco_output}_antennas.rpt
    set antennas [ant::antenna_violation_count]
    puts "eco: retry $retry, $violations violations, $antennas antenna violations"
}

check_placement -verbose
puts "eco: detailed route violations $violations"
puts "eco: antenna violations $antennas"

# Signal nets with two pins or more and no wire at all
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "eco: [llength $unrouted] nets with two pins or more and no wire: [lrange $unrouted 0 19]"

save_stage ${eco_output}_round

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the save
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/${eco_output}_round.$corner.spef
}
read_spef -corner slow $flow_dir/${eco_output}_round.slow.spef
read_spef -corner fast $flow_dir/${eco_output}_round.fast.spef
set after [eco_figures $reports/${eco_output}_antennas_after.rpt]
report_clock_arrivals clk
report_clock_arrivals pclk
eco_print before $before
eco_print after $after

if {$violations > 0} {
    eco_keep_route "the round left $violations router violations"
} elseif {[llength $unrouted] > 0} {
    eco_keep_route "the round left [llength $unrouted] nets without a wire"
} elseif {![eco_better $before $after]} {
    eco_keep_route "the round made a class worse or none better"
} else {
    puts "eco: the round is kept"
    file copy -force $flow_dir/${eco_output}_round.odb $flow_dir/$eco_output.odb
    foreach corner {slow fast} {
        file copy -force $flow_dir/${eco_output}_round.$corner.spef $flow_dir/$eco_output.$corner.spef
    }
    report_stage $eco_output
}
