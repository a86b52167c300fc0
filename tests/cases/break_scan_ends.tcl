# ----------------------------------------------------------------------------
# break_scan_ends.tcl  Stitched database whose chains start or end badly
# ----------------------------------------------------------------------------
# Usage: CHECK_DB=stitched.odb openroad -exit -no_init tests/cases/break_scan_ends.tcl

source flow/common.tcl
read_views
read_db $::env(CHECK_DB)
read_constraints 0
source flow/scan_check.tcl

set block [ord::get_db_block]
set limit [llength [scan_registers]]

# ----------------------------------------------------------------------------
# Chain edits
# ----------------------------------------------------------------------------

proc chain_elements {chain} {
    lassign [walk_chain $chain $::limit] elements problem
    if {$problem ne ""} { error "the database is broken already: $problem" }
    return $elements
}

proc chain_of {inst} {
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        if {[lsearch -exact -index 1 [chain_elements $chain] $inst] >= 0} { return $chain }
    }
    error "[$inst getName] is in no chain"
}

# Joins the flop's neighbours, so that it is in no chain
proc take_out {inst} {
    set chain [chain_of $inst]
    set elements [chain_elements $chain]
    set index [lsearch -exact -index 1 $elements $inst]
    set upstream [[$inst findITerm SCD] getNet]
    if {$index == [llength $elements] - 1} {
        set out_port [$::block findBTerm "scan_out\[$chain\]"]
        $out_port disconnect
        $out_port connect $upstream
        return
    }
    lassign [lindex $elements [expr {$index + 1}]] kind next
    set pin [$next findITerm [expr {$kind eq "lockup" ? "D" : "SCD"}]]
    $pin disconnect
    $pin connect $upstream
}

proc put_last {inst chain} {
    take_out $inst
    set out_port [$::block findBTerm "scan_out\[$chain\]"]
    set upstream [$out_port getNet]
    $out_port disconnect
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $upstream
    $out_port connect [[$inst findITerm Q] getNet]
}

proc put_first {inst chain} {
    take_out $inst
    lassign [lindex [chain_elements $chain] 0] kind next
    set pin [$next findITerm [expr {$kind eq "lockup" ? "D" : "SCD"}]]
    set upstream [$pin getNet]
    $pin disconnect
    $pin connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $upstream
}

# Flops named as synchronizer stages come first, so that the breaks are those
# of real synchronizers where the design has them
proc pick {description condition} {
    foreach named {1 0} {
        foreach inst [scan_registers] {
            if {$named && ![string match {*.stage*} [$inst getName]]} continue
            if {[apply [list inst $condition] $inst]} { return $inst }
        }
    }
    error "no flop is $description"
}

proc free_chain {used} {
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        if {$chain ni $used} { return $chain }
    }
    error "every chain is in use"
}

# ----------------------------------------------------------------------------
# Breaks
# ----------------------------------------------------------------------------

# A later stage of a synchronizer goes last in its own chain
set stage [pick "a later synchronizer stage of $::scan_chain_clock" {
    expr {[clock_domain $inst] eq $::scan_chain_clock && ![first_stage $inst] && [synchronizer_stage $inst]}
}]
set stage_chain [chain_of $stage]
put_last $stage $stage_chain
puts "break_scan_ends: chain $stage_chain ends on [$stage getName]"

# A register of the other clock goes last in a chain of the chain clock, which
# also splits its clock's flops over two chains
set foreign [pick "a plain register of another clock" {
    expr {[clock_domain $inst] ni [list $::scan_chain_clock unknown] && ![synchronizer_stage $inst]}
}]
set foreign_chain [chain_of $foreign]
set end_chain [free_chain [list $stage_chain $foreign_chain]]
put_last $foreign $end_chain
puts "break_scan_ends: chain $end_chain ends on [$foreign getName] from chain $foreign_chain"

# A first synchronizer stage goes first in a fourth chain
set first [pick "a first synchronizer stage of $::scan_chain_clock" {
    expr {[clock_domain $inst] eq $::scan_chain_clock && [first_stage $inst]}
}]
set start_chain [free_chain [list $stage_chain $end_chain [chain_of $first]]]
put_first $first $start_chain
puts "break_scan_ends: chain $start_chain starts on [$first getName]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {![catch {check_scan_chains $flow_dir/reports/scan_chains_bad_ends.txt} message]} {
    puts "break_scan_ends: the checks passed a broken database"
    exit 1
}
puts $message
set missed 0
foreach expected [list "ends on [$stage getName], a later synchronizer stage" \
                       "ends on [$foreign getName], a [clock_domain $foreign] register" \
                       "starts on [$first getName], a first synchronizer stage" \
                       "flops form 2 runs"] {
    if {[string first $expected $message] < 0} {
        puts "break_scan_ends: no failure for \"$expected\""
        incr missed
    }
}
if {$missed} { exit 1 }
puts "break_scan_ends: every end check failed on the broken database, as it must"
