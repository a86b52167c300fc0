# ----------------------------------------------------------------------------
# correlation.tcl  Pre-route estimates against extraction on the routed block
# ----------------------------------------------------------------------------
# Usage: CHECK_CORNER=slow|fast [CORRELATION_DB=file] [CORRELATION_SPEF_DIR=folder]
#        [CORRELATION_OUT=folder] [CORRELATION_LIMITS=file]
#        [CORRELATION_ESTIMATE=global_routing|placement]
#        openroad -exit -no_init scripts/correlation.tcl
# CORRELATION_SPEF_DIR holds CORNER.spef, extracted by sign-off from the same
# database. scripts/tree_slack.tcl must have written tree.CORNER.txt first.

source scripts/corner_views.tcl
source scripts/setup_paths.tcl

set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set database [expr {[info exists ::env(CORRELATION_DB)] ? $::env(CORRELATION_DB) : "$flow_dir/final.odb"}]
set spef_dir [expr {[info exists ::env(CORRELATION_SPEF_DIR)] ? $::env(CORRELATION_SPEF_DIR) : "build/signoff/full/parasitics"}]
set out_dir  [expr {[info exists ::env(CORRELATION_OUT)] ? $::env(CORRELATION_OUT) : "$flow_dir/correlation"}]

# The flow times every stage after global route on the global-route
# estimate, so that is the estimate compared by default. The database must
# hold the global-route guides, which read_db loads for the router.
set estimate_kind [expr {[info exists ::env(CORRELATION_ESTIMATE)] ? $::env(CORRELATION_ESTIMATE) : "global_routing"}]

set net_floor_ff        20.0
set net_tolerance       0.10
set net_share           0.90
set path_count          100
set path_tolerance      0.05
set pessimism_limit_ns  0.5
if {[info exists ::env(CORRELATION_LIMITS)] && $::env(CORRELATION_LIMITS) ne ""} { source $::env(CORRELATION_LIMITS) }

set failures 0
proc result {ok message} {
    if {$ok} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
    return [expr {$ok ? "PASS" : "FAIL"}]
}

proc give_up {message} {
    puts "FAIL $message"
    puts "correlation: failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

read_corner_views $corner
set corner_name [corner_full_name $corner]
set spef        $spef_dir/$corner_name.spef
set tree_file   $out_dir/tree.$corner_name.txt
set estimate    $out_dir/estimate.$corner_name.spef
file mkdir $out_dir

if {$estimate_kind ni {global_routing placement}} {
    give_up "$corner_name: estimate '$estimate_kind' is neither global_routing nor placement"
}
foreach {file role} [list $database "routed database" $spef "extracted SPEF" $tree_file "slack after the tree"] {
    if {![file exists $file]} { give_up "$corner_name: $role $file does not exist" }
}
set channel [open $tree_file r]
set tree [read $channel]
close $channel
if {[catch {dict get $tree slack_ns} tree_slack] || ![string is double -strict $tree_slack]} {
    give_up "$corner_name: no slack in $tree_file"
}

read_db $database
read_signoff_constraints
if {$estimate_kind eq "global_routing" && ![grt::have_routes]} {
    give_up "$corner_name: $database holds no global-route guides"
}

# ----------------------------------------------------------------------------
# Net RC
# ----------------------------------------------------------------------------

# Total capacitance (fF) and summed resistance (ohm) of every net in a SPEF,
# by name without escapes
proc spef_totals {path} {
    set channel [open $path r]
    set map {}
    set totals {}
    set scale_c 1.0
    set scale_r 1.0
    set section ""
    set net ""
    set unread 0
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set word [lindex [split $line] 0]
            switch -- $word {
                *C_UNIT {
                    lassign [regexp -all -inline {\S+} $line] - value unit
                    set scale_c [expr {$value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
                }
                *R_UNIT {
                    lassign [regexp -all -inline {\S+} $line] - value unit
                    set scale_r [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
                }
                *NAME_MAP - *PORTS - *CONN - *CAP - *RES { set section $word }
                *D_NET {
                    lassign [regexp -all -inline {\S+} $line] - name total
                    if {[dict exists $map $name]} { set name [dict get $map $name] }
                    set net [string map {\\ ""} $name]
                    set capacitance [expr {$total * $scale_c}]
                    set resistance 0.0
                    set section ""
                }
                *END {
                    if {$net ne ""} { dict set totals $net [list $capacitance $resistance] }
                    set net ""
                    set section ""
                }
                default {
                    set fields [regexp -all -inline {\S+} $line]
                    if {$section eq "*NAME_MAP" && [llength $fields] == 2} {
                        dict set map {*}$fields
                    } elseif {$section eq "*NAME_MAP"} {
                        set section ""
                    }
                }
            }
            continue
        }
        if {$section eq "*RES" && $net ne ""} {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] >= 4} {
                set resistance [expr {$resistance + [lindex $fields 3] * $scale_r}]
            } elseif {[llength $fields]} {
                incr unread
            }
        }
    }
    close $channel
    return [list $totals $unread]
}

proc ratio {estimated extracted} {
    return [expr {$extracted > 0 ? $estimated / $extracted : ($estimated == 0 ? 1.0 : 1e9)}]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return 0.0 }
    return [lindex $values [expr {$count / 2}]]
}

set_corner_rc $corner
estimate_parasitics -$estimate_kind -spef_file $estimate
set estimate_worst [lindex [worst_setup_paths 1] 0 0]
lassign [spef_totals $estimate] estimated estimated_unread
lassign [spef_totals $spef] extracted extracted_unread
if {$estimated_unread || $extracted_unread} {
    give_up "$corner_name: unread resistor lines, $estimated_unread in the estimate and $extracted_unread in $spef"
}
if {![dict size $extracted]} { give_up "$corner_name: no net in $spef" }

set compared 0
set c_within 0
set r_within 0
set both_within 0
set no_estimate 0
set c_ratios {}
set r_ratios {}
set channel [open $out_dir/nets.$corner_name.tsv w]
puts $channel "net\testimated_ff\textracted_ff\testimated_ohm\textracted_ohm"
dict for {net figures} $extracted {
    lassign $figures extracted_c extracted_r
    if {$extracted_c <= $net_floor_ff} continue
    incr compared
    if {![dict exists $estimated $net]} {
        incr no_estimate
        puts $channel [format "%s\t-\t%.3f\t-\t%.2f" $net $extracted_c $extracted_r]
        continue
    }
    lassign [dict get $estimated $net] estimated_c estimated_r
    set c_ratio [ratio $estimated_c $extracted_c]
    set r_ratio [ratio $estimated_r $extracted_r]
    lappend c_ratios $c_ratio
    lappend r_ratios $r_ratio
    set c_ok [expr {abs($c_ratio - 1.0) <= $net_tolerance}]
    set r_ok [expr {abs($r_ratio - 1.0) <= $net_tolerance}]
    incr c_within $c_ok
    incr r_within $r_ok
    incr both_within [expr {$c_ok && $r_ok}]
    puts $channel [format "%s\t%.3f\t%.3f\t%.2f\t%.2f" $net $estimated_c $extracted_c $estimated_r $extracted_r]
}
close $channel

set share [expr {$compared ? double($both_within) / $compared : 0.0}]
set net_verdict [result [expr {$compared > 0 && $share >= $net_share}] \
    [format "%s: R and C within %.0f%% on %.1f%% of %d routed nets over %.0f fF, against %.0f%%" \
        $corner_name [expr {100 * $net_tolerance}] [expr {100 * $share}] $compared $net_floor_ff [expr {100 * $net_share}]]]

# ----------------------------------------------------------------------------
# Worst setup paths
# ----------------------------------------------------------------------------

set warnings [read_spef_counted $spef]
result [expr {$warnings == 0}] "$corner_name: $spef read with $warnings warnings"

set signoff_worst [lindex [worst_setup_paths 1] 0]
set worst_paths   [worst_setup_paths $path_count]
if {$signoff_worst eq "" || [llength $worst_paths] < $path_count} {
    give_up "$corner_name: [llength $worst_paths] setup paths found, $path_count needed"
}
set signoff_slack [lindex $signoff_worst 0]

set extracted_delays {}
foreach item $worst_paths {
    lassign $item slack from to
    lappend extracted_delays [path_delay $from $to]
}

# The estimate replaces the extraction for the same paths
estimate_parasitics -$estimate_kind
set again [lindex [worst_setup_paths 1] 0 0]
if {$again eq "" || abs($again - $estimate_worst) > 0.001} {
    give_up "$corner_name: the second estimate gives a worst slack of $again ns, the first $estimate_worst ns"
}
set channel [open $out_dir/paths.$corner_name.tsv w]
puts $channel "from\tto\testimated_ns\textracted_ns\terror_pct\textracted_slack_ns"
set paths_within 0
set paths_unread 0
set worst_error 0.0
set worst_path ""
foreach item $worst_paths extracted_delay $extracted_delays {
    lassign $item slack from to
    set estimated_delay [path_delay $from $to]
    set names [list [get_full_name $from] [get_full_name $to]]
    if {$estimated_delay eq "" || $extracted_delay eq "" || [lindex $extracted_delay 0] <= 0} {
        incr paths_unread
        puts $channel [join [concat $names - - - -] "\t"]
        continue
    }
    set error [expr {abs([lindex $estimated_delay 0] / [lindex $extracted_delay 0] - 1.0)}]
    if {$error <= $path_tolerance} { incr paths_within }
    if {$error >= $worst_error} {
        set worst_error $error
        set worst_path [lindex $names 1]
    }
    puts $channel [join [concat $names [format "%.4f\t%.4f\t%.2f\t%.4f" [lindex $estimated_delay 0] \
        [lindex $extracted_delay 0] [expr {100 * $error}] [lindex $extracted_delay 1]]] "\t"]
}
close $channel
if {$paths_unread} { result 0 "$corner_name: $paths_unread of $path_count paths could not be timed again" }
set path_verdict [result [expr {$paths_within == $path_count}] \
    [format "%s: %d of the worst %d setup paths within %.0f%% of the extracted delay (largest error %.1f%% at %s)" \
        $corner_name $paths_within $path_count [expr {100 * $path_tolerance}] [expr {100 * $worst_error}] $worst_path]]

# ----------------------------------------------------------------------------
# Slack after the tree against sign-off
# ----------------------------------------------------------------------------

set pessimism [expr {$signoff_slack - $tree_slack}]
set slack_verdict [result [expr {$pessimism >= 0.0 && $pessimism <= $pessimism_limit_ns}] \
    [format "%s: slack after the tree %.3f ns against sign-off %.3f ns, %.3f ns pessimistic, against 0 to %.2f ns" \
        $corner_name $tree_slack $signoff_slack $pessimism $pessimism_limit_ns]]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc row {first second third fourth} { return [format "%-44s %-26s %-18s %s" $first $second $third $fourth] }

set lines [list "Correlation at $corner_name" "" \
    "Routed database       $database" \
    "Estimate              estimate_parasitics -$estimate_kind" \
    "Extraction            $spef" \
    "Tree database         [dict get $tree database]" \
    "" \
    [row Item Figure Target Verdict] \
    [row [format "Nets over %.0f fF, R and C within %.0f%%" $net_floor_ff [expr {100 * $net_tolerance}]] \
        [format "%.1f%% of %d" [expr {100 * $share}] $compared] [format ">= %.0f%%" [expr {100 * $net_share}]] $net_verdict] \
    [row "  C within" [format "%.1f%%" [expr {$compared ? 100.0 * $c_within / $compared : 0}]] "" ""] \
    [row "  R within" [format "%.1f%%" [expr {$compared ? 100.0 * $r_within / $compared : 0}]] "" ""] \
    [row "  Median C, estimate over extraction" [format "%.3f" [median $c_ratios]] "" ""] \
    [row "  Median R, estimate over extraction" [format "%.3f" [median $r_ratios]] "" ""] \
    [row "  Nets with no estimate" $no_estimate "" ""] \
    [row [format "Worst %d setup paths within %.0f%%" $path_count [expr {100 * $path_tolerance}]] \
        [format "%d (largest %.1f%%)" $paths_within [expr {100 * $worst_error}]] $path_count $path_verdict] \
    [row [format "Setup slack after the tree, %.2f ns margin" [dict get $tree margin_ns]] [format "%.3f ns" $tree_slack] "" ""] \
    [row "Setup slack at sign-off" [format "%.3f ns" $signoff_slack] "" ""] \
    [row "Sign-off less tree slack" [format "%.3f ns" $pessimism] [format "0 to %.2f ns" $pessimism_limit_ns] $slack_verdict] \
    ""]
set table $out_dir/correlation.$corner_name.rpt
set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "correlation: table in $table"

if {$failures} {
    puts "correlation: $corner_name $failures failed"
    exit 1
}
puts "correlation: $corner_name all passed"
