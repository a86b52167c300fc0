# -----------------------------------------------------------------------------
# manatee_evb.toml  Sign-off configuration of manatee_evb
# -----------------------------------------------------------------------------
include = "signoff/manatee_evb.limits.toml"
design  = "design.json"

# The stage whose database is judged (final, or place for a look before
# routing) and the flow folder that holds it
[vars]
stage = "final"
flow  = "build/flow"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/manatee_evb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/manatee_evb_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# -----------------------------------------------------------------------------

# The orbit marker comes with the link words from the timing distribution
[[timing.port]]
name     = "bc0"
modes    = ["func"]
input_ns = [0.0, 5.6]

# Stitched chains reach the scan ports in the functional mode too, where
# they carry the budgets of the other core ports
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 5.0]

# Shift mode keeps the functional budgets on the tester's 40 ns period, and
# the chains get 16 ns at each end
[[timing.port]]
name     = "link_data*"
modes    = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name     = "bc0"
modes    = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name     = "out_ready"
modes    = ["shift"]
input_ns = [0.0, 6.2]

[[timing.port]]
name      = "out_data*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "out_valid"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "psel"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "penable"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "pwrite"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "paddr*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "pwdata*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "prdata*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "pready"
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "pslverr"
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------

# Each reset is released through a two-stage synchronizer in its own domain.
# Shift mode bypasses them with scan_mode, so the entries hold in func only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_core.stage"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released by the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_sync_apb.stage"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released by the APB reset synchronizer"

# Request and acknowledge toggles cross in three stages each
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_handshake.request_toggle", "u_cdc_handshake.acknowledge_toggle"]
stages = 3
reason = "toggle handshake of each APB access"

# Reset levels of the other side and the core's ready level
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync_core.stage[1]", "u_reset_sync_apb.stage[1]", "u_cdc_handshake.core_ready"]
reason = "each side masks the handshake while the other is in reset or has not seen it released"

# Access fields are held from the request toggle until the acknowledge
# returns, and only the capture registers beside the handshake take them, on
# the strobe that the synchronized toggle gives
[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_address", "u_apb_slave.request_wdata", "u_apb_slave.request_write"]
to     = ["u_cdc_handshake.access_address", "u_cdc_handshake.access_wdata", "u_cdc_handshake.access_write"]
reason = "APB access fields, held stable and registered in the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.access_rdata", "u_config_regs.access_error"]
to     = ["u_apb_slave.prdata", "u_apb_slave.pslverr"]
reason = "access result, held stable and read only on the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains are stitched after global placement. The RTL ties scan_out low, and
# the functional mode holds scan_en low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# The one chain that passes from clk to pclk registers does so through a
# lockup latch
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to pclk registers and back"

# Registers are words, so the two low address bits select nothing
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "byte address bits of word-aligned APB registers"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The SRAM view limits address and mask slew to 0.04 ns, which no cell of the
# kit drives. The SDC's 0.75 ns limit holds there instead.
[[timing.macro_pin]]
name   = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask is below any cell's output slew"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

[files]
synth = "$flow/synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/final.gds"
