# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, SRAM rows, keep-outs, pins and taps
# ----------------------------------------------------------------------------

source flow/common.tcl
read_views
read_verilog $flow_dir/synth.v
link_design $design_top
read_constraints $place_margin_ns

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Starting utilization counts the synthesized cells and the SRAMs, before
# taps, scan and repair
set cell_area 0.0
set ram_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $ram_area) / $core_utilization}]
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area

set site_width  0.46
set row_height  2.72
if {[llength $core_size_um]} {
    lassign $core_size_um core_width core_height
} else {
    set core_width  [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
    set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
}

# The core origin sits where the site grid meets the met1 to met4 track grids
set core_x0 15.64
set core_y0 10.88
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $ram_area $core_width $core_height \
    [expr {($cell_area + $ram_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank k is the SRAM inside the k-th bank wrapper, numbered by the index in
# the wrapper's instance path
set banks {}
foreach modinst [$block getModInsts] {
    set module [[$modinst getMaster] getName]
    if {$module ne $ram_wrapper && ![string match "$ram_wrapper\$*" $module]} continue
    if {![regexp {\[(\d+)\\?\]} [$modinst getHierarchicalName] -> index]} {
        error "bank wrapper [$modinst getHierarchicalName] has no index"
    }
    set rams [lmap inst [[$modinst getMaster] getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    if {[llength $rams] != 1} { error "bank wrapper [$modinst getHierarchicalName] holds [llength $rams] SRAMs" }
    lappend banks [list $index [lindex $rams 0]]
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set bank_count [llength [concat {*}$ram_rows]]
if {[llength $banks] != $bank_count} { error "found [llength $banks] banks, the floorplan has $bank_count" }

set ram_master [[lindex $banks 0] getMaster]
set ram_width  [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]

# Columns are shared by all rows and start at the west core edge
set columns [llength [lindex $ram_rows 0]]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [snap [expr {$core_x0 + $column * ($ram_width + $ram_channel_um)}] $site_width $core_x0]
}
set east_strip [expr {$core_x1 - [lindex $column_x end] - $ram_width}]
if {$east_strip < $east_strip_min_um} {
    error [format "east strip %.1f um, below %.1f um" $east_strip $east_strip_min_um]
}

# Rows split the free height between the north band, channel A, channel B
# and the south band in the shares of band_weights
# A bank's top edge sits just above a global-route cell boundary, so that the
# cells holding the pins of both its edges are mostly outside the macro.
# Global routing counts a cell that the macro mostly covers as blocked, and
# pins there are left unreachable.
set free_height [expr {$core_height - 3 * $ram_height}]
set weight_sum  [tcl::mathop::+ {*}$band_weights]
set row_y {}
set top $core_y1
for {set row 0} {$row < 3} {incr row} {
    set top [expr {$top - $free_height * [lindex $band_weights $row] / $weight_sum - ($row ? $ram_height : 0)}]
    set top [expr {[snap [expr {$top - $ram_top_offset_um}] $route_cell_um] + $ram_top_offset_um}]
    lappend row_y [expr {$top - $ram_height}]
}

proc place_ram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set halo [dbu $macro_halo_um]
foreach members $ram_rows orient $ram_row_orients y $row_y {
    foreach bank $members x $column_x {
        if {$bank eq ""} continue
        set inst [lindex $banks $bank]
        place_ram $inst $x $y $orient
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts [format "bank %d: %s at %.2f %.2f %s" $bank [$inst getName] $x $y $orient]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Soft blockages fill the channels between neighbouring banks, so that the
# placer leaves their mouths to the wires crossing between the bands
foreach members $ram_rows y $row_y {
    for {set index 1} {$index < [llength $members]} {incr index} {
        set west [[[lindex $banks [lindex $members [expr {$index - 1}]]] getBBox] xMax]
        set east [[[lindex $banks [lindex $members $index]] getBBox] xMin]
        set blockage [odb::dbBlockage_create $block [expr {$west + $halo}] [dbu $y] \
            [expr {$east - $halo}] [dbu [expr {$y + $ram_height}]]]
        $blockage setSoft
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [[ord::get_db_block] findTrackGrid $layer]
}

# Nearest track of a vertical layer (x) or a horizontal one (y)
proc on_track {layer_name value} {
    set grid [track_grid $layer_name]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [um [expr {$origin + round(([dbu $value] - $origin) / double($step)) * $step}]]
}

set pin_sizes {met2 {0.28 1.0} met3 {1.0 0.6} met4 {0.6 1.2}}

proc put_pin {name layer side position} {
    global pin_sizes die_x1 die_y1
    set size [dict get $::pin_sizes $layer]
    set position [on_track $layer $position]
    switch $side {
        north { set location [list $position $die_y1] }
        south { set location [list $position 0] }
        east  { set location [list $die_x1 $position] }
        west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc bus_bits {name} {
    set bits [get_ports -quiet "$name\[*\]"]
    if {![llength $bits]} { set bits [get_ports $name] }
    set bits [lmap port $bits { get_full_name $port }]
    return [lsort -command {apply {{a b} {
        regexp {\[(\d+)\]} $a -> i; regexp {\[(\d+)\]} $b -> j
        expr {$i - $j}
    }}} $bits]
}

# Link data on the north edge, link 0 westmost, layers alternating
set link_bits [bus_bits link_data]
set link_pitch [expr {$core_width / [llength $link_bits]}]
set index 0
foreach bit $link_bits {
    set layer [lindex $link_pin_layers [expr {$index % [llength $link_pin_layers]}]]
    put_pin $bit $layer north [expr {$core_x0 + ($index + 0.5) * $link_pitch}]
    incr index
}

# Output stream on the east edge, level with the middle row
set east_ports [concat [bus_bits out_data] out_valid out_ready]
set east_pitch 8.0
set east_start [expr {[lindex $row_y 1] + $ram_height / 2 - [llength $east_ports] * $east_pitch / 2}]
set index 0
foreach port $east_ports {
    put_pin $port $east_pin_layer east [expr {$east_start + $index * $east_pitch}]
    incr index
}

# Core clock at the south end of the west edge, where the chip's spine ends
put_pin clk $west_pin_layer west [expr {$core_y0 + 5.0}]

# Resets, bunch marker, scan and APB on the south edge, west to east
set south_ports [concat rst_n bc0 scan_mode scan_en [bus_bits scan_in] [bus_bits scan_out] \
    pclk presetn psel penable pwrite [bus_bits paddr] [bus_bits pwdata] [bus_bits prdata] pready pslverr]
set south_pitch 10.0
set south_start [expr {$core_x0 + $core_width / 2 - [llength $south_ports] * $south_pitch / 2}]
set index 0
foreach port $south_ports {
    put_pin $port $south_pin_layer south [expr {$south_start + $index * $south_pitch}]
    incr index
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# ----------------------------------------------------------------------------
# Scan flops and taps
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

tapcell -tapcell_master $tap_cell -distance $tap_distance_um

save_stage floorplan
