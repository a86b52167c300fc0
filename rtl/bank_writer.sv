// ----------------------------------------------------------------------------
// bank_writer.sv  Crossing writes to a link bank
// ----------------------------------------------------------------------------

module bank_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        running,
  input  logic        phase,
  // From the front end: result_valid in cycle t(X,0)+4 (phase 1), fields
  // held through t(X,0)+5
  input  logic        result_valid,
  input  logic [7:0]  result_slot,
  input  logic [7:0]  result_expected_slot,
  input  logic [1:0]  result_tag,
  input  logic        result_bad,
  input  logic        result_dropped,
  input  logic [59:0] result_channels,
  input  logic        result_mark,
  // Port 0, on the pins in t(X,0)+5 and t(X,0)+6, so the bank writes
  // word 0 in t(X,0)+6 and word 1 in t(X,0)+7
  output logic        write_csb,
  output logic        write_web,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  // Slot mark in t(X,0)+5
  output logic        mark_valid,
  output logic [7:0]  mark_slot,
  // Written bit of the slot on the read port, one cycle after the address,
  // beside the bank's read data
  input  logic [7:0]  read_slot,
  output logic        slot_written
);

  logic         start;
  logic         second_pending;
  logic         write_active;
  logic [7:0]   expected_slot;
  logic [255:0] written;

  // A result is taken only in phase 1, so that a count reload by an
  // off-position bc0 cannot interleave the words of two crossings.
  assign start = result_valid && running && phase;

  // Write sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      write_active   <= 1'b0;
      mark_valid     <= 1'b0;
    end else begin
      second_pending <= start;
      write_active   <= start || second_pending;
      mark_valid     <= start && result_mark;
    end
  end

  // The port is driven from an active-high flop, so that a flop that
  // powers up at 0 keeps the bank idle until the first reset edge.
  assign write_csb = !write_active;
  assign write_web = !write_active;

  // Address and data
  always_ff @(posedge clk) begin
    if (start || second_pending) begin
      write_address <= {result_slot, second_pending};
      write_data    <= second_pending ? {result_bad, result_dropped, result_channels[29:0]}
                                      : {result_tag, result_channels[59:30]};
    end

    if (start) begin
      mark_slot     <= result_slot;
      expected_slot <= result_expected_slot;
    end
  end

  // Written record
  // The bits change at the edge that writes half 0, so that they agree with
  // the lap tags in the bank. They need no reset, because the link clock
  // runs during reset while LINK_EN is 0. The slot decoders are split into
  // nibbles so that each bit takes one set term and one keep term.
  logic [15:0] set_high;
  logic [15:0] set_low;
  logic [15:0] keep_high;
  logic [15:0] keep_low;

  always_comb begin
    for (int nibble = 0; nibble < 16; nibble++) begin
      set_high[nibble]  = enable && second_pending && mark_slot[7:4] == 4'(nibble);
      set_low[nibble]   = mark_slot[3:0] == 4'(nibble);
      keep_high[nibble] = enable && !(second_pending && expected_slot[7:4] == 4'(nibble));
      keep_low[nibble]  = enable && expected_slot[3:0] != 4'(nibble);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 256; slot++) begin
      written[slot] <= (set_high[slot / 16] && set_low[slot % 16])
                    || (written[slot] && (keep_high[slot / 16] || keep_low[slot % 16]));
    end
  end

  always_ff @(posedge clk) begin
    slot_written <= written[read_slot];
  end

endmodule
