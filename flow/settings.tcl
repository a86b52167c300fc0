# ----------------------------------------------------------------------------
# settings.tcl  Flow settings for manatee_evb by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------

set design_top          manatee_evb
set flow_dir            [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set tech_dir            $flow_dir/tech
# Runs repeat exactly only at a fixed thread count, so 8 unless overridden
set threads             [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set func_sdc            constraints/manatee_evb_func.sdc
set shift_sdc           constraints/manatee_evb_shift.sdc

# Modules kept as hierarchy, so that placement finds them by name and the
# cell count is known for each unit. Wrappers and small modules are flattened.
set kept_modules        {link_front_end bank_writer bank_reader link_settings bank_ram read_control
                         hit_compactor config_regs apb_slave cdc_handshake bunch_counter}
set ram_wrapper         bank_ram
set ram_instance        u_sram

# ----------------------------------------------------------------------------
# Timing common to every stage
# ----------------------------------------------------------------------------

# Same figures as the SDC. Placement and the clock tree add their margins
# to the uncertainty.
set core_period_ns      12.475
set setup_uncertainty_ns 0.375

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps to the period less this margin, with no uncertainty taken off
set synth_margin_ns     1.2
set abc_driver          sky130_fd_sc_hd__buf_4
set abc_load_ff         10

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Starting utilization is (standard-cell area + SRAM area) / core area
set core_utilization    0.45
set core_aspect         [expr {4.0 / 3.0}]

# Width and height of the core in um, fixed at RTL freeze from the outline
# that the frozen netlist gave
set core_size_um        {2853.84 2137.92}
set core_margin_um      10.0
set macro_halo_um       10.0

# Banks stand in three rows from the west edge, 90 um apart, and leave an
# east strip for the compactor and the output stage
set ram_rows            {{0 1 2} {3 4} {5 6 7}}
set ram_row_orients     {MX R0 MX}
set ram_channel_um      90.0
# Share of the free height above the north row, in channel A, in channel B
# and below the south row. Channel A carries the readers of five banks and
# their hits, and the north band every front end, and those two bands held
# all of the global-route overflow.
set band_weights        {1.1 1.35 0.8 0.75}
set route_cell_um       6.9
set ram_top_offset_um   0.8
set east_strip_min_um   400.0

# Pins, ports on a layer and in link order where it matters
set link_pin_layers     {met2 met4}
set east_pin_layer      met3
set south_pin_layer     met2
set west_pin_layer      met3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width_um       0.48
set strap4_width_um     1.6
set strap4_pitch_um     100.0
set strap5_width_um     3.2
set strap5_pitch_um     60.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_margin_ns     0.6
set place_density       0.25
set fence_density       0.25
set fence_min_depth_um  30.0
set fence_gap_um        20.0

# Timing-driven placement repeats repair_design on the whole netlist at each
# reweighting, which took over 40 minutes here, so it stays off until the
# netlist settles. Routability mode reads the SRAMs as overflow and stalls.
set place_timing_driven 0
set place_routability   0
set place_repair_timing 1
set min_routing_layer   met1
set max_routing_layer   met4
set max_wire_length_um  800
set pull_slack_ns       0.25
set pull_q_margin_ns    2.0
set pull_min_um        100.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Refitted on route_10 and route_12 (design plan, section 13.3)
set cts_margin_ns       0.33
set clock_layer         met3

# The route stage's own settings stand in route.tcl, so that a change to
# them reruns the route stage alone.
