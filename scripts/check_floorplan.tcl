# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ----------------------------------------------------------------------------
# Usage: CHECK_DB=place.odb [CHECK_SETTINGS=file] openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_SETTINGS, when given, is sourced after flow/settings.tcl.

set database $::env(CHECK_DB)
source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} { source $::env(CHECK_SETTINGS) }

set utilization_tolerance 0.01
set aspect_tolerance      0.01
set scan_chains           4
set legal_orients         {R0 MX MY R180}

set failures 0
set open_items 0
proc result {ok message} {
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

if {![file exists $database]} {
    puts "FAIL database $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect / (4.0 / 3.0) - 1) <= $aspect_tolerance}] \
    [format "core outline %.1f x %.1f um, aspect %.4f against 4:3" $core_width $core_height $aspect]

set rams {}
set ram_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams $inst
        set box [$inst getBBox]
        set ram_area [expr {$ram_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}

# The floorplan records the synthesized cell area it sized the core from.
# A miss listed in the pending list as floorplan:utilization passes as open
# only between the target band and the figure that its reason gives.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set listed_utilization ""
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^floorplan:utilization\s+starting utilization ([0-9.]+)} $line -> figure]} {
            set listed_utilization $figure
        }
    }
    close $channel
}

set property [odb::dbDoubleProperty_find $block synthesized_cell_area_um2]
if {$property eq "NULL"} {
    result 0 "database records no synthesized cell area"
} else {
    set cell_area [$property getValue]
    set utilization [expr {($cell_area + $ram_area) / ($core_width * $core_height)}]
    set message [format "starting utilization %.4f against %.2f +- %.2f (cells %.0f um2, SRAMs %.0f um2)" \
        $utilization $core_utilization $utilization_tolerance $cell_area $ram_area]
    set met [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}]
    if {$listed_utilization eq ""} {
        result $met $message
    } elseif {$met} {
        result 0 "$message, met but listed as open in $pending_file"
    } elseif {$utilization > $core_utilization && $utilization <= $listed_utilization + 0.00005} {
        puts "OPEN $message, listed in $pending_file at $listed_utilization"
        incr open_items
    } else {
        result 0 "$message, outside the open figure $listed_utilization listed in $pending_file"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set ram_count [llength [concat {*}$ram_rows]]
result [expr {[llength $rams] == $ram_count}] "[llength $rams] SRAMs against $ram_count"

set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $rams {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    result [expr {$orient in $legal_orients}] "$name orientation $orient"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement is fixed"
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    result $on_grid "$name on the manufacturing grid"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result $inside "$name inside the core"
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result 0 "$name has no halo"
    } else {
        set least [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        result [expr {[um $least] >= $macro_halo_um - 1e-6}] [format "%s halo %.1f um" $name [um $least]]
    }
}

set overlaps 0
for {set i 0} {$i < [llength $rams]} {incr i} {
    set a [[lindex $rams $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $rams]} {incr j} {
        set b [[lindex $rams $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
result [expr {$overlaps == 0}] "$overlaps SRAM overlaps"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_dbu [expr {round($macro_halo_um * $dbu)}]
set rows_in_halo 0
foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst $rams {
        set m [$inst getBBox]
        if {[$r xMin] < [$m xMax] + $halo_dbu && [$m xMin] - $halo_dbu < [$r xMax] \
            && [$r yMin] < [$m yMax] + $halo_dbu && [$m yMin] - $halo_dbu < [$r yMax]} {
            incr rows_in_halo
        }
    }
}
result [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside an SRAM halo"

set gaps 0
foreach members $ram_rows { incr gaps [expr {[llength $members] - 1}] }
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
result [expr {$soft >= $gaps}] "$soft soft blockages for $gaps channels between banks"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc side_of {pin} {
    global die
    lassign $pin layer x0 y0 x1 y1
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    if {$x1 == [$die xMax]} { return east }
    if {$x0 == [$die xMin]} { return west }
    return inside
}

proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} { lappend bits [list $index [$bterm getName]] }
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc check_side {ports side layers} {
    set wrong {}
    foreach port $ports {
        set pin [pin_of $port]
        if {![llength $pin] || [side_of $pin] ne $side || [lindex $pin 0] ni $layers} { lappend wrong $port }
    }
    return $wrong
}

set link_bits [bus link_data]
set link_width [expr {48 * $ram_count}]
result [expr {[llength $link_bits] == $link_width}] "[llength $link_bits] link_data pins against $link_width"
set wrong [check_side $link_bits north $link_pin_layers]
result [expr {![llength $wrong]}] "link_data on the north edge on $link_pin_layers ([llength $wrong] misplaced)"
set previous -1
set unordered 0
foreach bit $link_bits {
    set pin [pin_of $bit]
    if {![llength $pin]} continue
    set x [lindex $pin 1]
    if {$x <= $previous} { incr unordered }
    set previous $x
}
result [expr {$unordered == 0}] "link_data in link order, link 0 westmost ($unordered out of order)"

set wrong [check_side [concat [bus out_data] out_valid out_ready] east [list $east_pin_layer]]
result [expr {![llength $wrong]}] "output stream on the east edge on $east_pin_layer ([llength $wrong] misplaced)"

set south_ports [concat rst_n bc0 scan_mode scan_en [bus scan_in] [bus scan_out] pclk presetn \
    psel penable pwrite [bus paddr] [bus pwdata] [bus prdata] pready pslverr]
set wrong [check_side $south_ports south [list $south_pin_layer]]
result [expr {![llength $wrong]}] "APB, scan, resets and bc0 on the south edge ([llength $wrong] misplaced: [lrange $wrong 0 4])"

set clock_pin [pin_of clk]
set south_end [expr {[llength $clock_pin] && [side_of $clock_pin] eq "west" \
    && [lindex $clock_pin 4] - [$die yMin] <= 0.1 * [$die dy]}]
result $south_end "clk at the south end of the west edge"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

result [expr {$min_routing_layer eq "met1" && $max_routing_layer eq "met4"}] \
    "signal routing layers $min_routing_layer to $max_routing_layer against met1 to met4"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [pin_of [$bterm getName]]
    if {[llength $pin] && [lindex $pin 0] ni {met1 met2 met3 met4}} { incr high_pins }
}
result [expr {$high_pins == 0}] "$high_pins signal pins above met4"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_in  [bus scan_in]
set scan_out [bus scan_out]
result [expr {[llength $scan_in] == $scan_chains && [llength $scan_out] == $scan_chains}] \
    "[llength $scan_in] scan_in and [llength $scan_out] scan_out ports against $scan_chains chains"

# Source of a net through buffers and inverters
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        foreach bterm $bterms {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate\w*|clkdlybuf\w*)_\d+$} $master]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return {} }
    }
    return {}
}

set flops 0
set plain 0
set loose_enable 0
set self_loops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(df|edf)\w+_\d+$} $master]} { incr plain; continue }
    if {![regexp {__s(df|edf)\w+_\d+$} $master]} continue
    incr flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [net_source $enable] ne {port scan_en}} { incr loose_enable }
    # Repair may have buffered the output, so the loop is traced through buffers
    set data [[$inst findITerm SCD] getNet]
    if {$data ne "NULL" && [net_source $data] eq [list inst $inst]} { incr self_loops }
}
result [expr {$flops > 0 && $plain == 0}] "$flops scan flops, $plain flops without scan"
result [expr {$loose_enable == 0}] "$loose_enable scan flops whose SCE is not driven from scan_en"

if {$self_loops == $flops} {
    puts "NOTE chains not stitched yet: every scan flop shifts its own output"
} else {
    # Walk each chain back from its scan output to its scan input
    set chained 0
    foreach out_port $scan_out in_port $scan_in {
        set net [[$block findBTerm $out_port] getNet]
        set length 0
        set ok 0
        while {$net ne "NULL" && $length <= $flops} {
            set source [net_source $net]
            if {$source eq [list port $in_port]} { set ok 1; break }
            if {[lindex $source 0] ne "inst"} break
            set inst [lindex $source 1]
            if {[string match *__dlxtn_* [[$inst getMaster] getName]]} {
                set net [[$inst findITerm D] getNet]
                continue
            }
            set data [$inst findITerm SCD]
            if {$data eq "NULL"} break
            set net [$data getNet]
            incr length
        }
        result $ok "chain $in_port to $out_port holds $length flops"
        incr chained $length
    }
    result [expr {$chained == $flops}] "chains hold $chained of $flops scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts [expr {$open_items ? "check_floorplan: all passed but $open_items listed open" : "check_floorplan: all passed"}]
