# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift mode after the clock tree
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_report.tcl
read_views
read_db $flow_dir/cts.odb
apply_dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# In shift mode both clocks come from the tester with one waveform, so paths
# from pclk to clk registers (the request toggle into its synchronizer among
# them) get a hold check that the functional constraints leave out. A session
# of its own reads only the shift constraints, since exceptions read for the
# functional mode cannot be taken back.
set ::clock_tree_built 1
read_sdc $shift_sdc
set_estimate_rc
estimate_parasitics -placement

set hold_margin_ns 0.1
puts [format "shift_hold: before, hold %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 2

connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift_hold: after, hold %.3f ns, setup %.3f ns" \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
save_stage cts
