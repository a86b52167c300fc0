# ----------------------------------------------------------------------------
# cts.tcl  Clock trunk, trees below the taps and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl
read_views
read_db $flow_dir/place.odb
read_constraints $cts_margin_ns
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
proc um {value} { return [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Floorplan landmarks
# ----------------------------------------------------------------------------

# Bank rows from south to north, and the channel between the second and
# third bank of the south row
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
set south_edges [lsort -real [lmap box $banks { expr {[um [$box yMin]] == $south_bottom ? [um [$box xMin]] : [continue]} }]]
set south_ends  [lsort -real [lmap box $banks { expr {[um [$box yMin]] == $south_bottom ? [um [$box xMax]] : [continue]} }]]
set channel_x   [expr {([lindex $south_ends 1] + [lindex $south_edges 2]) / 2.0}]
set channel_a_y [expr {($middle_top + $north_bottom) / 2.0}]
set core [$block getCoreArea]
set core_west [um [$core xMin]]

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
set regions {north channel_a middle east counters channel_b south}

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

# Pins in a group wider than the given span or larger than the given count
# split at their median x, again until neither holds
proc split_by_x {iterms span count} {
    set xs [lmap iterm $iterms { lindex [location [$iterm getInst]] 0 }]
    if {[llength $iterms] < 2 || ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span && [llength $iterms] <= $count)} {
        return [list $iterms]
    }
    set sorted [lmap pair [lsort -real -index 1 [lmap iterm $iterms x $xs { list $iterm $x }]] { lindex $pair 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_x [lrange $sorted 0 [expr {$half - 1}]] $span $count] [split_by_x [lrange $sorted $half end] $span $count]]
}

# The registers of a gate split by region and then by x into groups no
# wider than 700 um. The gate is cloned for every group but its largest, so
# that no gated tree crosses a bank row or spans most of a band. The link
# gates need it, since the writers of the middle and south rows sit apart
# from their front ends. Groups under 8 registers once stayed on the gate,
# and link 3's tree then spanned 1.9 mm and put its input registers 0.6 ns
# after the mean (route_12, run cts_11).
set clone_count 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set by_region {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { dict lappend by_region [region_of {*}[location [$load getInst]]] $load }
    }
    set groups {}
    dict for {region loads} $by_region { lappend groups {*}[split_by_x $loads 700 1000000] }
    set groups [lsort -command { apply {{a b} { expr {[llength $b] - [llength $a]}} } } $groups]
    foreach loads [lrange $groups 1 end] {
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
    lassign [centre $points] x y
    lassign [location $inst] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 50} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr moved
    }
}
puts "cts: [llength $gated_nets] clock gates with $clone_count clones, $moved moved to their loads"

# Clock gates take their clock from legs of the trunk rather than from the
# region trees, which gives their trees the lead of a gate and a tree
# level. The gates of a region share legs of at most 12 gates and 800 um.
# Gates of more than 64 registers are sized up.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set legs     {}
set ram_pins {}
set sinks    {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set region [region_of {*}[location $inst]]
    if {[[$inst getMaster] isBlock]} {
        lappend ram_pins $iterm
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 65} { $inst swapMaster $gate_master }
        dict lappend legs $region $iterm
    } else {
        dict lappend sinks $region $iterm
    }
}
foreach region [dict keys $legs] {
    set index 0
    foreach iterms [split_by_x [dict get $legs $region] 800 12] {
        dict set legs ${region}_gates_$index $iterms
        incr index
    }
    dict unset legs $region
}

# SRAM clock pins come off the net now and join the region trees once they
# are built, since the tree builder would give them a tree of their own
foreach iterm $ram_pins { $iterm disconnect }

# Tap of each region at the mean of its sinks
set tap_points {}
foreach region $regions {
    if {![dict exists $sinks $region]} continue
    set points {}
    foreach iterm [dict get $sinks $region] { lappend points {*}[location [$iterm getInst]] }
    dict set tap_points $region [centre $points]
    puts [format "cts: region %-13s sinks %5d, centre %.0f %.0f um" $region [llength [dict get $sinks $region]] {*}[dict get $tap_points $region]]
}
dict for {leg iterms} $legs {
    set points {}
    foreach iterm $iterms { lappend points {*}[location [$iterm getInst]] }
    dict set tap_points $leg [centre $points]
    puts [format "cts: leg %-16s gates %3d, centre %.0f %.0f um" $leg [llength $iterms] {*}[dict get $tap_points $leg]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Buffers go evenly along a path of points in um, the first at its start.
# Each drives the next, and the last drives the wire to the path's end.
# The nets are returned in order.
proc lay_chain {name input_net path count} {
    global block dbu trunk_master trunk_nets
    set lengths {0.0}
    set total 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend lengths $total
    }
    set net $input_net
    set nets {}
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
        set buffer [odb::dbInst_create $block $trunk_master "${name}_buffer_$index"]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_$index"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lappend trunk_nets $net
        lappend nets $net
    }
    return $nets
}

set trunk_nets {}

# The spine runs east along the south band from the pin and north up the
# channel between the last two banks of the south row to channel A
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set spine_y [expr {[um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] + 6.0}]
set hub     [list $channel_x $channel_a_y]
set spine_stages 2
set spine_nets [lay_chain clock_spine $clock_net \
    [list [expr {$core_west + 5.0}] $spine_y $channel_x $spine_y {*}$hub] $spine_stages]
puts [format "cts: spine to the hub at %.0f %.0f um, %d stages" {*}$hub $spine_stages]

# pclk enters through a clkbuf_16 beside its pin, so that the port drives
# one short wire. The tree builder puts its root at the middle of the
# sinks, and the port then drove the wire to it: in route_09 that took the
# port 1 fF over its capacitance limit, and the slew at the root's input
# reached 1.8 ns at ss on the global routes.
set pclk_port [$block findBTerm pclk]
set pclk_box  [lindex [[lindex [$pclk_port getBPins] 0] getBoxes] 0]
set pclk_x    [um [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]]
set pclk_y    [expr {[um [expr {([$pclk_box yMin] + [$pclk_box yMax]) / 2}]] + 6.0}]
set pclk_loads [lmap iterm [[$pclk_port getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set pclk_net  [lindex [lay_chain clock_pclk_entry [$pclk_port getNet] [list $pclk_x $pclk_y $pclk_x $pclk_y] 1] end]
foreach iterm $pclk_loads {
    $iterm disconnect
    $iterm connect $pclk_net
}
puts [format "cts: pclk enters through a buffer at %.0f %.0f um" $pclk_x $pclk_y]

# Each branch has its own buffer where it leaves the spine, so that no
# driver carries more than one long wire. The south band and channel B
# branch off on the way to the hub.
proc branch {name from_net start} {
    return [lindex [lay_chain clock_$name $from_net [concat $start [dict get $::tap_points $name]] 1] end]
}

set tap_nets {}
set offset 0
lassign $hub hub_x hub_y
foreach name [dict keys $tap_points] {
    if {[string match south* $name]} {
        set start [list [expr {$channel_x - 100 - 8 * $offset}] $spine_y]
        set from  [lindex $spine_nets 0]
    } elseif {[string match channel_b* $name]} {
        set start [list [expr {$channel_x + 8 * $offset}] [expr {($south_top + $middle_bottom) / 2}]]
        set from  [lindex $spine_nets end]
    } else {
        set start [list [expr {$hub_x + 8 * $offset}] [expr {$hub_y + 3}]]
        set from  [lindex $spine_nets end]
    }
    dict set tap_nets $name [branch $name $from $start]
    incr offset
}

foreach group [list $sinks $legs] {
    dict for {name iterms} $group {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect [dict get $tap_nets $name]
        }
    }
}

# Spine wires are twice the width and spacing on met3 and met4
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $spine_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The builder moves the driver of each net that it is given to the middle
# of the net's sinks, which would leave the hub driving every branch wire.
# The trunk buffers are held FIRM while it runs.
set trunk_buffers [lmap net $trunk_nets { [$net getFirstOutput] getInst }]
foreach inst $trunk_buffers { $inst setPlacementStatus FIRM }

# Every gated net is listed, or it gets no tree
set tree_nets [concat [lmap region [dict keys $sinks] { [dict get $tap_nets $region] getName }] \
    [lmap net [lsort -unique $gated_nets] { $net getName }] [$pclk_net getName]]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 -distance_between_buffers 500 -apply_ndr none
foreach inst $trunk_buffers { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Leaf buffers of the region trees, found by walking up to a tap, that
# drive flops and nothing else but the builder's load inverters. Gated trees
# lead to a gate instead and are left out.
set tap_names [lmap region [dict keys $sinks] { [dict get $tap_nets $region] getName }]
proc under_tap {net} {
    while {[$net getName] ni $::tap_names} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![under_tap $net]} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
            incr flops
        } elseif {[lsearch -exact [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} }] 1] >= 0} {
            incr others
        }
    }
    if {$flops && !$others} { lappend leaves $inst }
}
puts "cts: [llength $leaves] leaf buffers on the region trees"

# An SRAM clock pin within 150 um of a leaf hangs on the leaf's net. A pin
# farther away gets a clkbuf_8 of its own just outside the bank's halo. It
# is fed from the net two levels above the nearest leaf, or from the tap,
# so that it leads the leaves and is padded level with them below. A feed
# from the leaf's own net would carry the long wire on the leaf and leave
# the buffer a stage late.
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
    if {$leaf_distance <= 150} {
        $iterm connect [[$leaf findITerm X] getNet]
        puts [format "cts: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$leaf getName] $leaf_distance]
        continue
    }
    set feed [[$leaf findITerm A] getNet]
    if {[$feed getName] ni $tap_names} { set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet] }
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
# Long leaves
# ----------------------------------------------------------------------------

# The global router keeps a clock net on the clock layers (met3 and met4)
# only when it drives no register clock pin; a leaf net routes on met1 to
# met4 like data. In route_09, 247 of the 396 mm of clock wire lay on met1
# and met2, and the builder's leaves in the sparse trees (pclk, and the
# gated clocks of links 3 and 6) spread their sinks over up to 2.5 mm: the
# pclk leaf of the APB registers ran 2.1 mm on met1 and met2 and reached
# 2.4 ns of slew. The sinks of a leaf that spreads wider than leaf_span_um
# split into groups no wider than leaf_group_um, and every group but one
# beside the driver gets a clkbuf_8 at its centre. The long wire then lies
# on a net without register clock pins, on the clock layers, and the
# balance below pads against the buffer's delay.
set leaf_span_um  300.0
set leaf_group_um 150.0
set leaf_master   [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]

# A pin's place: the centre of an SRAM's pin, or a cell's origin
proc pin_location {iterm} {
    if {![[[$iterm getInst] getMaster] isBlock]} { return [location [$iterm getInst]] }
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Pins split at their median along the wider side until no group spreads
# wider than the given span
proc split_by_spread {iterms span} {
    lassign [spread $iterms] dx dy
    if {[llength $iterms] < 2 || max($dx, $dy) <= $span} { return [list $iterms] }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed [lmap iterm $iterms { list $iterm [lindex [pin_location $iterm] $axis] }]
    set sorted [lmap pair [lsort -real -index 1 $keyed] { lindex $pair 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_spread [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_by_spread [lrange $sorted $half end] $span]]
}

# Register clock pins of a net. Clock gates and the builder's load
# inverters are not register clock pins, and SRAM clock pins stay where the
# step above hung them, within 150 um of their driver or on a buffer of
# their own.
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} { lappend pins $iterm }
    }
    return $pins
}

set leaf_splits 0
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pins [register_clock_pins $net]
    if {[llength $pins] < 2} continue
    lassign [spread $pins] dx dy
    lassign [location [$driver getInst]] driver_x driver_y
    set reach 0.0
    foreach iterm $pins {
        lassign [pin_location $iterm] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {max($dx, $dy) <= $leaf_span_um && $reach <= $leaf_span_um} continue
    set groups {}
    foreach group [split_by_spread $pins $leaf_group_um] {
        lassign [centre [concat {*}[lmap iterm $group { pin_location $iterm }]]] x y
        lappend groups [list $group $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set groups [lsort -real -index 3 $groups]
    if {[lindex $groups 0 3] <= $leaf_group_um} { set groups [lrange $groups 1 end] }
    foreach entry $groups {
        lassign $entry group x y
        set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$leaf_buffers]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set leaf_net [odb::dbNet_create $block clock_leaf_net_$leaf_buffers]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr leaf_buffers
    }
    puts [format "cts: leaf %s spread %.0f x %.0f um, reach %.0f um, %d groups buffered" [$net getName] $dx $dy $reach [llength $groups]]
    incr leaf_splits
}
puts "cts: $leaf_splits leaves wider than $leaf_span_um um split with $leaf_buffers buffers"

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
            if {[[[$iterm getInst] getMaster] isBlock]} {
                # Only the SRAM clock pin on this net, not its other port's
                if {[[$iterm getMTerm] getName] in {clk0 clk1}} { lappend found $iterm }
                continue
            }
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
# and delay them by about one stage each. A pad that drives one input is a
# clkbuf_2, which is as fast as a clkbuf_16 there at a fifth of the area.
set pad_count 0
proc insert_pads {loads count} {
    global block pad_count dbu
    set master [[ord::get_db] findMaster [expr {[llength $loads] == 1 ? "sky130_fd_sc_hd__clkbuf_2" : "sky130_fd_sc_hd__clkbuf_8"}]]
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
                foreach pin [sinks_below [$iterm getInst]] {
                    if {[dict exists $timer_pins $pin]} { lappend pins $pin }
                }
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
    estimate_parasitics -placement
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
# the net and their sinks. The builder's load inverters, whose outputs are
# open, count for neither.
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
# since legalization moves the gates and buffers that the builder left on
# top of other cells by up to 0.3 ns. Three passes pad leads of a whole pad
# or more, and a last one leads of 0.15 ns or more.
report_clock_arrivals clk
dict for {name net} $tap_nets { balance $name [net_loads $net] 0.2 }
balance branches [lmap net [dict values $tap_nets] { list [[[$net getFirstOutput] getInst] findITerm A] }] 0.2

connect_supplies
detailed_placement
estimate_parasitics -placement
set latest [balance leaves [sink_groups] 0.25]
foreach minimum {0.25 0.25 0.15} { balance leaves [sink_groups] $minimum $latest }

# pclk on its own: its groups against its own latest group
set timer_pins {}
foreach pin [clock_sink_pins pclk] { dict set timer_pins [sta::sta_to_db_pin $pin] $pin }
set pclk_latest [balance pclk_leaves [sink_groups] 0.25]
foreach minimum {0.25 0.15} { balance pclk_leaves [sink_groups] $minimum $pclk_latest }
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
functional_setup { repair_timing -setup -repair_tns 100 -max_passes 20 }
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
