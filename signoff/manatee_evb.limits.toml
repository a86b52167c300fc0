# Manatee-EVB link error-recovery and reorder unit: sign-off limits
kind = "block"
kit  = "sky130hd"
cells = 80000                      # ceiling: twice the planned 40,000

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer        = "met4"          # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 0.56  # 5 mW per SRAM (estimate) less the 4.44 mW of its Liberty

# Clocks: core 80.16 MHz, APB 25 MHz; scan shift at 25 MHz on every clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

# Port budgets, functional mode
[[timing.port]]
name     = "link_data*"
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "out_data*"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "out_valid"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "out_ready"
modes    = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name     = "paddr*"
modes    = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "pwdata*"
modes    = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "psel"
modes    = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "penable"
modes    = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "pwrite"
modes    = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "prdata*"
modes     = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "pready"
modes     = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "pslverr"
modes     = ["func"]
output_ns = [0.0, 16.0]

# Drive and load at every port, in every mode
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_cycles_per_crossing"
max    = 2.0

[[goal]]
figure = "bench_read_to_header_cycles"
max    = 6

[[goal]]
figure = "bench_truncated_crossings"
max    = 0

# Outline fixed at RTL freeze: die 2885.12 x 2159.68 um (45% starting utilization, about 4:3)
[[goal]]
figure = "die_area_um2"
max    = 6231000
