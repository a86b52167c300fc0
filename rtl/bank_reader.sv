// ----------------------------------------------------------------------------
// bank_reader.sv  Bank capture, link status, pedestal and threshold
// ----------------------------------------------------------------------------

module bank_reader #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  // Captured every cycle at the rising edge after the read
  input  logic [31:0]  read_data,
  input  logic         slot_written,
  // Valid in c_r + 1 for half 0 and c_r + 2 for half 1, the cycles in which
  // the data register holds that half
  input  logic         capture_valid,
  input  logic         capture_half,
  input  logic [1:0]   expected_tag,
  input  logic         link_warm,
  input  logic         link_active,
  input  logic [191:0] pedestals,
  input  logic [47:0]  thresholds,
  // Half 0 in c_r + 2 and half 1 in c_r + 3, for the compactor input
  // register at edges 3 and 4. link_stale holds in c_r + 2 and c_r + 3,
  // link_bad in c_r + 3 and c_r + 4.
  output logic [2:0]   candidate_valid,
  output logic [47:0]  candidate_hits,
  output logic         link_stale,
  output logic         link_bad
);

  localparam logic [5:0] FIRST_CHANNEL = 6'(6 * LINK);

  // Data register
  // Kept free of reset and enable, so that it can sit next to the macro
  // outputs, whose load is limited.
  logic [31:0] data_q;
  logic        written_q;

  always_ff @(posedge clk) begin
    data_q    <= read_data;
    written_q <= slot_written;
  end

  // Half in the data register
  // Halves always come in pairs, so the half follows from the capture
  // inputs of the cycle before, exactly as read control forms capture_half.
  // The pedestal select then starts from local flops instead of the long
  // wires from read control.
  logic capture_valid_q;
  logic capture_half_q;
  logic half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      capture_half_q  <= 1'b0;
    end else begin
      capture_valid_q <= capture_valid;
      capture_half_q  <= capture_half;
    end
  end

  assign half = capture_valid_q && !capture_half_q;

  // Pedestal and threshold
  // Subtraction, saturation and compare take one cycle.
  logic [2:0] hit;
  logic [2:0][9:0] result;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [9:0]  field;
      logic [31:0] pedestal_word;
      logic [7:0]  pedestal;
      logic [7:0]  threshold;
      logic [8:0]  difference;

      field         = data_q[29 - 10*i -: 10];
      pedestal_word = half ? pedestals[32*(3 + i) +: 32] : pedestals[32*i +: 32];
      threshold     = half ? thresholds[8*(3 + i) +: 8] : thresholds[8*i +: 8];
      pedestal      = pedestal_word[8*field[9:8] +: 8];
      difference    = {1'b0, field[7:0]} - {1'b0, pedestal};

      hit[i]    = !difference[8] && (difference[7:0] > threshold);
      result[i] = {field[9:8], difference[8] ? 8'd0 : difference[7:0]};
    end
  end

  // Link status
  // Stale comes from half 0 and its written bit, bad and dropped from
  // half 1. Both apply to the whole crossing.
  logic stale_now;
  logic bad_now;

  assign stale_now = link_active && (!link_warm || !written_q || (data_q[31:30] != expected_tag));
  assign bad_now   = data_q[31] || data_q[30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_stale <= 1'b0;
      link_bad   <= 1'b0;
    end else if (capture_valid && !half) begin
      link_stale <= stale_now;
    end else if (capture_valid && half) begin
      link_bad <= link_active && !link_stale && bad_now;
    end
  end

  // Hit register
  logic [2:0] hit_valid;
  logic       hit_half;
  logic [2:0][9:0] hit_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= '0;
      hit_half  <= 1'b0;
    end else begin
      hit_valid <= (capture_valid && link_active) ? hit : 3'b000;
      hit_half  <= half;
    end
  end

  always_ff @(posedge clk) begin
    hit_result <= result;
  end

  // Candidates
  // Half 0 leaves while half 1 is in the data register, so its bad and
  // dropped bits mask it on the way out, before they are registered.
  logic mask;

  assign mask = link_stale || (hit_half ? link_bad : bad_now);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      candidate_valid[i]        = hit_valid[i] && !mask;
      candidate_hits[16*i +: 16] = {FIRST_CHANNEL + 6'(3 * hit_half) + 6'(i), hit_result[i]};
    end
  end

endmodule
