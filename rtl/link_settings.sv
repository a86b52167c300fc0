// ----------------------------------------------------------------------------
// link_settings.sv  Pedestal and threshold registers of one link
// ----------------------------------------------------------------------------

module link_settings #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // access, one-cycle strobes with the fields held
  input  logic         write_strobe,
  input  logic         read_strobe,
  input  logic [9:0]   word,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  read_value,

  output logic [191:0] pedestals,
  output logic [47:0]  thresholds
);

  localparam int FIRST_CHANNEL = 6 * LINK;
  localparam int FIRST_WORD    = FIRST_CHANNEL / 4;

  // Every gate is held open during reset, as in config_regs
  logic gates_open;

  assign gates_open = !rst_n;

  // --------------------------------------------------------------------------
  // Pedestals
  // --------------------------------------------------------------------------

  logic [31:0] pedestal_word [6];

  for (genvar c = 0; c < 6; c++) begin : pedestal
    logic        pedestal_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gates_open || (write_strobe && word == 10'h040 + 10'(FIRST_CHANNEL + c))),
      .test_enable (test_enable),
      .gated_clk   (pedestal_clk)
    );

    always_ff @(posedge pedestal_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_wdata;
      end
    end

    assign pedestals[32*c +: 32] = value;
    assign pedestal_word[c]      = value;
  end

  // --------------------------------------------------------------------------
  // Thresholds
  // --------------------------------------------------------------------------

  // Thresholds are packed four to a word, so the six bytes of a link span two
  // or three words, and a word can be shared with the neighbouring link.
  logic [31:0] threshold_word [3];

  for (genvar j = 0; j < 3; j++) begin : threshold
    localparam int WORD  = FIRST_WORD + j;
    localparam int FIRST = 4 * WORD > FIRST_CHANNEL ? 4 * WORD : FIRST_CHANNEL;
    localparam int LAST  = 4 * WORD + 3 < FIRST_CHANNEL + 5 ? 4 * WORD + 3 : FIRST_CHANNEL + 5;

    if (FIRST <= LAST) begin : present
      logic threshold_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (gates_open || (write_strobe && word == 10'h080 + 10'(WORD))),
        .test_enable (test_enable),
        .gated_clk   (threshold_clk)
      );

      for (genvar g = FIRST; g <= LAST; g++) begin : channel
        logic [7:0] value;

        always_ff @(posedge threshold_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= access_wdata[8*(g%4) +: 8];
          end
        end

        assign thresholds[8*(g-FIRST_CHANNEL) +: 8] = value;
      end

      always_comb begin
        threshold_word[j] = '0;
        for (int g = FIRST; g <= LAST; g++) begin
          threshold_word[j][8*(g%4) +: 8] = thresholds[8*(g-FIRST_CHANNEL) +: 8];
        end
      end
    end else begin : absent
      assign threshold_word[j] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Zero outside this link's words, so that config_regs can OR the links.
  // The word is registered here, beside the link, so that only a register
  // output travels back across the die.
  logic [6:0]  pedestal_index;
  logic [6:0]  threshold_index;
  logic [31:0] read_word;

  assign pedestal_index  = {1'b0, word[5:0]} - 7'(FIRST_CHANNEL);
  assign threshold_index = {1'b0, word[5:0]} - 7'(FIRST_WORD);

  always_comb begin
    read_word = '0;
    if (word[9:6] == 4'h1 && pedestal_index < 7'd6) begin
      read_word = pedestal_word[pedestal_index[2:0]];
    end
    if (word[9:6] == 4'h2 && threshold_index < 7'd3) begin
      read_word = threshold_word[threshold_index[1:0]];
    end
  end

  logic read_clk;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value <= read_word;
  end

endmodule
