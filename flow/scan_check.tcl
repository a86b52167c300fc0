# ----------------------------------------------------------------------------
# scan_check.tcl  Scan chain queries, checks and report
# ----------------------------------------------------------------------------

set ::scan_chain_count   4
set ::scan_chain_clock   clk
set ::scan_balance_limit 0.05
set ::scan_lockup_master sky130_fd_sc_hd__dlxtn_1
set ::scan_sync_depth    4

# Repair may resize the latch, so any drive strength of its family counts
proc is_lockup {inst} {
    set family [regsub {_\d+$} $::scan_lockup_master {}]
    return [string match ${family}_* [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Liberty function of an output pin in terms of the cell's own inputs. It is
# empty for flops, latches and clock gates, whose functions name internal state.
proc pin_function {master mterm} {
    set key "$master/$mterm"
    if {![info exists ::scan_pin_functions($key)]} {
        set ports [get_lib_pins -quiet */$key]
        set function [expr {[llength $ports] ? [[lindex $ports 0] function] : ""}]
        foreach name [regexp -all -inline {[A-Za-z_]\w*} $function] {
            if {[[[ord::get_db] findMaster $master] findMTerm $name] eq "NULL"} { set function "" }
        }
        set ::scan_pin_functions($key) $function
    }
    return $::scan_pin_functions($key)
}

proc driver_function {iterm} {
    return [pin_function [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

proc clock_inputs {inst} {
    set clocks {}
    foreach iterm [signal_inputs $inst] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clocks $iterm }
    }
    return $clocks
}

# Set and reset pins: inputs other than data, scan and clock
proc asynchronous_inputs {inst} {
    set pins {}
    foreach iterm [signal_inputs $inst] {
        if {[[$iterm getMTerm] getName] ni {D SCD SCE} && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Clock port behind a pin, through buffers, inverters and clock gates.
# Returns {port inverted}, or an empty list for anything else.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} { return [list $port $inverted] }

        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set function [driver_function $driver]
        if {[regexp {^(!?)(\w+)$} $function -> invert pin]} {
            if {$invert eq "!"} { set inverted [expr {!$inverted}] }
            set next [$inst findITerm $pin]
        } elseif {$function eq "" && [llength [clock_inputs $inst]] == 1} {
            set next [lindex [clock_inputs $inst] 0]
        } else {
            return {}
        }
        set net [$next getNet]
    }
    return {}
}

# Clock domain of a sequential instance: the port name, with a trailing
# "~" when the clock arrives inverted, or "unknown"
proc clock_domain {inst} {
    set id [$inst getId]
    if {[info exists ::scan_domains($id)]} { return $::scan_domains($id) }
    set pins [clock_inputs $inst]
    if {![llength $pins]} {
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
            lappend pins [$inst findITerm [get_property $pin lib_pin_name]]
        }
    }
    set domains {}
    foreach pin $pins {
        set root [clock_root $pin]
        if {![llength $root]} { set domains unknown; break }
        lassign $root port inverted
        lappend domains [expr {$inverted ? "$port~" : $port}]
    }
    set domains [lsort -unique $domains]
    set ::scan_domains($id) [expr {[llength $domains] == 1 ? $domains : "unknown"}]
    return $::scan_domains($id)
}

# Flops, that is edge-triggered registers other than macros
proc scan_registers {} {
    set registers {}
    foreach cell [all_registers -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} { lappend registers $inst }
    }
    return $registers
}

# ----------------------------------------------------------------------------
# First synchronizer stages
# ----------------------------------------------------------------------------

# Ports that reach an asynchronous set or reset through logic
proc reset_ports {} {
    if {[info exists ::scan_reset_ports]} { return $::scan_reset_ports }
    set ports {}
    set visited [dict create]
    set pending {}
    foreach inst [scan_registers] {
        foreach iterm [asynchronous_inputs $inst] { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        set port [input_port $net]
        if {$port ne ""} { lappend ports $port; continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [driver_function $driver] eq ""} continue
        foreach iterm [signal_inputs [$driver getInst]] { lappend pending [$iterm getNet] }
    }
    set ::scan_reset_ports [lsort -unique $ports]
    return $::scan_reset_ports
}

# What a net's logic cone starts from: clock domains of registers, reset
# ports and constants. Other input ports add nothing.
proc cone_sources {net} {
    if {$net eq "NULL"} { return {} }
    set id [$net getId]
    if {[info exists ::scan_cones($id)]} { return $::scan_cones($id) }
    set ::scan_cones($id) {}

    set sources {}
    if {[input_port $net] in [reset_ports]} { lappend sources reset }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[driver_function $driver] eq ""} {
            lappend sources [clock_domain $inst]
        } elseif {![llength $inputs]} {
            lappend sources constant
        } else {
            foreach iterm $inputs { lappend sources {*}[cone_sources [$iterm getNet]] }
        }
    }
    set ::scan_cones($id) [lsort -unique $sources]
    return $::scan_cones($id)
}

# A first stage samples another domain or a reset port, or holds a constant
# behind an asynchronous reset as a reset synchronizer does
proc first_stage {inst} {
    set sources [cone_sources [[$inst findITerm D] getNet]]
    set foreign [lsearch -all -inline -not -exact $sources [clock_domain $inst]]
    set foreign [lsearch -all -inline -not -exact $foreign constant]
    return [expr {[llength $foreign] || ($sources eq "constant" && [llength [asynchronous_inputs $inst]])}]
}

# A first stage, or a flop whose D comes straight from the Q of a stage of
# the same clock, through buffers at most. The search goes scan_sync_depth
# flops back, which also takes in the register after a synchronizer.
proc synchronizer_stage {inst} {
    set domain [clock_domain $inst]
    for {set depth 0} {$depth < $::scan_sync_depth} {incr depth} {
        if {[first_stage $inst]} { return 1 }
        set net [[$inst findITerm D] getNet]
        set driver "NULL"
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^[A-Za-z_]\w*$} [driver_function $driver] pin]} break
            set net [[[$driver getInst] findITerm $pin] getNet]
        }
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} { return 0 }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] eq "NULL" || [clock_domain $inst] ne $domain} { return 0 }
    }
    return 0
}

# Chains start and end on these, so that both scan ports keep the budget of
# the chain clock in functional mode
proc plain_register {inst} {
    return [expr {[clock_domain $inst] eq $::scan_chain_clock && ![synchronizer_stage $inst]}]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# Walks a chain back from its scan output, through buffers, SCD pins and
# lockup latches, to its scan input. Returns {elements problem}, with the
# elements as {flop inst} or {lockup inst} in shift order.
proc walk_chain {chain limit} {
    set block [ord::get_db_block]
    set in_port "scan_in\[$chain\]"
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set elements {}
    while {$net ne "NULL" && [llength $elements] <= $limit} {
        if {[input_port $net] eq $in_port} { return [list [lreverse $elements] ""] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set function [driver_function $driver]
        if {[is_lockup $inst]} {
            lappend elements [list lockup $inst]
            set net [[$inst findITerm D] getNet]
        } elseif {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
            lappend elements [list flop $inst]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^\w+$} $function]} {
            set net [[$inst findITerm $function] getNet]
        } else {
            return [list [lreverse $elements] "chain $chain passes through [$inst getName], which is no flop, lockup latch or buffer"]
        }
    }
    return [list [lreverse $elements] "chain $chain does not lead back from scan_out\[$chain\] to $in_port"]
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

# Every flop in exactly one chain, chains within the balance limit, a lockup
# latch at each change of clock, the flops of each other clock in one run of
# one chain, and every chain starting and ending on a plain register of the
# chain clock. Writes the report, prints a line a chain and raises an error on
# any failure.
proc check_scan_chains {report_file} {
    # Answers kept from before stitching may name nets that are gone
    array unset ::scan_domains
    array unset ::scan_cones
    unset -nocomplain ::scan_reset_ports

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [scan_registers]
    set problems {}
    set stitched [dict create]
    set runs [dict create]

    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            if {[$block findBTerm $port] eq "NULL"} { error "no port $port" }
        }
        lassign [walk_chain $chain [llength $registers]] elements problem
        if {$problem ne ""} { lappend problems $problem }
        set chain_elements($chain) $elements
        set flops($chain) {}
        set lockups($chain) 0

        set here [pin_centre [$block findBTerm "scan_in\[$chain\]"]]
        set wire 0
        set previous ""
        set latched 0
        foreach element $elements {
            lassign $element kind inst
            incr wire [manhattan $here [cell_centre $inst]]
            set here [cell_centre $inst]
            if {$kind eq "lockup"} { incr lockups($chain); set latched 1; continue }

            lappend flops($chain) $inst
            dict incr stitched $inst
            set domain [clock_domain $inst]
            if {$domain eq "unknown" || [string index $domain end] eq "~"} {
                lappend problems "[$inst getName] is clocked from $domain, not straight from a clock port"
            }
            if {$previous ne "" && [clock_domain $previous] ne $domain && !$latched} {
                lappend problems "chain $chain passes from [clock_domain $previous] to $domain at [$inst getName] without a lockup latch"
            }
            set previous $inst
            set latched 0
        }
        incr wire [manhattan $here [pin_centre [$block findBTerm "scan_out\[$chain\]"]]]
        set wire_um($chain) [expr {$wire / double($dbu)}]

        foreach {verb inst} [list starts [lindex $flops($chain) 0] ends [lindex $flops($chain) end]] {
            if {$inst eq ""} continue
            set domain [clock_domain $inst]
            if {$domain ne $::scan_chain_clock} {
                lappend problems "chain $chain $verb on [$inst getName], a $domain register, not $::scan_chain_clock"
            }
            if {[first_stage $inst]} {
                lappend problems "chain $chain $verb on [$inst getName], a first synchronizer stage"
            } elseif {[synchronizer_stage $inst]} {
                lappend problems "chain $chain $verb on [$inst getName], a later synchronizer stage"
            }
        }

        # Runs of flops on one clock, in shift order
        set previous_domain ""
        foreach inst $flops($chain) {
            set domain [clock_domain $inst]
            if {$domain ne $previous_domain && $domain ne $::scan_chain_clock} {
                dict lappend runs $domain $chain
            }
            set previous_domain $domain
        }
    }

    foreach domain [dict keys $runs] {
        set chains [dict get $runs $domain]
        if {[llength $chains] > 1} {
            lappend problems "the $domain flops form [llength $chains] runs, in chains [join [lsort -unique $chains] {, }], not one"
        }
    }

    set unstitched 0
    foreach inst $registers {
        if {![dict exists $stitched $inst]} { incr unstitched }
    }
    if {$unstitched} { lappend problems "$unstitched of [llength $registers] flops are in no chain" }
    set repeated [llength [lsearch -all -not -exact [dict values $stitched] 1]]
    if {$repeated} { lappend problems "$repeated flops are in more than one chain" }

    set sizes [lmap chain [lsort -integer [array names flops]] { llength $flops($chain) }]
    set longest  [tcl::mathfunc::max {*}$sizes]
    set shortest [tcl::mathfunc::min {*}$sizes]
    if {$longest - $shortest > $::scan_balance_limit * $longest} {
        lappend problems "chains of $shortest to $longest flops differ by more than [expr {round(100 * $::scan_balance_limit)}]%"
    }

    # Summary table, then each chain in shift order from its scan input
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "# scan_chains.txt  Scan chains of [$block getName], written by flow/scan_check.tcl"
    puts $report ""
    puts $report [format "%-6s %-7s %-12s %-12s %-8s %s" chain length scan_in scan_out lockups wire_um]
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        puts $report [format "%-6d %-7d %-12s %-12s %-8d %.0f" $chain [llength $flops($chain)] \
            "scan_in\[$chain\]" "scan_out\[$chain\]" $lockups($chain) $wire_um($chain)]
    }
    foreach problem $problems { puts $report "error  $problem" }
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        puts $report ""
        puts $report "chain $chain"
        puts $report [format "%-8s %-8s %s" position clock instance]
        set position 0
        foreach element $chain_elements($chain) {
            lassign $element kind inst
            if {$kind eq "lockup"} {
                puts $report [format "%-8s %-8s %s" lockup [clock_domain $inst] [$inst getName]]
            } else {
                puts $report [format "%-8d %-8s %s" [incr position] [clock_domain $inst] [$inst getName]]
            }
        }
    }
    close $report

    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set ends [lmap inst [list [lindex $flops($chain) 0] [lindex $flops($chain) end]] {
            expr {$inst eq "" ? "nothing" : [$inst getName]}
        }]
        puts [format "scan chain %d: %d flops, %d lockup latches, %.1f mm, from %s to %s" $chain \
            [llength $flops($chain)] $lockups($chain) [expr {$wire_um($chain) / 1000.0}] {*}$ends]
    }
    if {[llength $problems]} {
        error "scan chains failed: [join $problems {; }]"
    }
    puts "scan chains: all checks passed, report in $report_file"
}
