# ----------------------------------------------------------------------------
# place.tcl  Global placement, electrical repair and legalization
# ----------------------------------------------------------------------------

source flow/common.tcl
read_views
read_db $flow_dir/pdn.odb
read_constraints $place_margin_ns
apply_dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# conb_1 beside some cells breaks npc.2, so it keeps a site clear on each side
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Read data registers at the banks
# ----------------------------------------------------------------------------

# The read data follow the falling edge and dout1 may carry only 27.6 fF,
# so each capture flop is put beside its pin and held there through global
# placement. The reader and its settings then gather at the bank's read edge
# instead of in the middle of the block.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc dbu {value} { return [expr {round($value * $::dbu)}] }
set site_step  [dbu 0.46]
set row_step   [dbu 2.72]
set halo_step  [dbu [expr {$macro_halo_um + 2.72}]]

set anchored {}
foreach ram [$block getInsts] {
    if {![[$ram getMaster] isBlock]} continue
    set bank [$ram getBBox]
    foreach iterm [$ram getITerms] {
        if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set net [$iterm getNet]
        set loads [lmap load [$net getITerms] { expr {[$load getInst] eq $ram ? [continue] : $load} }]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
            error "[$ram getName] dout1\[$bit\] does not drive exactly one flop"
        }
        set flop [[lindex $loads 0] getInst]

        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_step * $site_step}]
        set row [expr {$bit % 2}]
        if {[$pin yMin] > ([$bank yMin] + [$bank yMax]) / 2} {
            set y [expr {[$bank yMax] + $halo_step + $row * $row_step}]
            set y [expr {[$core yMin] + ($y - [$core yMin] + $row_step - 1) / $row_step * $row_step}]
        } else {
            set y [expr {[$bank yMin] - $halo_step - ($row + 1) * $row_step}]
            set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend anchored $flop
    }
}
puts "place: [llength $anchored] read data flops placed beside dout1"

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Left alone, the placer packs the readers, the link settings and the
# compactor into one cluster beside the middle row, and the reader data and
# link settings then cross the banks. Fences keep the front ends and the
# north row's writers in the north band, the readers and settings of the
# north and middle rows in channel A, those of the south row in the south
# band, and the compactor in the east strip. Read control, the registers and
# the other writers stay free.
#
# The placer subtracts every blocked row gap of the core from each fence's
# area, so a fence narrower than about 0.2 mm2 reads as full. Each fence is
# therefore a whole band rather than a strip for each link, and the read
# data flops placed above hold each reader at its own bank.
proc unit_insts {pattern} {
    set units {}
    foreach modinst [[ord::get_db_block] getModInsts] {
        set module [[$modinst getMaster] getName]
        if {![string match "$pattern\$*" $module]} continue
        set index 0
        regexp {\[(\d+)\\?\]} [$modinst getHierarchicalName] -> index
        dict set units $index [[$modinst getMaster] getInsts]
    }
    return $units
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc make_fence {name insts x0 y0 x1 y1} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
        $region addInst $inst
    }
    puts [format "place: fence %s, %d cells, %.1f x %.1f um, density %.3f" $name [llength $insts] \
        [expr {($x1 - $x0) / $::dbu}] [expr {($y1 - $y0) / $::dbu}] \
        [expr {[cell_area $insts] / (double($x1 - $x0) * ($y1 - $y0))}]]
}

proc members {units indices} {
    set insts {}
    foreach index $indices { lappend insts {*}[dict get $units $index] }
    return $insts
}

set halo [dbu $macro_halo_um]
set gap  [dbu $fence_gap_um]
set bank_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {\[(\d+)} [$inst getName] -> index
    dict set bank_of $index [$inst getBBox]
}
proc row_box {members edge} {
    set values [lmap bank $members { [dict get $::bank_of $bank] $edge }]
    return [expr {$edge in {xMin yMin} ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
}
lassign $ram_rows north_row middle_row south_row
set bank_east [row_box [concat {*}$ram_rows] xMax]

set readers   [unit_insts bank_reader]
set settings  [unit_insts link_settings]
set writers   [unit_insts bank_writer]
set front_end [unit_insts link_front_end]

# North band: front ends under their pins, and the north row's writers
make_fence north_band [concat [members $front_end [dict keys $front_end]] [members $writers $north_row]] \
    [$core xMin] [expr {[row_box $north_row yMax] + $halo + $gap}] [$core xMax] [$core yMax]

# Channel A: readers and settings of the north and middle rows
set links [concat $north_row $middle_row]
make_fence channel_a [concat [members $readers $links] [members $settings $links]] \
    [$core xMin] [expr {[row_box $middle_row yMax] + $halo}] \
    [expr {$bank_east + $halo}] [expr {[row_box $north_row yMin] - $halo}]

# South band: readers and settings of the south row
make_fence south_band [concat [members $readers $south_row] [members $settings $south_row]] \
    [$core xMin] [$core yMin] [expr {$bank_east + $halo}] [expr {[row_box $south_row yMin] - $halo}]

# Compactor in the east strip, level with the middle row
set insts [dict get [unit_insts hit_compactor] 0]
set x0 [expr {$bank_east + $halo + $gap}]
set x1 [expr {[$core xMax] - $gap}]
set height [expr {round([cell_area $insts] / $fence_density / ($x1 - $x0))}]
set middle_y [expr {([row_box $middle_row yMin] + [row_box $middle_row yMax]) / 2}]
make_fence compactor $insts $x0 [expr {$middle_y - $height / 2}] $x1 [expr {$middle_y + $height / 2}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set placement_args [list -density $place_density]
if {$place_timing_driven} { lappend placement_args -timing_driven }
if {$place_routability} { lappend placement_args -routability_driven }
global_placement {*}$placement_args
foreach flop $anchored { $flop setPlacementStatus PLACED }

# The fences guide global placement only. Legalization keeps every other cell
# out of a fence, while global placement does not, so cells that settled in a
# fence (APB registers at the south pins, buffers beside the banks) could not
# be legalized with the fences kept.
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# Four scan chains by location, now that every flop has its place
source flow/scan_stitch.tcl
save_stage place_global

# ----------------------------------------------------------------------------
# Ports, ties and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, and scan_mode is one of
# them. insert_buffer crashes on this hierarchical netlist, so the buffer is
# made by hand beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_mode_pin [$block findBTerm scan_mode]
set port_net [$scan_mode_pin getNet]
set loads [$port_net getITerms]
if {[llength $loads]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_mode_buffer]
    set buffered [odb::dbNet_create $block scan_mode_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered
    set box [lindex [[lindex [$scan_mode_pin getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 10 * $dbu}]
    $buffer setPlacementStatus PLACED
}

repair_tie_fanout -separation 1 $tie_cell/$tie_high_port
repair_tie_fanout -separation 1 $tie_cell/$tie_low_port
# Gain buffering takes the high-fanout nets (scan enable, resets, access
# fields) first. Without it each buffer on such a net re-estimated the whole
# net, and repair ran for over 45 minutes without finishing.
repair_design -buffer_gain 4.0 -max_wire_length $max_wire_length_um -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Setup repair against the placement margin
# ----------------------------------------------------------------------------

if {$place_repair_timing} {
    estimate_parasitics -placement
    functional_setup { repair_timing -setup -repair_tns 100 -max_passes 5 }
}

# ----------------------------------------------------------------------------
# Register pull
# ----------------------------------------------------------------------------

# Placement without timing puts some reader registers beside the compactor
# that they feed, up to 1.4 mm from the last gate of their input cone and
# behind up to nine repeaters, while their outputs have 5 to 9 ns to spare
# (run place_05). A register with less than pull_slack_ns on its input and
# that much to spare on its output moves onto the gate, the repeaters that
# each drove only the next are taken out, and the repair below buffers its
# output instead. Registers just above zero are taken too, because
# legalization and the second repair cost them up to 0.2 ns.
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

estimate_parasitics -placement
set candidates {}
functional_setup {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -slack_max $pull_slack_ns] {
        lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    foreach end $ends {
        lassign $end pin slack
        set q [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name==Q"]
        if {$q eq ""} continue
        lappend candidates [list [sta::sta_to_db_pin $pin] $slack [get_property $q slack_max]]
    }
}

set pulled 0
foreach candidate $candidates {
    lassign $candidate iterm slack q_slack
    set flop [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || $q_slack < $pull_q_margin_ns} continue

    # Repeaters back to the last gate of the cone
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_buffer $inst] || [llength [$net getITerms]] != 2} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    set gate [[$net getFirstOutput] getInst]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {(abs($gate_x - $flop_x) + abs($gate_y - $flop_y)) / double($dbu)}]
    if {$distance < $pull_min_um} continue

    $iterm disconnect
    foreach buffer $chain {
        set out [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
    }
    $iterm connect $net
    $flop setLocation $gate_x $gate_y
    puts [format "place: pull %s (%.3f ns, %.3f ns on its output) %.0f um to %s, %d repeaters out" \
        [$flop getName] $slack $q_slack $distance [$gate getName] [llength $chain]]
    incr pulled
}
puts "place: $pulled of [llength $candidates] registers below $pull_slack_ns ns pulled"

if {$pulled} {
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_length_um -slew_margin 10 -cap_margin 10
    estimate_parasitics -placement
    functional_setup { repair_timing -setup -repair_tns 100 -max_passes 5 }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner with the placement margin
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place
