# ----------------------------------------------------------------------------
# manatee_evb_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from the tester at 40 ns with one waveform, so paths
# between them are timed as one synchronous pair
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan_mode high, which bypasses the reset synchronizers,
# and scan_en high, which selects the scan input of every flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port model
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# clk: scan chains and functional ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[*]}]

# Functional ports keep their budgets, now on the tester's period
set_input_delay  {*}$core -max 5.6 [get_ports {link_data[*] bc0}]
set_input_delay  {*}$core -min 0.0 [get_ports {link_data[*] bc0}]
set_input_delay  {*}$core -max 6.2 [get_ports out_ready]
set_input_delay  {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 5.0 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {out_data[*] out_valid}]

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set_input_delay  {*}$apb -max 16.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay  {*}$apb -min 0.0  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb -max 16.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -min 0.0  [get_ports {prdata[*] pready pslverr}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# With the synchronizers bypassed, each reset reaches its flops directly
# through a tree that spans the die. The tester changes it at most once a
# tester cycle and holds it through shift, so the bound is one shift period,
# not the core period of functional mode, and hold has no meaning.
set_input_delay  {*}$core 0.0 [get_ports rst_n]
set_input_delay  {*}$apb  0.0 [get_ports presetn]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Held to the same limit as in functional mode, which also covers the SRAM
# address and mask pins
set_max_transition 0.75 [current_design]
