// ----------------------------------------------------------------------------
// cdc_handshake.sv  Toggle handshake between the APB and core clocks
// ----------------------------------------------------------------------------

module cdc_handshake (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_request,       // one cycle, fields held until the answer
  input  logic        apb_write,
  input  logic [11:2] apb_address,
  input  logic [31:0] apb_wdata,
  output logic        apb_ready,         // core out of reset and ready for accesses
  output logic        apb_busy,          // request sent, answer not yet back

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_valid,      // one cycle, fields held until the next
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  output logic        answer_valid       // one cycle, answer registered at its end
);

  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_seen;
  logic request_seen;
  logic request_taken;
  logic request_strobe;
  logic core_alive;
  logic apb_alive;
  logic core_ready;
  logic core_ready_seen;

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  sync_2ff #(.STAGES(3)) u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  sync_2ff #(.STAGES(2)) u_sync_core_reset (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  sync_2ff #(.STAGES(2)) u_sync_ready (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // Request toggle
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (!core_alive) begin
      request_toggle <= 1'b0;
    end else if (apb_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // The core reset level arrives one stage ahead of any acknowledge that the
  // reset cleared, so apb_ready is low before such a toggle reaches apb_busy.
  assign apb_ready = core_alive & core_ready_seen;
  assign apb_busy  = request_toggle ^ acknowledge_seen;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  sync_2ff #(.STAGES(3)) u_sync_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  sync_2ff #(.STAGES(2)) u_sync_apb_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_alive)
  );

  // Request capture
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_taken <= 1'b0;
    end else if (!apb_alive) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_seen;
    end
  end

  assign request_strobe = apb_alive & (request_seen ^ request_taken);

  // The APB fields are the only data that cross toward the core, and they
  // are taken here alone, on the synchronized request. Left without reset,
  // as on the APB side.
  always_ff @(posedge clk) begin
    if (request_strobe) begin
      access_write   <= apb_write;
      access_address <= apb_address;
      access_wdata   <= apb_wdata;
    end
  end

  // Access and result strobes
  // A write takes effect at the end of access_valid. The read data are
  // registered at the end of answer_valid, at the edge that toggles the
  // acknowledge, so they are stable before the APB side can see it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      access_valid <= request_strobe;
      answer_valid <= access_valid;
    end
  end

  // Acknowledge toggle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!apb_alive) begin
      acknowledge_toggle <= 1'b0;
    end else if (answer_valid) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Ready level
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= apb_alive;
    end
  end

endmodule
