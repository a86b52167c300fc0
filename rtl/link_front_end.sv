// ----------------------------------------------------------------------------
// link_front_end.sv  Link frame checks, lock and classification
// ----------------------------------------------------------------------------

module link_front_end #(
  // Only names the instance for placement
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  // The link clock gate must stay open for three cycles after enable falls,
  // so that this module clears its state and the writer releases the bank.
  input  logic        enable,
  input  logic [47:0] link_word,
  input  logic        running,
  input  logic [11:0] bunch,
  input  logic        phase,
  input  logic        parity,
  input  logic [7:0]  delay,
  input  logic [7:0]  latency,
  input  logic [7:0]  lock_loss,
  input  logic [7:0]  floor,
  // Result of crossing X: result_valid in cycle t(X,0)+4, fields held
  // through t(X,0)+5
  output logic        result_valid,
  output logic [7:0]  result_slot,
  output logic [7:0]  result_expected_slot,
  output logic [1:0]  result_tag,
  output logic        result_bad,
  output logic        result_dropped,
  output logic [59:0] result_channels,
  output logic        result_mark,
  output logic        crc_error,
  output logic        frame_error,
  output logic        bx_error,
  output logic        capid_error,
  output logic        lock_lost,
  output logic        locked
);

  localparam logic [11:0] ORBIT_LENGTH    = 12'd3564;
  localparam logic [7:0]  LAST_LAP_LENGTH = 8'd236;
  localparam logic [7:0]  LAP_SHORTFALL   = 8'd20;

  // CRC-8, polynomial 0x07, most significant bit first
  // Each CRC bit is the parity of a fixed set of frame bits. The sets are
  // found at elaboration by running the serial register on every single
  // bit, so that synthesis builds balanced parity trees.
  function automatic logic [7:0] crc8_serial(input logic [87:0] bits);
    logic [7:0] crc;
    crc = '0;
    for (int i = 87; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [703:0] crc8_sets();
    logic [703:0] sets;
    logic [7:0]   crc;
    for (int i = 0; i < 88; i++) begin
      crc = crc8_serial(88'd1 << i);
      for (int j = 0; j < 8; j++) begin
        sets[88*j + i] = crc[j];
      end
    end
    return sets;
  endfunction

  localparam logic [703:0] CRC_SETS = crc8_sets();

  function automatic logic [7:0] crc8(input logic [87:0] bits);
    logic [7:0] crc;
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(bits & CRC_SETS[88*j +: 88]);
    end
    return crc;
  endfunction

  logic        pin_start;
  logic [46:0] pin_word;
  logic        enable_q;
  logic        accept;

  logic [11:0] expected;
  logic        expected_parity;
  logic [12:0] expected_difference;
  logic [7:0]  window;
  logic [9:0]  window_difference;

  logic        first_valid;
  logic        first_phase;
  logic        first_marker;
  logic [7:0]  first_bunch;
  logic [29:0] first_channels;
  logic [7:0]  first_crc;
  logic [29:0] second_channels;
  logic        second_crc_good;
  logic        second_ready;
  logic        start_word;
  logic        end_word;
  logic        pin_crc_good;

  logic        crossing_open;
  logic        classify;
  logic [1:0]  capid_phase;
  logic [7:0]  error_count;

  // Pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_start <= 1'b0;
      enable_q  <= 1'b0;
    end else begin
      pin_start <= link_word[47];
      enable_q  <= enable;
    end
  end

  always_ff @(posedge clk) begin
    pin_word <= link_word[46:0];
  end

  // The first cycle after an enable still holds a word from before it.
  assign accept = running && enable && enable_q;

  // Expected bunch and write window
  assign expected_difference = {1'b0, bunch} - {5'd0, delay};
  assign window_difference   = {2'b00, latency} - {2'b00, delay} - 10'd4;

  always_ff @(posedge clk) begin
    if (expected_difference[12]) begin
      expected        <= expected_difference[11:0] + ORBIT_LENGTH;
      expected_parity <= !parity;
    end else begin
      expected        <= expected_difference[11:0];
      expected_parity <= parity;
    end

    window <= (window_difference[9:8] != 2'b00) ? 8'd0 : window_difference[7:0];
  end

  // Frame pairing
  // The CRC of a second word is checked straight from the pin register,
  // with the first word's share of the CRC computed the cycle before.
  assign start_word   = accept && pin_start;
  assign end_word     = accept && !pin_start && first_valid;
  assign pin_crc_good = (first_crc ^ crc8({49'd0, pin_word[46:8]})) == pin_word[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      first_phase  <= 1'b0;
      second_ready <= 1'b0;
    end else begin
      if (start_word) begin
        first_valid <= 1'b1;
        first_phase <= phase;
      end else begin
        first_valid <= 1'b0;
      end

      if (!accept) begin
        second_ready <= 1'b0;
      end else if (end_word && !first_phase) begin
        second_ready <= 1'b1;
      end else if (classify) begin
        second_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_word) begin
      first_marker   <= pin_word[46];
      first_bunch    <= pin_word[45:38];
      first_channels <= pin_word[37:8];
      first_crc      <= crc8({1'b1, pin_word, 40'd0});
    end

    if (end_word && !first_phase) begin
      second_channels <= pin_word[46:17];
      second_crc_good <= pin_crc_good;
    end
  end

  // Crossing boundary
  // A frame that started in phase 0 is completed from the second-word
  // registers, one that started in phase 1 straight from the pin register.
  // Both are classified in the following phase-0 cycle.
  assign classify = accept && !phase && crossing_open;

  logic        frame_done;
  logic        crc_good;
  logic [9:0]  channel [6];
  logic        capid_good;
  logic        above_floor;
  logic        lock_frame;

  assign frame_done = second_ready || (end_word && first_phase);
  assign crc_good   = second_ready ? second_crc_good : pin_crc_good;

  assign channel[0] = first_channels[29:20];
  assign channel[1] = first_channels[19:10];
  assign channel[2] = first_channels[9:0];
  assign channel[3] = second_ready ? second_channels[29:20] : pin_word[46:37];
  assign channel[4] = second_ready ? second_channels[19:10] : pin_word[36:27];
  assign channel[5] = second_ready ? second_channels[9:0] : pin_word[26:17];

  always_comb begin
    capid_good  = 1'b1;
    above_floor = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (channel[i][9:8] != first_bunch[1:0] + capid_phase) begin
        capid_good = 1'b0;
      end
      if (channel[i][7:0] > floor) begin
        above_floor = 1'b1;
      end
    end
  end

  assign lock_frame = crc_good && first_marker && (first_bunch == 8'd0) && (expected == 12'd0);

  // Lateness and own slot
  // Bunch counters of the last lap run only to 235, so a frame from the
  // previous orbit is 20 crossings less late than the 8-bit difference.
  logic [7:0] difference;
  logic       borrow;
  logic       orbit_wrap;
  logic       no_such_bunch;
  logic [7:0] lateness;
  logic       on_time;
  logic       late;
  logic [1:0] own_high;
  logic       own_parity;

  assign difference    = expected[7:0] - first_bunch;
  assign borrow        = first_bunch > expected[7:0];
  assign orbit_wrap    = borrow && (expected[11:8] == 4'd0);
  assign no_such_bunch = orbit_wrap && (first_bunch >= LAST_LAP_LENGTH);
  assign lateness      = orbit_wrap ? difference - LAP_SHORTFALL : difference;
  assign on_time       = difference == 8'd0;
  assign late          = !on_time && !no_such_bunch && (lateness <= window);

  assign own_high   = orbit_wrap ? 2'b01 : expected[9:8] - {1'b0, borrow};
  assign own_parity = expected_parity ^ orbit_wrap;

  // Classification
  logic good;
  logic bad;
  logic own_slot;
  logic gain_lock;
  logic clear_errors;
  logic count_crc;
  logic count_capid;
  logic count_bx;

  always_comb begin
    good         = 1'b0;
    bad          = 1'b0;
    own_slot     = 1'b0;
    gain_lock    = 1'b0;
    clear_errors = 1'b0;
    count_crc    = 1'b0;
    count_capid  = 1'b0;
    count_bx     = 1'b0;

    if (!locked) begin
      count_crc = frame_done && !crc_good;
      if (frame_done && lock_frame) begin
        good      = 1'b1;
        gain_lock = 1'b1;
      end
    end else if (frame_done) begin
      if (!crc_good) begin
        bad       = 1'b1;
        count_crc = 1'b1;
      end else if (!capid_good) begin
        bad         = 1'b1;
        count_capid = 1'b1;
      end else if (on_time) begin
        good         = 1'b1;
        clear_errors = 1'b1;
      end else if (late) begin
        good     = 1'b1;
        own_slot = 1'b1;
        count_bx = 1'b1;
      end else begin
        bad      = 1'b1;
        count_bx = 1'b1;
      end
    end
  end

  // Crossing result
  // The outcome is registered as flags with both slot choices, and the
  // result fields are formed from them on the way to the writer. The lock
  // state follows one cycle later, still ahead of the next crossing.
  logic       result_good;
  logic       result_own;
  logic       result_gain;
  logic       result_clear;
  logic       result_above;
  logic [7:0] own_slot_number;
  logic [1:0] own_tag;
  logic [7:0] expected_slot;
  logic [1:0] expected_tag;
  logic [1:0] lock_capid;
  logic [59:0] channels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      crc_error    <= 1'b0;
      bx_error     <= 1'b0;
      capid_error  <= 1'b0;
    end else begin
      result_valid <= classify;
      crc_error    <= classify && count_crc;
      capid_error  <= classify && count_capid;
      bx_error     <= classify && count_bx;
    end
  end

  always_ff @(posedge clk) begin
    if (classify) begin
      result_good     <= good;
      result_bad      <= bad;
      result_own      <= own_slot;
      result_gain     <= gain_lock;
      result_clear    <= clear_errors;
      result_above    <= above_floor;
      own_slot_number <= first_bunch;
      own_tag         <= {own_high[1] ^ own_parity, own_high[0]};
      expected_slot   <= expected[7:0];
      expected_tag    <= {expected[9] ^ expected_parity, expected[8]};
      lock_capid      <= channel[0][9:8];
      channels        <= {channel[0], channel[1], channel[2],
                          channel[3], channel[4], channel[5]};
    end
  end

  assign result_slot          = result_own ? own_slot_number : expected_slot;
  assign result_expected_slot = expected_slot;
  assign result_tag           = result_own ? own_tag : expected_tag;
  assign result_dropped       = !result_good && !result_bad;
  assign result_channels      = result_good ? channels : 60'd0;
  assign result_mark          = result_good && result_above;

  // Lock state
  logic [7:0] error_count_next;
  logic       lose_lock;

  assign error_count_next = error_count + 8'd1;
  assign lose_lock        = locked && !result_clear && (error_count_next >= lock_loss);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_open <= 1'b0;
      locked        <= 1'b0;
      capid_phase   <= 2'd0;
      error_count   <= 8'd0;
      lock_lost     <= 1'b0;
    end else if (!accept) begin
      crossing_open <= 1'b0;
      locked        <= 1'b0;
      error_count   <= 8'd0;
      lock_lost     <= 1'b0;
    end else begin
      if (!phase) begin
        crossing_open <= 1'b1;
      end

      lock_lost <= result_valid && lose_lock;

      if (result_valid) begin
        if (result_gain) begin
          locked      <= 1'b1;
          capid_phase <= lock_capid;
          error_count <= 8'd0;
        end else if (lose_lock) begin
          locked      <= 1'b0;
          error_count <= 8'd0;
        end else if (locked) begin
          error_count <= result_clear ? 8'd0 : error_count_next;
        end
      end
    end
  end

  // Framing errors
  // An abandoned frame seen in the result cycle of crossing X started in
  // X + 1, so it is judged with the lock state that X's result leaves.
  logic lock_settled;

  assign lock_settled = result_valid ? (result_gain || (locked && !lose_lock)) : locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= start_word && first_valid && lock_settled;
    end
  end

endmodule
