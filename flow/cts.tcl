# ----------------------------------------------------------------------------
# cts.tcl  Clock trunk, matched legs, trees below the taps and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl
read_views
read_db $flow_dir/place.odb
read_constraints $cts_margin_ns
apply_dont_use

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# Trunk and legs are inverter pairs, which take about half the delay of a
# clkbuf_16 for each mm at the same slew. A stage of 550 um keeps the slew
# near 0.1 ns at tt_025C_1v80 with wire C at extraction.
set clock_trunk_cell    sky130_fd_sc_hd__clkinv_16
set clock_stage_um      550.0

# Taps of ungated registers, gate clones, taps of APB registers and of
# clock gates, and the groups of taps that share a leg from the hub (span
# in um, count)
set clock_tap_limits    {300.0 100}
set clock_clone_limits  {300.0 100}
set clock_apb_limits    {800.0 100}
set clock_gate_limits   {500.0 10}
set clock_group_limits  {1400.0 6}

# Leaf clusters below every tap and gate
set clock_cluster_size  16
set clock_cluster_um    80.0

# An SRAM clock pin hangs on a leaf net only when the leaf is this near
set clock_ram_leaf_um   60.0

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
proc um {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Floorplan landmarks
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [$inst getBBox] }
}
set row_bottoms [lsort -integer -unique [lmap box $banks { $box yMin }]]
if {[llength $row_bottoms] != 3} { error "cts: expected three bank rows, found [llength $row_bottoms]" }
foreach row {south middle north} bottom $row_bottoms {
    set ${row}_bottom [um $bottom]
    set ${row}_top    [um [tcl::mathfunc::max {*}[lmap box $banks { expr {[$box yMin] == $bottom ? [$box yMax] : [continue]} }]]]
}
set bank_east [um [tcl::mathfunc::max {*}[lmap box $banks { $box xMax }]]]
set core [$block getCoreArea]
set core_west  [um [$core xMin]]
set core_east  [um [$core xMax]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]

# Bank outlines in um with half the halo, which no trunk segment may cross
set keepouts [lmap box $banks {
    list [expr {[um [$box xMin]] - $macro_halo_um / 2}] [expr {[um [$box yMin]] - $macro_halo_um / 2}] \
         [expr {[um [$box xMax]] + $macro_halo_um / 2}] [expr {[um [$box yMax]] + $macro_halo_um / 2}]
}]

# Centres of the free lanes between the banks, across the whole core
proc lane_centres {intervals low high} {
    set centres {}
    set edge $low
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval start end
        if {$start - $edge > 40} { lappend centres [expr {($edge + $start) / 2.0}] }
        set edge [expr {max($edge, $end)}]
    }
    if {$high - $edge > 40} { lappend centres [expr {($edge + $high) / 2.0}] }
    return $centres
}
set columns [lane_centres [lmap box $keepouts { list [expr {[lindex $box 0] - $macro_halo_um}] [expr {[lindex $box 2] + $macro_halo_um}] }] $core_west $core_east]
set bands   [lane_centres [lmap box $keepouts { list [expr {[lindex $box 1] - $macro_halo_um}] [expr {[lindex $box 3] + $macro_halo_um}] }] $core_south $core_north]
puts "cts: free columns at [lmap x $columns { format %.0f $x }] um, free bands at [lmap y $bands { format %.0f $y }] um"

# ----------------------------------------------------------------------------
# Geometry of trunk paths
# ----------------------------------------------------------------------------

# Paths are flat lists of points in um, joined by straight horizontal or
# vertical segments
proc path_length {path} {
    set total 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $total
}

proc crossings {path} {
    set count 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        foreach box $::keepouts {
            lassign $box left bottom right top
            if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} { incr count }
        }
    }
    return $count
}

proc inside_core {x y} {
    global core_west core_east core_south core_north
    return [expr {$x > $core_west + 10 && $x < $core_east - 10 && $y > $core_south + 10 && $y < $core_north - 10}]
}

# Nearest point outside every bank
proc free_point {x y} {
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$left - 5}] $y] [list [expr {$right + 5}] $y] [list $x [expr {$bottom - 5}]] [list $x [expr {$top + 5}]]]
        set moves [lsort -real -index 0 [lmap move $moves { list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move }]]
        foreach move $moves {
            if {[inside_core {*}[lrange $move 1 2]]} { return [lrange $move 1 2] }
        }
    }
    return [list $x $y]
}

# Shortest path of at most three segments between two points, through a
# free column or band where a direct one would cross a bank
proc route {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set candidates [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
    foreach x $::columns { lappend candidates [list $x0 $y0 $x $y0 $x $y1 $x1 $y1] }
    foreach y $::bands   { lappend candidates [list $x0 $y0 $x0 $y $x1 $y $x1 $y1] }
    set best ""
    foreach path $candidates {
        set key [list [crossings $path] [path_length $path]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $path
            set best_key $key
        }
    }
    set points [lrange $best 0 1]
    foreach {x y} [lrange $best 2 end] {
        if {$x != [lindex $points end-1] || $y != [lindex $points end]} { lappend points $x $y }
    }
    return $points
}

# A path made up to the given length by a spur out and back from one of
# its points, the last that has room. The spur leaves in no direction that
# the path takes on from the point or came from, so both parts stay
# monotone and the stage at the turn sees the full length. Where no point
# has room for the whole spur, a shorter one is laid. Returns the two
# parts, or the path alone.
proc direction {x0 y0 x1 y1} {
    return [list [expr {$x1 > $x0 ? 1 : ($x1 < $x0 ? -1 : 0)}] [expr {$y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0)}]]
}
proc monotone {path} {
    set ways {}
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        lassign [direction $x0 $y0 $x1 $y1] dx dy
        dict set ways x$dx 1
        dict set ways y$dy 1
    }
    return [expr {!([dict exists $ways x1] && [dict exists $ways x-1]) && !([dict exists $ways y1] && [dict exists $ways y-1])}]
}
proc matched {path length} {
    set count [expr {[llength $path] / 2}]
    foreach share {1.0 0.75 0.5 0.25} {
        set extra [expr {$share * ($length - [path_length $path]) / 2.0}]
        if {$extra < 10} { return [list $path] }
        for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
            lassign [lrange $path [expr {2 * $index}] [expr {2 * $index + 1}]] x y
            set ahead {0 0}
            set behind {0 0}
            if {$index < $count - 1} { set ahead [direction $x $y {*}[lrange $path [expr {2 * $index + 2}] [expr {2 * $index + 3}]]] }
            if {$index > 0} { set behind [direction $x $y {*}[lrange $path [expr {2 * $index - 2}] [expr {2 * $index - 1}]]] }
            foreach way {{1 0} {-1 0} {0 1} {0 -1}} {
                if {$way eq $ahead || $way eq $behind} continue
                set tip_x [expr {$x + [lindex $way 0] * $extra}]
                set tip_y [expr {$y + [lindex $way 1] * $extra}]
                if {![inside_core $tip_x $tip_y] || [crossings [list $x $y $tip_x $tip_y]]} continue
                set first  [concat [lrange $path 0 [expr {2 * $index + 1}]] $tip_x $tip_y]
                set second [concat $tip_x $tip_y [lrange $path [expr {2 * $index}] end]]
                if {[monotone $first] && [monotone $second]} { return [list $first $second] }
            }
        }
    }
    return [list $path]
}

# Inverters evenly along a path, the first at its start, each driving the
# next and the last the wire to the path's end. Returns the output net.
set trunk_nets {}
proc lay_stages {name input_net path count} {
    global block dbu trunk_master trunk_nets stage_index
    set total [path_length $path]
    set lengths {0.0}
    set run 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        set run [expr {$run + abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend lengths $run
    }
    set net $input_net
    for {set index 0} {$index < $count} {incr index} {
        set distance [expr {$total * $index / double($count)}]
        lassign $path x y
        for {set segment 0} {$segment < [llength $lengths] - 1} {incr segment} {
            if {[lindex $lengths [expr {$segment + 1}]] < $distance} continue
            lassign [lrange $path [expr {2 * $segment}] [expr {2 * $segment + 3}]] x0 y0 x1 y1
            set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set fraction [expr {$span > 0 ? ($distance - [lindex $lengths $segment]) / $span : 0.0}]
            set x [expr {$x0 + ($x1 - $x0) * $fraction}]
            set y [expr {$y0 + ($y1 - $y0) * $fraction}]
            break
        }
        set suffix [incr stage_index($name)]
        set stage [odb::dbInst_create $block $trunk_master "${name}_stage_$suffix"]
        $stage setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $stage setPlacementStatus PLACED
        [$stage findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_$suffix"]
        $net setSigType CLOCK
        [$stage findITerm Y] connect $net
        lappend trunk_nets $net
    }
    return $net
}

# A leg of the given length and stage count, split at its spur. A leg of
# one stage has no spur.
proc lay_leg {name input_net path length count} {
    set parts [expr {$count < 2 ? [list $path] : [matched $path $length]}]
    if {[llength $parts] == 1} { return [lay_stages $name $input_net $path $count] }
    lassign $parts first second
    set share [expr {[path_length $first] / ([path_length $first] + [path_length $second])}]
    set head [expr {min($count - 1, max(1, round($count * $share)))}]
    set net [lay_stages $name $input_net $first $head]
    return [lay_stages $name $net $second [expr {$count - $head}]]
}

# ----------------------------------------------------------------------------
# Sinks and regions
# ----------------------------------------------------------------------------

# Regions follow the placement fences: the north band, channel A, the south
# band and the east strip, split at the north row into the compactor and the
# counters. The middle row's east end and channel B hold the rest.
proc region_of {x y} {
    global bank_east north_top north_bottom middle_top middle_bottom south_top
    if {$y > $north_top}  { return north }
    if {$x > $bank_east}  { return [expr {$y > $north_bottom ? "counters" : "east"}] }
    if {$y > $middle_top} { return channel_a }
    if {$y > $middle_bottom} { return middle }
    if {$y > $south_top}  { return channel_b }
    return south
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [um $x] [um $y]]
}

proc centre {points} {
    set count [expr {[llength $points] / 2}]
    set x 0.0
    set y 0.0
    foreach {px py} $points {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# Items given as {item x y} split at the median of their wider side, again
# until each group spans at most the given size each way and holds at most
# the given count. Returns lists of items.
proc split_points {items span count} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[llength $items] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] : 0}]
    set height [expr {[llength $items] ? [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
    if {[llength $items] < 2 || ($width <= $span && $height <= $span && [llength $items] <= $count)} {
        return [list [lmap item $items { lindex $item 0 }]]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
        [split_points [lrange $sorted $half end] $span $count]]
}

# Where a clock pin is, the pin itself on an SRAM and the cell elsewhere
proc pin_location {iterm} {
    if {![[[$iterm getInst] getMaster] isBlock]} { return [location [$iterm getInst]] }
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_items {iterms} {
    return [lmap iterm $iterms { list $iterm {*}[pin_location $iterm] }]
}

# The registers of a gate split by region and then into groups of at most
# 300 um and 100 registers. The gate is cloned for every group but its
# largest that holds at least 8 registers or lies 300 um or more from the
# largest, so that no gated tree crosses a bank row and each one's root
# drives about as much as a register tap's root. The link gates need it
# most, since the writers of the middle and south rows sit apart from their
# front ends.
set clone_count 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set by_region {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { dict lappend by_region [region_of {*}[location [$load getInst]]] $load }
    }
    set groups {}
    dict for {region loads} $by_region { lappend groups {*}[split_points [pin_items $loads] {*}$clock_clone_limits] }
    set groups [lsort -command { apply {{a b} { expr {[llength $b] - [llength $a]}} } } $groups]
    lassign [centre [concat {*}[lmap load [lindex $groups 0] { location [$load getInst] }]]] main_x main_y
    foreach loads [lrange $groups 1 end] {
        lassign [centre [concat {*}[lmap load $loads { location [$load getInst] }]]] x y
        if {[llength $loads] < 8 && abs($x - $main_x) + abs($y - $main_y) < 300} continue
        set clone [odb::dbInst_create $block [$inst getMaster] clock_gate_clone_$clone_count]
        foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set clone_net [odb::dbNet_create $block clock_gate_clone_net_$clone_count]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach load $loads {
            $load disconnect
            $load connect $clone_net
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        puts [format "cts: %s cloned for %d registers" [$inst getName] [llength $loads]]
        incr clone_count
    }
}

# Clock gates stand at the centre of the registers that they clock, so each
# gated tree starts where its loads are
set gated_nets {}
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets $gated_net
    set points {}
    foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} { lappend points {*}[location [$load getInst]] }
    }
    lassign [free_point {*}[centre $points]] x y
    lassign [location $inst] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 50} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr moved
    }
}
puts "cts: [llength $gated_nets] clock gates with $clone_count clones, $moved moved to their loads"

# Gates of more than 64 registers are sized up
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates    {}
set ram_pins {}
set sinks    {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set region [region_of {*}[location $inst]]
    if {[[$inst getMaster] isBlock]} {
        lappend ram_pins $iterm
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 65} { $inst swapMaster $gate_master }
        dict lappend gates $region $iterm
    } else {
        dict lappend sinks $region $iterm
    }
}

# SRAM clock pins come off the net now and join the register trees once
# those are built
foreach iterm $ram_pins { $iterm disconnect }

# ----------------------------------------------------------------------------
# Taps and groups
# ----------------------------------------------------------------------------

# Ungated registers of a region share taps of at most 300 um and 100
# registers. Clock gates take their clock straight from taps of their own,
# at most ten gates within 500 um. Every tap stands at the mean of its
# loads.
set taps {}
foreach {kind limits} [list sinks $clock_tap_limits gates $clock_gate_limits] {
    dict for {region iterms} [set $kind] {
        set index 0
        foreach group [split_points [pin_items $iterms] {*}$limits] {
            set name [expr {$kind eq "gates" ? "${region}_gates_$index" : "${region}_$index"}]
            set point [free_point {*}[centre [concat {*}[lmap iterm $group { location [$iterm getInst] }]]]]
            dict set taps $name [dict create kind $kind iterms $group point $point region $region]
            incr index
        }
    }
}

# Taps of a region share a leg from the hub in groups of at most 1400 um
# and six taps, and the group's own legs start at its centre
set groups {}
set regions [lsort -unique [lmap {name tap} $taps { dict get $tap region }]]
foreach region $regions {
    set items [lmap {name tap} $taps { expr {[dict get $tap region] eq $region ? [list $name {*}[dict get $tap point]] : [continue]} }]
    set index 0
    foreach names [split_points $items {*}$clock_group_limits] {
        set point [free_point {*}[centre [concat {*}[lmap name $names { dict get $taps $name point }]]]]
        dict set groups ${region}_$index [dict create taps $names point $point]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Trunk and legs
# ----------------------------------------------------------------------------

# The hub is the crossing of a free column and band that gives the
# shortest path from the pin to the farthest group
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_point [list [expr {$core_west + 5.0}] [expr {[um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] + 6.0}]]
set hub ""
foreach x $columns {
    foreach y $bands {
        set reach [tcl::mathfunc::max {*}[lmap {name group} $groups { path_length [route [list $x $y] [dict get $group point]] }]]
        set cost [expr {[path_length [route $pin_point [list $x $y]]] + $reach}]
        if {$hub eq "" || $cost < $hub_cost} {
            set hub [list $x $y]
            set hub_cost $cost
        }
    }
}

# Inverters at one point that give every leg starting there a driver of at
# most six loads, in levels of the same depth for every leg. Returns one
# net for each leg.
set fanout_limit 6
proc splitter_depth {count} {
    set depth 0
    for {set reach $::fanout_limit} {$reach < $count} {set reach [expr {$reach * $::fanout_limit}]} { incr depth }
    return $depth
}
proc lay_splitters {name input_net point count depth} {
    global block dbu trunk_master trunk_nets fanout_limit
    set nets [list $input_net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        set width [expr {int(ceil($count / double($fanout_limit) ** ($depth - $level)))}]
        for {set index 0} {$index < $width} {incr index} {
            set stage [odb::dbInst_create $block $trunk_master "${name}_split_${level}_$index"]
            $stage setLocation [expr {round(([lindex $point 0] + 6 * $index) * $dbu)}] [expr {round(([lindex $point 1] - 6 * $level) * $dbu)}]
            $stage setPlacementStatus PLACED
            [$stage findITerm A] connect [lindex $nets [expr {$index / $fanout_limit}]]
            set net [odb::dbNet_create $block "${name}_split_net_${level}_$index"]
            $net setSigType CLOCK
            [$stage findITerm Y] connect $net
            lappend trunk_nets $net
            lappend next $net
        }
        set nets $next
    }
    set result {}
    for {set index 0} {$index < $count} {incr index} { lappend result [lindex $nets [expr {$index / $fanout_limit}]] }
    return $result
}

# Every leg of a level has the length of the longest and the same stage
# count, so that the arrivals at the taps match whatever the wire RC. The
# total stage count is even, so the taps see the clock's own polarity.
set trunk_path  [route $pin_point $hub]
set trunk_um    [path_length $trunk_path]
set group_um    [tcl::mathfunc::max {*}[lmap {name group} $groups { path_length [route $hub [dict get $group point]] }]]
set tap_um      [tcl::mathfunc::max {*}[concat 0 [concat {*}[lmap {name group} $groups {
    lmap name [dict get $group taps] { path_length [route [dict get $group point] [dict get $taps $name point]] }
}]]]]
proc stage_count {length minimum} { return [expr {max($minimum, int(ceil($length / $::clock_stage_um)))}] }
set trunk_stages [stage_count $trunk_um 1]
set group_stages [stage_count $group_um 2]
set tap_stages   [stage_count $tap_um 1]
set hub_depth    [splitter_depth [dict size $groups]]
if {($trunk_stages + $hub_depth + $group_stages + $tap_stages) % 2} { incr trunk_stages }
puts [format "cts: hub at %.0f %.0f um, trunk %.0f um in %d stages, %d splitter levels, %d group legs of %.0f um in %d, %d tap legs of %.0f um in %d" \
    {*}$hub $trunk_um $trunk_stages $hub_depth [dict size $groups] $group_um $group_stages [dict size $taps] $tap_um $tap_stages]

set hub_net [lay_stages clock_trunk $clock_net $trunk_path $trunk_stages]
set hub_nets [lay_splitters clock_hub $hub_net $hub [dict size $groups] $hub_depth]

# Legs leave their start a few um apart, so that legalization has little
# to move
set tap_nets {}
set offset 0
dict for {group_name group} $groups {
    set start [list [expr {[lindex $hub 0] + 6 * $offset}] [lindex $hub 1]]
    incr offset
    set group_net [lay_leg clock_group_$group_name [lindex $hub_nets [expr {$offset - 1}]] [route $start [dict get $group point]] $group_um $group_stages]
    set spread 0
    foreach name [dict get $group taps] {
        lassign [dict get $group point] x y
        set start [list [expr {$x + 6 * $spread}] $y]
        incr spread
        set tap [dict get $taps $name]
        set net [lay_leg clock_tap_$name $group_net [route $start [dict get $tap point]] $tap_um $tap_stages]
        dict set tap_nets $name $net
        foreach iterm [dict get $tap iterms] {
            $iterm disconnect
            $iterm connect $net
        }
        puts [format "cts: tap %-20s %-5s %4d loads at %.0f %.0f um" $name [dict get $tap kind] \
            [llength [dict get $tap iterms]] {*}[dict get $tap point]]
    }
}

# The trunk from the pin and the splitters at the hub are twice the width
# and spacing on met3 and met4. The group legs keep the default rule,
# because 36 wide legs side by side along the south band overflowed global
# routing (run route_04a).
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    if {[string match clock_trunk* [$net getName]] || [string match clock_hub* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# The APB clock gets a clkbuf_16 at its pin, so that the port drives no
# long wire
set apb_port [$block findBTerm pclk]
set apb_box  [lindex [[lindex [$apb_port getBPins] 0] getBoxes] 0]
set apb_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_apb_root]
$apb_root setLocation [expr {max([$apb_box xMin], [$core xMin])}] [expr {max([$apb_box yMin], [$core yMin]) + 2 * $dbu}]
$apb_root setPlacementStatus PLACED
set apb_net [odb::dbNet_create $block clock_apb]
$apb_net setSigType CLOCK
foreach iterm [[$apb_port getNet] getITerms] {
    $iterm disconnect
    $iterm connect $apb_net
}
[$apb_root findITerm A] connect [$apb_port getNet]
[$apb_root findITerm X] connect $apb_net
lappend trunk_nets $apb_net

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# Below each register tap and each gate, a clkbuf_16 root at the centre of
# the loads drives a clkbuf_16 leaf for each cluster of at most 16 clock
# pins within 80 um. Every register thus sits two buffers below its tap or
# its gate, however many share it, where the builder's trees took two to
# four levels. A gate that drove its leaves itself came out 0.6 ns later.
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set buffer_count 0
proc add_buffer {kind input_net loads} {
    global block dbu buffer_master buffer_count
    lassign [free_point {*}[centre [concat {*}[lmap iterm $loads { pin_location $iterm }]]]] x y
    set buffer [odb::dbInst_create $block $buffer_master clock_${kind}_$buffer_count]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_${kind}_net_$buffer_count]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    incr buffer_count
    return $buffer
}

proc lay_tree {net with_root} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} { return {} }
    if {$with_root} { set net [[[add_buffer root $net $loads] findITerm X] getNet] }
    return [lmap cluster [split_points [pin_items $loads] $::clock_cluster_um $::clock_cluster_size] {
        add_buffer leaf $net $cluster
    }]
}

set register_taps [lmap {name tap} $taps { expr {[dict get $tap kind] eq "sinks" ? $name : [continue]} }]
set leaves {}
foreach name $register_taps { lappend leaves {*}[lay_tree [dict get $tap_nets $name] 1] }
set gated_leaves 0
foreach net [lsort -unique $gated_nets] { incr gated_leaves [llength [lay_tree $net 1]] }
puts "cts: [llength $register_taps] register taps with [llength $leaves] leaves, [llength [lsort -unique $gated_nets]] gates with $gated_leaves leaves"

# The APB registers lie scattered along the south band and up the middle
# row's east end, where the builder's tree gave 0.4 to 1.2 ns of slew at the
# slow corner. They get taps of their own as the core clock does, each on a
# leg of matched length from the root at the pin, with a root and leaves
# below.
set apb_loads [lmap iterm [$apb_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set apb_taps [lmap group [split_points [pin_items $apb_loads] {*}$clock_apb_limits] {
    list $group [free_point {*}[centre [concat {*}[lmap iterm $group { location [$iterm getInst] }]]]]
}]
set apb_start  [location $apb_root]
set apb_um     [tcl::mathfunc::max {*}[lmap tap $apb_taps { path_length [route $apb_start [lindex $tap 1]] }]]
set apb_stages [stage_count $apb_um 2]
if {$apb_stages % 2} { incr apb_stages }
set index 0
foreach tap $apb_taps {
    lassign $tap group point
    set net [lay_leg clock_apb_$index $apb_net [route $apb_start $point] $apb_um $apb_stages]
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
    lay_tree $net 1
    incr index
}
puts [format "cts: pclk %d taps on legs of %.0f um in %d stages" [llength $apb_taps] $apb_um $apb_stages]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# An SRAM clock pin within 60 um of a leaf of a register tap hangs on the
# leaf's net. A pin farther away gets a clkbuf_8 of its own just outside
# the bank's halo. It is fed from the tap of the nearest leaf, so that it
# leads the leaves and is padded level with them below. A feed from the
# leaf's own net would carry the long wire on the leaf and leave the buffer
# a stage late. SRAM taps of their own made the tap legs longer for every
# register and came out 0.3 ns later.
set ram_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set clearance  [expr {$macro_halo_um + 5.0}]
set index 0
foreach iterm $ram_pins {
    set bank [[$iterm getInst] getBBox]
    set box  [$iterm getBBox]
    lassign [centre [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]] pin_x pin_y
    set best ""
    foreach candidate [list \
        [list [expr {[um [$bank xMin]] - $clearance}] $pin_y] [list [expr {[um [$bank xMax]] + $clearance}] $pin_y] \
        [list $pin_x [expr {[um [$bank yMin]] - $clearance}]] [list $pin_x [expr {[um [$bank yMax]] + $clearance}]]] {
        lassign $candidate x y
        if {$x < [um [$core xMin]] || $x > [um [$core xMax]] || $y < [um [$core yMin]] || $y > [um [$core yMax]]} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    lassign $best x y
    set leaf ""
    foreach inst $leaves {
        lassign [location $inst] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $inst
            set leaf_distance $distance
        }
    }
    if {$leaf_distance <= $clock_ram_leaf_um} {
        $iterm connect [[$leaf findITerm X] getNet]
        puts [format "cts: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$leaf getName] $leaf_distance]
        continue
    }
    set feed [[[[[[$leaf findITerm A] getNet] getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $ram_master clock_ram_buffer_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_ram_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s fed from %s, nearest leaf %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$feed getName] $leaf_distance]
    incr index
}


# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $cts_margin_ns
estimate_parasitics -placement

# Clock pins of flops and SRAMs below an instance of the tree
proc sinks_below {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
        return [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getName] in {CLK clk0 clk1} && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
    }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend found {*}[sinks_below [$iterm getInst]]
        }
    }
    return $found
}

# Timer pins of the sinks of clk by their database pins
set timer_pins {}
foreach pin [clock_sink_pins clk] { dict set timer_pins [sta::sta_to_db_pin $pin] $pin }

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms { set total [expr {$total + [get_property [dict get $::timer_pins $iterm] arrival_max_rise]}] }
    return [expr {$total / [llength $iterms]}]
}

# Pads go between a net and some of its loads, at the centre of the loads,
# and delay them by about one stage each. A pad that drives one clock pin
# is a clkbuf_2, which is as fast as a clkbuf_16 there at a fifth of the
# area. Pads ahead of a trunk inverter are clkbuf_8, since a clkbuf_2 gives
# it 0.4 ns of slew at the slow corner.
set pad_count 0
proc insert_pads {loads count} {
    global block pad_count dbu
    set size 8
    if {[llength $loads] == 1 && [dict exists $::timer_pins [lindex $loads 0]]} { set size 2 }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
    set net [[lindex $loads 0] getNet]
    lassign [centre [concat {*}[lmap iterm $loads { location [$iterm getInst] }]]] x y
    for {set index 0} {$index < $count} {incr index} {
        set pad [odb::dbInst_create $block $master clock_pad_$pad_count]
        $pad setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block clock_pad_net_$pad_count]
        $net setSigType CLOCK
        [$pad findITerm X] connect $net
        incr pad_count
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Each group is a list of loads on one net and leads the sinks below them.
# A group that leads the latest group (or the given target) by at least the
# given minimum gets one pad for each 0.25 ns of its lead, and at least one.
# A pad costs 0.21 to 0.3 ns at the slow corner, more behind a long wire,
# so the estimate errs towards too few pads, which a later pass can add to.
set pad_estimate_ns 0.25
proc balance {label groups minimum {target ""}} {
    global pad_estimate_ns timer_pins
    set measured {}
    foreach loads $groups {
        set pins {}
        foreach iterm $loads {
            if {[dict exists $timer_pins $iterm]} {
                lappend pins $iterm
            } else {
                lappend pins {*}[sinks_below [$iterm getInst]]
            }
        }
        if {[llength $pins]} { lappend measured [list $loads [mean_arrival $pins] [llength $pins]] }
    }
    set latest [expr {$target ne "" ? $target : [tcl::mathfunc::max {*}[lmap group $measured { lindex $group 1 }]]}]
    set total 0
    foreach group $measured {
        lassign $group loads arrival count
        set lead [expr {$latest - $arrival}]
        set pads [expr {$lead < $minimum ? 0 : max(1, int($lead / $pad_estimate_ns))}]
        if {[llength $measured] <= 16} {
            puts [format "cts: %-40s sinks %5d, mean %.3f ns, %d pads" [[[lindex $loads 0] getInst] getName] $count $arrival $pads]
        }
        if {$pads > 0} { insert_pads $loads $pads }
        incr total $pads
    }
    puts [format "cts: %s, %d groups up to %.3f ns, %d pads" $label [llength $measured] $latest $total]
    if {$total} { estimate_parasitics -placement }
    return $latest
}

# Each load of a net as a group of its own
proc net_loads {net} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend groups [list $iterm] }
    }
    return $groups
}

# Every net of the tree that drives sinks of clk is a group. A net that
# drives nothing else is padded at its driver's input, the others between
# the net and their sinks. Cells whose outputs are open count for
# neither.
proc sink_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *clkbuf* $master] && ![string match *dlclkp* $master]} continue
        set output [$inst findITerm [expr {[string match *dlclkp* $master] ? "GCLK" : "X"}]]
        if {[$output getNet] eq "NULL"} continue
        set sinks {}
        set others 0
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} continue
            if {[dict exists $::timer_pins $load]} {
                lappend sinks $load
            } elseif {[lsearch -exact [lmap iterm [[$load getInst] getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} }] 1] >= 0} {
                incr others
            }
        }
        if {![llength $sinks]} continue
        if {$others} {
            lappend groups $sinks
        } else {
            lappend groups [list [$inst findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]]
        }
    }
    return $groups
}

# Legs and regions first, then the branches against each other. Every group
# of sinks is then padded against the latest group on the legal placement,
# since legalization moves the gates and buffers that were placed on top
# of other cells by up to 0.3 ns. Three passes pad leads of a whole pad
# or more, and a last one leads of 0.15 ns or more.
report_clock_arrivals clk
dict for {name net} $tap_nets { balance $name [net_loads $net] 0.2 }
balance branches [lmap net [dict values $tap_nets] { list [[[$net getFirstOutput] getInst] findITerm A] }] 0.2

connect_supplies
detailed_placement
estimate_parasitics -placement
set latest [balance leaves [sink_groups] 0.25]
foreach minimum {0.25 0.25 0.15} { balance leaves [sink_groups] $minimum $latest }
connect_supplies
detailed_placement
estimate_parasitics -placement
save_stage cts_tree

report_clock_arrivals clk
report_clock_arrivals pclk
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 20
set hold_margin_ns 0.1
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 20

connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_arrivals clk
report_clock_arrivals pclk
report_stage cts
save_stage cts
