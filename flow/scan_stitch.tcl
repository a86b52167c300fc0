# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, with lockup latches
# ----------------------------------------------------------------------------

source flow/scan_check.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

set flops [scan_registers]
set domain_sizes [dict create]
foreach inst $flops {
    foreach pin {SCD SCE Q} {
        if {[$inst findITerm $pin] eq "NULL"} { error "[$inst getName] is a flop without scan" }
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || [[$inst findITerm SCD] getNet] ne $output} {
        error "[$inst getName] is already stitched: its SCD is not its own Q"
    }
    set domain [clock_domain $inst]
    if {$domain eq "unknown" || [string index $domain end] eq "~"} {
        error "[$inst getName] is clocked from $domain, not straight from a clock port"
    }
    dict incr domain_sizes $domain
}

set domain_sizes [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes]
set main_domain $::scan_chain_clock
if {![dict exists $domain_sizes $main_domain]} { error "no scan flop is clocked from $main_domain" }
set other_domains [lsearch -all -inline -not -exact [dict keys $domain_sizes] $main_domain]
puts "scan stitch: [llength $flops] scan flops, [join [lmap {domain size} $domain_sizes {
    format "%d on %s" $size $domain
}] {, }]"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Nearest-neighbour walk over {inst x y} members from a point
proc nearest_walk {members point} {
    lassign $point here_x here_y
    set insts [lmap member $members { lindex $member 0 }]
    set xs    [lmap member $members { lindex $member 1 }]
    set ys    [lmap member $members { lindex $member 2 }]
    set order {}
    while {[llength $insts]} {
        set best 0
        set best_distance inf
        set index 0
        foreach x $xs y $ys {
            set d [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$d < $best_distance} { set best $index; set best_distance $d }
            incr index
        }
        lappend order [lindex $insts $best]
        set here_x [lindex $xs $best]
        set here_y [lindex $ys $best]
        set insts [lreplace $insts $best $best]
        set xs    [lreplace $xs $best $best]
        set ys    [lreplace $ys $best $best]
    }
    return $order
}

# Plain register of a strip nearest a point, as an index into the strip
proc nearest_plain {members point} {
    set best -1
    set best_distance inf
    set index 0
    foreach member $members {
        set d [manhattan [lrange $member 1 2] $point]
        if {$d < $best_distance && [plain_register [lindex $member 0]]} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

set placed_main {}
set placed_other {}
foreach inst $flops {
    set member [list $inst {*}[cell_centre $inst]]
    if {[clock_domain $inst] eq $main_domain} {
        lappend placed_main $member
    } else {
        lappend placed_other $member
    }
}

# Equal lengths, in strips from west to east. The flops of the other domains
# go in the chain whose strip holds most of them, so that only that chain
# crosses domains.
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $::scan_chain_count + ($chain < $total % $::scan_chain_count)}]
}
set other_chain 0
if {[llength $placed_other]} {
    set other_x [lsort -integer [lmap member $placed_other { lindex $member 1 }]]
    set median_x [lindex $other_x [expr {[llength $other_x] / 2}]]
    set west_of_median 0
    foreach inst $flops {
        if {[lindex [cell_centre $inst] 0] < $median_x} { incr west_of_median }
    }
    set edge 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        incr edge [lindex $lengths $chain]
        if {$west_of_median < $edge} { set other_chain $chain; break }
    }
}

set main_by_x [lsort -integer -index 1 $placed_main]
set first 0
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no scan ports for chain $chain" }
    set size [lindex $lengths $chain]
    if {$chain == $other_chain} { set size [expr {$size - [llength $placed_other]}] }
    if {$size < 2} { error "the flops outside $main_domain fill more than one chain" }
    set strip [lrange $main_by_x $first [expr {$first + $size - 1}]]
    incr first $size

    # Plain registers beside the scan ports open and close the chain
    set index [nearest_plain $strip [pin_centre $in_port]]
    if {$index < 0} { error "chain $chain has no plain $main_domain register to start on" }
    set head [lindex $strip $index 0]
    set strip [lreplace $strip $index $index]
    set index [nearest_plain $strip [pin_centre $out_port]]
    if {$index < 0} { error "chain $chain has no plain $main_domain register to end on" }
    set tail [lindex $strip $index 0]
    set strip [lreplace $strip $index $index]
    set order [concat [list $head] [nearest_walk $strip [cell_centre $head]]]

    # The other domains come just before the last register. Each is walked
    # back from the register after it, so that the crossing into it is short.
    if {$chain == $other_chain} {
        set point [cell_centre $tail]
        set crossing {}
        foreach domain [lreverse $other_domains] {
            set members [lmap member $placed_other {
                expr {[clock_domain [lindex $member 0]] eq $domain ? $member : [continue]}
            }]
            set walk [lreverse [nearest_walk $members $point]]
            set crossing [concat $walk $crossing]
            set point [cell_centre [lindex $walk 0]]
        }
        set order [concat $order $crossing]
    }
    set chain_order($chain) [concat $order [list $tail]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Removes a driver whose outputs have lost every load, and whatever fed only it
proc remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    set inputs [lmap iterm [signal_inputs $inst] { $iterm getNet }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_driver $input }
}

set lockup [$db findMaster $::scan_lockup_master]
if {$lockup eq "NULL"} { error "no master $::scan_lockup_master" }

for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} { error "no port scan_out\[$chain\]" }

    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $net
    }
    set previous ""
    set latches 0
    foreach inst $chain_order($chain) {
        # The lockup latch is open while the source clock is low, so the next
        # domain samples the bit of the cycle before whatever the skew
        if {$previous ne "" && [clock_domain $previous] ne [clock_domain $inst]} {
            set name "scan_lockup_${chain}_$latches"
            set latch [odb::dbInst_create $block $lockup $name]
            set latched [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[lindex [clock_inputs $previous] 0] getNet]
            [$latch findITerm Q] connect $latched
            set box [$previous getBBox]
            $latch setOrient [$previous getOrient]
            $latch setLocation [$box xMax] [$box yMin]
            $latch setPlacementStatus PLACED
            set net $latched
            incr latches
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }

    # scan_out leaves its tie for the last Q, which keeps its own loads
    set tie [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    remove_dead_driver $tie
}

# ----------------------------------------------------------------------------
# Checks on the stitched netlist
# ----------------------------------------------------------------------------

check_scan_chains $::flow_dir/reports/scan_chains.txt
