// ----------------------------------------------------------------------------
// config_regs.sv  Configuration, status and counter registers
// ----------------------------------------------------------------------------

module config_regs #(
  parameter int LINKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // access, one-cycle strobes with the fields held
  input  logic                 access_valid,
  input  logic                 answer_valid,
  input  logic                 access_write,
  input  logic [11:2]          access_address,
  input  logic [31:0]          access_wdata,
  output logic [31:0]          access_rdata,
  output logic                 access_error,

  // configuration
  output logic                 eb_enable,
  output logic [LINKS-1:0]     link_enable,
  output logic [7:0]           latency,
  output logic [7:0]           lag_limit,
  output logic [7:0]           lock_loss,
  output logic [8*LINKS-1:0]   delay,
  output logic [8*LINKS-1:0]   floor,

  // registered pedestal and threshold words of every link, zero where not
  // addressed, valid with answer_valid
  input  logic [32*LINKS-1:0]  settings_rdata,

  // status
  input  logic [7:0]           lag,
  input  logic [7:0]           lag_highest,
  input  logic                 running,
  input  logic                 reading,
  input  logic                 compactor_empty,
  input  logic [LINKS-1:0]     locked,
  input  logic [LINKS-1:0]     link_warm,

  // event strobes
  input  logic                 bc0_error,
  input  logic [LINKS-1:0]     crc_error,
  input  logic [LINKS-1:0]     frame_error,
  input  logic [LINKS-1:0]     bx_error,
  input  logic [LINKS-1:0]     capid_error,
  input  logic [LINKS-1:0]     lock_lost,
  input  logic                 header_event,
  input  logic                 word_event,
  input  logic                 truncated_event,
  input  logic                 lost_event,
  input  logic                 pause_event,
  input  logic                 skip_event
);

  localparam int CHANNELS        = 6 * LINKS;
  localparam int THRESHOLD_WORDS = (CHANNELS + 3) / 4;

  localparam logic [4:0] LINK_COUNT      = 5'(LINKS);
  localparam logic [6:0] CHANNEL_COUNT   = 7'(CHANNELS);
  localparam logic [6:0] THRESHOLD_COUNT = 7'(THRESHOLD_WORDS);

  // Saturating counter steps
  // The clear selects the result after the step, to keep the write decode
  // that forms it off the carry chain.
  function automatic logic [15:0] next_count_16(input logic [15:0] value,
                                                input logic        clear,
                                                input logic        increment);
    logic [15:0] stepped;
    stepped = (increment && value != '1) ? value + 16'd1 : value;
    return clear ? 16'(increment) : stepped;
  endfunction

  function automatic logic [31:0] next_count_32(input logic [31:0] value,
                                                input logic        clear,
                                                input logic        increment);
    logic [31:0] stepped;
    stepped = (increment && value != '1) ? value + 32'd1 : value;
    return clear ? 32'(increment) : stepped;
  endfunction

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       write_strobe;

  assign word         = access_address;
  assign write_strobe = access_valid & access_write;

  logic select_ctrl;
  logic select_latency;
  logic select_status;
  logic select_orbit;
  logic select_delay;
  logic select_floor;
  logic select_pedestal;
  logic select_threshold;
  logic select_link;
  logic select_output;
  logic mapped;

  assign select_ctrl      = word == 10'h000;
  assign select_latency   = word == 10'h001;
  assign select_status    = word == 10'h002;
  assign select_orbit     = word == 10'h003;
  assign select_delay     = word[9:4] == 6'h01 && {1'b0, word[3:0]} < LINK_COUNT;
  assign select_floor     = word[9:4] == 6'h02 && {1'b0, word[3:0]} < LINK_COUNT;
  assign select_pedestal  = word[9:6] == 4'h1 && {1'b0, word[5:0]} < CHANNEL_COUNT;
  assign select_threshold = word[9:6] == 4'h2 && {1'b0, word[5:0]} < THRESHOLD_COUNT;
  assign select_link      = word[9:6] == 4'h4 && {1'b0, word[5:2]} < LINK_COUNT;
  assign select_output    = word[9:2] == 8'h50;

  assign mapped = select_ctrl | select_latency | select_status | select_orbit |
                  select_delay | select_floor | select_pedestal | select_threshold |
                  select_link | select_output;

  // --------------------------------------------------------------------------
  // Write rules
  // --------------------------------------------------------------------------

  logic [LINKS-1:0] link_in_bounds;
  logic [9:0]       read_reach;
  logic             bounds_fail;
  logic [15:0]      enabled_links;
  logic             delay_locked;
  logic             refused;
  logic             error;

  assign read_reach = {2'b0, latency} + {2'b0, lag_limit};

  // The bound of each link is registered from the configuration alone. Two
  // accesses are always more than one core cycle apart, because each one
  // needs a full round trip of the handshake, so the registered value is
  // current at every access that reads it.
  for (genvar k = 0; k < LINKS; k++) begin : bounds
    logic [9:0] link_delay;

    assign link_delay = {2'b0, delay[8*k +: 8]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_in_bounds[k] <= 1'b1;
      end else begin
        link_in_bounds[k] <= {2'b0, latency} >= link_delay + 10'd4 &&
                             read_reach <= link_delay + 10'd228;
      end
    end
  end

  // Only CTRL can break the bounds. LATENCY writes are refused while EB_EN is
  // set and DELAY writes while their link is enabled, so neither can change a
  // term of an enabled link once the event builder runs.
  assign bounds_fail   = access_wdata[0] && |(access_wdata[16 +: LINKS] & ~link_in_bounds);
  assign enabled_links = 16'(link_enable);
  assign delay_locked  = enabled_links[word[3:0]];

  assign refused = select_status |
                   (select_link && word[1:0] == 2'd3) |
                   (select_ctrl && bounds_fail) |
                   (select_latency && (eb_enable || access_wdata[23:16] == 8'd0)) |
                   (select_delay && delay_locked);

  assign error = !mapped || (access_write && refused);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  // Every gate is held open during reset, so that the gated registers also
  // see the reset at a clock edge. A two-state simulator that starts with the
  // reset already low gives no reset edge and would otherwise keep them at 0.
  logic gates_open;

  assign gates_open = !rst_n;

  logic ctrl_clk;
  logic latency_clk;

  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (gates_open || (write_strobe & select_ctrl & !bounds_fail)),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      eb_enable   <= 1'b0;
      link_enable <= '0;
    end else begin
      eb_enable   <= access_wdata[0];
      link_enable <= access_wdata[16 +: LINKS];
    end
  end

  clock_gate u_gate_latency (
    .clk         (clk),
    .enable      (gates_open || (write_strobe & select_latency & !eb_enable &
                                 access_wdata[23:16] != 8'd0)),
    .test_enable (test_enable),
    .gated_clk   (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency   <= 8'h10;
      lag_limit <= 8'h40;
      lock_loss <= 8'h04;
    end else begin
      latency   <= access_wdata[7:0];
      lag_limit <= access_wdata[15:8];
      lock_loss <= access_wdata[23:16];
    end
  end

  // --------------------------------------------------------------------------
  // Delays and skip floors
  // --------------------------------------------------------------------------

  logic [7:0] delay_word [16];
  logic [7:0] floor_word [16];

  for (genvar k = 0; k < 16; k++) begin : link_setting
    if (k < LINKS) begin : present
      logic       delay_clk;
      logic       floor_clk;
      logic [7:0] delay_value;
      logic [7:0] floor_value;

      clock_gate u_gate_delay (
        .clk         (clk),
        .enable      (gates_open || (write_strobe && word == 10'h010 + 10'(k) && !link_enable[k])),
        .test_enable (test_enable),
        .gated_clk   (delay_clk)
      );

      clock_gate u_gate_floor (
        .clk         (clk),
        .enable      (gates_open || (write_strobe && word == 10'h020 + 10'(k))),
        .test_enable (test_enable),
        .gated_clk   (floor_clk)
      );

      always_ff @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
          delay_value <= '0;
        end else begin
          delay_value <= access_wdata[7:0];
        end
      end

      always_ff @(posedge floor_clk or negedge rst_n) begin
        if (!rst_n) begin
          floor_value <= '0;
        end else begin
          floor_value <= access_wdata[7:0];
        end
      end

      assign delay[8*k +: 8] = delay_value;
      assign floor[8*k +: 8] = floor_value;
      assign delay_word[k]   = delay_value;
      assign floor_word[k]   = floor_value;
    end else begin : absent
      assign delay_word[k] = '0;
      assign floor_word[k] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Pedestals and thresholds
  // --------------------------------------------------------------------------

  // Each link keeps its own words beside its reader, so only the OR of their
  // read data comes back here
  logic [31:0] settings_word;

  always_comb begin
    settings_word = '0;
    for (int k = 0; k < LINKS; k++) begin
      settings_word = settings_word | settings_rdata[32*k +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Link counters and status
  // --------------------------------------------------------------------------

  logic [31:0] link_word [64];

  for (genvar k = 0; k < 16; k++) begin : link_counter
    if (k < LINKS) begin : present
      logic        counter_clk;
      logic [2:0]  clear;
      logic [15:0] crc_count;
      logic [15:0] frame_count;
      logic [15:0] bx_count;
      logic [15:0] capid_count;
      logic [15:0] lock_lost_count;

      for (genvar r = 0; r < 3; r++) begin : clear_decode
        assign clear[r] = write_strobe && word == 10'h100 + 10'(4 * k + r);
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (gates_open || (|clear | crc_error[k] | frame_error[k] | bx_error[k] |
                                       capid_error[k] | lock_lost[k])),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          crc_count       <= '0;
          frame_count     <= '0;
          bx_count        <= '0;
          capid_count     <= '0;
          lock_lost_count <= '0;
        end else begin
          crc_count       <= next_count_16(crc_count, clear[0], crc_error[k]);
          frame_count     <= next_count_16(frame_count, clear[0], frame_error[k]);
          bx_count        <= next_count_16(bx_count, clear[1], bx_error[k]);
          capid_count     <= next_count_16(capid_count, clear[1], capid_error[k]);
          lock_lost_count <= next_count_16(lock_lost_count, clear[2], lock_lost[k]);
        end
      end

      assign link_word[4*k]     = {frame_count, crc_count};
      assign link_word[4*k + 1] = {capid_count, bx_count};
      assign link_word[4*k + 2] = {16'd0, lock_lost_count};
      assign link_word[4*k + 3] = {30'd0, link_warm[k], locked[k]};
    end else begin : absent
      assign link_word[4*k]     = '0;
      assign link_word[4*k + 1] = '0;
      assign link_word[4*k + 2] = '0;
      assign link_word[4*k + 3] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Orbit and output counters
  // --------------------------------------------------------------------------

  logic        orbit_clk;
  logic [15:0] orbit_count;
  logic        orbit_clear;

  assign orbit_clear = write_strobe & select_orbit;

  clock_gate u_gate_orbit (
    .clk         (clk),
    .enable      (gates_open || (orbit_clear | bc0_error)),
    .test_enable (test_enable),
    .gated_clk   (orbit_clk)
  );

  always_ff @(posedge orbit_clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_count <= '0;
    end else begin
      orbit_count <= next_count_16(orbit_count, orbit_clear, bc0_error);
    end
  end

  logic [3:0]  output_clear;
  logic [3:0]  output_clk;
  logic [31:0] header_count;
  logic [31:0] word_count;
  logic [15:0] truncated_count;
  logic [15:0] lost_count;
  logic [15:0] pause_count;
  logic [15:0] skip_count;

  for (genvar r = 0; r < 4; r++) begin : output_clear_decode
    assign output_clear[r] = write_strobe && word == 10'h140 + 10'(r);
  end

  clock_gate u_gate_headers (
    .clk         (clk),
    .enable      (gates_open || (output_clear[0] | header_event)),
    .test_enable (test_enable),
    .gated_clk   (output_clk[0])
  );

  clock_gate u_gate_words (
    .clk         (clk),
    .enable      (gates_open || (output_clear[1] | word_event)),
    .test_enable (test_enable),
    .gated_clk   (output_clk[1])
  );

  clock_gate u_gate_loss (
    .clk         (clk),
    .enable      (gates_open || (output_clear[2] | truncated_event | lost_event)),
    .test_enable (test_enable),
    .gated_clk   (output_clk[2])
  );

  clock_gate u_gate_flow (
    .clk         (clk),
    .enable      (gates_open || (output_clear[3] | pause_event | skip_event)),
    .test_enable (test_enable),
    .gated_clk   (output_clk[3])
  );

  always_ff @(posedge output_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
    end else begin
      header_count <= next_count_32(header_count, output_clear[0], header_event);
    end
  end

  always_ff @(posedge output_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= next_count_32(word_count, output_clear[1], word_event);
    end
  end

  always_ff @(posedge output_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      truncated_count <= '0;
      lost_count      <= '0;
    end else begin
      truncated_count <= next_count_16(truncated_count, output_clear[2], truncated_event);
      lost_count      <= next_count_16(lost_count, output_clear[2], lost_event);
    end
  end

  always_ff @(posedge output_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      pause_count <= '0;
      skip_count  <= '0;
    end else begin
      pause_count <= next_count_16(pause_count, output_clear[3], pause_event);
      skip_count  <= next_count_16(skip_count, output_clear[3], skip_event);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] low_word;
  logic [31:0] output_word;
  logic [31:0] read_value;

  always_comb begin
    case (word[1:0])
      2'd0:    low_word = {6'd0, 10'(link_enable), 15'd0, eb_enable};
      2'd1:    low_word = {8'd0, lock_loss, lag_limit, latency};
      2'd2:    low_word = {13'd0, compactor_empty, reading, running, lag_highest, lag};
      default: low_word = {16'd0, orbit_count};
    endcase
  end

  always_comb begin
    case (word[1:0])
      2'd0:    output_word = header_count;
      2'd1:    output_word = word_count;
      2'd2:    output_word = {lost_count, truncated_count};
      default: output_word = {skip_count, pause_count};
    endcase
  end

  always_comb begin
    case (word[9:4])
      6'h00:                      read_value = low_word;
      6'h01:                      read_value = {24'd0, delay_word[word[3:0]]};
      6'h02:                      read_value = {24'd0, floor_word[word[3:0]]};
      6'h04, 6'h05, 6'h06, 6'h07: read_value = settings_word;
      6'h08, 6'h09, 6'h0a, 6'h0b: read_value = settings_word;
      6'h10, 6'h11, 6'h12, 6'h13: read_value = link_word[word[5:0]];
      6'h14:                      read_value = output_word;
      default:                    read_value = '0;
    endcase
  end

  // Access result
  // The error is decided with access_valid, against the state that a write
  // in that cycle meets. The read data follow with answer_valid, once every
  // link's registered word has arrived. Both are left without reset, so
  // that a core reset cannot change them while the APB side may still be
  // sampling an acknowledged read.
  logic access_clk;
  logic result_clk;
  logic read_accepted;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_error  <= error;
    read_accepted <= !access_write && !error;
  end

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (answer_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    access_rdata <= read_accepted ? read_value : '0;
  end

  // The functional constraints give the read multiplexer two cycles from
  // the address to access_rdata, which holds only while the address stays
  // loaded from access_valid to answer_valid.
  property read_address_held;
    @(posedge clk) answer_valid |-> $past(access_valid) && $stable(access_address);
  endproperty

  read_address_held_check: assert property (read_address_held);

endmodule
