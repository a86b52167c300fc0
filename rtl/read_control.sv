// ----------------------------------------------------------------------------
// read_control.sv  Read bunch, lag, skip and pause, slot map
// ----------------------------------------------------------------------------

module read_control #(
  parameter int LINKS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic [11:0]        bunch,
  input  logic               phase,
  input  logic               parity,
  input  logic               eb_enable,
  input  logic [LINKS-1:0]   link_enable,
  input  logic [7:0]         latency,
  input  logic [7:0]         lag_limit,
  // Crossing r is decided at edge -1, the edge that ends cycle c_r - 2, the
  // cycle in which the count shows phase 0 of bunch r + L + lag. Inputs are
  // sampled there.
  input  logic               pause_request,
  input  logic               compactor_empty,
  // A crossing read below the lag limit was cancelled
  input  logic               rewind,
  input  logic [7:0]         rewind_lag,
  input  logic [LINKS-1:0]   mark_valid,
  input  logic [8*LINKS-1:0] mark_slot,
  // A realigned count restarts every warm count
  input  logic               bc0_error,
  // Half 0 of bunch r on the bank pins in cycle c_r - 1, half 1 in c_r
  output logic [LINKS-1:0]   read_csb,
  output logic [9*LINKS-1:0] read_address,
  // Reader data register holds half 0 in c_r + 1 and half 1 in c_r + 2
  output logic               capture_valid,
  output logic               capture_half,
  output logic [1:0]         expected_tag,
  output logic [LINKS-1:0]   link_warm,
  output logic [LINKS-1:0]   link_active,
  // Reader candidate outputs carry half 0 in c_r + 2 and half 1 in c_r + 3
  output logic               half_valid,
  output logic               half_index,
  output logic [11:0]        half_bunch,
  output logic [7:0]         half_lag,
  output logic               half_restart,
  output logic               half_epoch,
  output logic [7:0]         lag,
  output logic [7:0]         lag_highest,
  // LATENCY and LAG_LIMIT as reading and the write windows use them
  output logic [7:0]         read_latency,
  output logic [7:0]         read_lag_limit,
  output logic               reading,
  output logic               pause_event,
  output logic               skip_event
);

  localparam logic [13:0] ORBIT_LENGTH = 14'd3564;

  // Bunch number modulo the orbit, with the parity of its orbit
  function automatic logic [12:0] orbit_wrap(input logic [13:0] value,
                                             input logic        orbit_parity);
    if (value[13]) begin
      return {!orbit_parity, 12'(value + ORBIT_LENGTH)};
    end else if (value >= ORBIT_LENGTH) begin
      return {!orbit_parity, 12'(value - ORBIT_LENGTH)};
    end else begin
      return {orbit_parity, value[11:0]};
    end
  endfunction

  logic         base_ready;
  logic         prepare;
  logic         prepared;
  logic         decide;
  logic [255:0] slot_map;
  logic [13:0]  base_offset;
  logic [11:0]  base_bunch;
  logic         base_parity;
  logic [13:0]  read_offset;
  logic [13:0]  skip_offset;
  logic [11:0]  read_bunch;
  logic         read_parity;
  logic [11:0]  skip_bunch;
  logic         skip_parity;
  logic [7:0]   read_slot;
  logic         read_marked;

  // Read bunch ahead of the boundary
  // The phase-0 cycle wraps b + 1 - L for the next boundary into the orbit.
  // The phase-1 cycle takes off the lag that the boundary before it left,
  // giving r and r + 1, and looks up the slot map for r, so that the
  // decision cycle starts from registers. Within the configuration bounds
  // no mark for r arrives and no clear touches r after that lookup.
  //
  // The difference is formed a cycle early, from b - 1 + 2 - L, because the
  // count and the wrap together do not fit in one cycle. A phase-0 cycle at
  // a count other than 0 always follows the phase-1 cycle of the bunch
  // before it. Bunch 0 can follow a bc0 in any cycle, so it takes 1 - L,
  // which after an orbit end is the same value. L is the held latency
  // below. It follows the register only while no read can come, and a
  // LATENCY write and the enable are separate accesses, so reading it a
  // cycle before the count shows at no output.
  logic [13:0] next_offset;
  logic [13:0] zero_offset;

  always_ff @(posedge clk) begin
    next_offset <= {2'b00, bunch} + 14'd2 - {6'd0, read_latency};
    zero_offset <= 14'd1 - {6'd0, read_latency};
  end

  assign base_offset = (bunch == 12'd0) ? zero_offset : next_offset;
  assign read_offset = {2'b00, base_bunch} - {6'd0, lag};
  assign skip_offset = {2'b00, base_bunch} + 14'd1 - {6'd0, lag};

  assign prepare = running && phase && base_ready;
  assign decide  = running && !phase && prepared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_ready <= 1'b0;
      prepared   <= 1'b0;
    end else begin
      base_ready <= running && !phase;
      prepared   <= prepare;
    end
  end

  // Slot of r from the low bits alone, with 3564 mod 256 = 236 added when r
  // falls into the previous orbit
  logic [8:0] slot_difference;
  logic [7:0] wrapped_slot;

  assign slot_difference = {1'b0, base_bunch[7:0]} - {1'b0, lag};
  assign wrapped_slot    = base_bunch[7:0] + 8'd236 - lag;
  assign read_slot       = (slot_difference[8] && (base_bunch[11:8] == 4'd0)) ? wrapped_slot
                                                                             : slot_difference[7:0];

  always_ff @(posedge clk) begin
    if (running && !phase) begin
      {base_parity, base_bunch} <= orbit_wrap(base_offset, parity);
    end

    if (prepare) begin
      {read_parity, read_bunch} <= orbit_wrap(read_offset, base_parity);
      {skip_parity, skip_bunch} <= orbit_wrap(skip_offset, base_parity);
      read_marked               <= slot_map[read_slot];
    end
  end

  // Decision
  // After a return the decision that follows is held, and the next reads
  // are not skipped, because the cancelled reads cleared their marks.
  // Crossings read before a disable are owed their return: reading goes on
  // until the last of them is read again, within the unskipped reads and
  // unless a bc0 error moves the count. A return within five decisions of a
  // bc0 error owes nothing, since every link is stale after the error and
  // gives no hit to cancel. Owed reads neither start reading after an
  // enable nor carry its restart bit, and the highest lag starts again when
  // reading does. A rewind comes within four decisions of its read, and
  // rewinds are taken for five decisions after reading stops. An enable
  // starts reading only once the held values below are current.
  localparam logic [7:0] RETURN_LAG      = 8'd5;
  localparam logic [3:0] RETURN_READS    = 4'd8;
  localparam logic [2:0] DRAIN_DECISIONS = 3'd5;

  logic         go;
  logic         go_enabled;
  logic         held_current;
  logic         enabled_reading;
  logic         owed;
  logic         owed_active;
  logic [11:0]  last_bunch;
  logic [2:0]   drain;
  logic [2:0]   moved;
  logic         start_rise;
  logic         held;
  logic         pause;
  logic         skip;
  logic         read;
  logic [3:0]   unskipped;
  logic [7:0]   chosen_slot;

  assign owed_active = owed && (unskipped != 4'd0);
  assign go_enabled  = eb_enable && (enabled_reading || (compactor_empty && held_current));
  assign go          = go_enabled || owed_active;
  assign start_rise  = decide && go_enabled && !enabled_reading;
  assign pause = go && !held && pause_request && (lag < read_lag_limit);
  assign skip  = go && !held && !pause && (lag != 8'd0) && !read_marked && (unskipped == 4'd0);
  assign read  = go && !held && !pause;

  assign chosen_slot = skip ? skip_bunch[7:0] : read_bunch[7:0];

  // Lag and status
  logic       enable_seen;
  logic       enable_rise;
  logic       restart_pending;
  logic       restart_owed;
  logic       returning;
  logic       read_epoch;
  logic [7:0] lag_next;

  // An enable can arrive in the decision cycle itself, so the rising edge
  // counts for that crossing too.
  assign enable_rise  = eb_enable && !enable_seen;
  assign restart_owed = restart_pending || enable_rise;
  assign returning    = rewind && (reading || (drain != 3'd0));

  always_comb begin
    lag_next = lag;
    if (returning) begin
      lag_next = rewind_lag + RETURN_LAG;
    end else if (decide) begin
      if (!go) begin
        lag_next = 8'd0;
      end else if (pause) begin
        lag_next = lag + 8'd1;
      end else if (skip) begin
        lag_next = lag - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      enabled_reading <= 1'b0;
      held            <= 1'b0;
      unskipped       <= '0;
      read_epoch      <= 1'b0;
      owed            <= 1'b0;
      last_bunch      <= '0;
      drain           <= '0;
      moved           <= '0;
      lag             <= 8'd0;
      lag_highest     <= 8'd0;
      enable_seen     <= 1'b0;
      restart_pending <= 1'b1;
      pause_event     <= 1'b0;
      skip_event      <= 1'b0;
    end else begin
      enable_seen <= eb_enable;
      pause_event <= decide && pause;
      skip_event  <= decide && skip;
      lag         <= lag_next;

      if (enable_rise || start_rise || (lag_next > lag_highest)) begin
        lag_highest <= lag_next;
      end

      if (decide) begin
        reading         <= go;
        enabled_reading <= go_enabled;
      end

      // Return owed
      if (decide) begin
        drain <= go ? DRAIN_DECISIONS : drain - 3'(drain != 3'd0);
      end
      if (bc0_error) begin
        moved <= DRAIN_DECISIONS;
      end else if (decide) begin
        moved <= moved - 3'(moved != 3'd0);
      end
      if (returning) begin
        owed <= (moved == 3'd0) && !bc0_error;
      end else if (bc0_error || (unskipped == 4'd0)
                   || (decide && read && (read_bunch == last_bunch))) begin
        owed <= 1'b0;
      end
      if (decide && read && !owed) begin
        last_bunch <= skip ? skip_bunch : read_bunch;
      end

      if (returning) begin
        held       <= 1'b1;
        unskipped  <= RETURN_READS;
        read_epoch <= !read_epoch;
      end else if (decide) begin
        held <= 1'b0;
        if (!go) begin
          unskipped <= '0;
        end else if (read && (unskipped != 4'd0)) begin
          unskipped <= unskipped - 4'd1;
        end
      end

      if (decide && read && go_enabled) begin
        restart_pending <= 1'b0;
      end else if (enable_rise) begin
        restart_pending <= 1'b1;
      end
    end
  end

  // Held latency and lag limit
  // LATENCY and LAG_LIMIT can be written as soon as the event builder is
  // disabled, while reads owed to a cancelled crossing may still go on.
  // Reading, the compactor's truncation and the front ends' write windows
  // take these copies, which follow the registers only while no read can
  // come: reading has stopped, the five decisions in which a rewind is
  // taken are over and no return is owed. The owed reads therefore land on
  // the cancelled bunch, judge the limit as the reads before the disable
  // did, and no late frame is written after its owed read. The reset
  // values are those of the register.
  //
  // An enable starts reading only after four settled cycles. Once settled,
  // the state stays so until reading starts, and a decision reads the
  // latency that the copy held four cycles before it (copy, offset, base
  // bunch, read bunch), so the first read after an enable, and the bounds
  // that the enable was checked against, use the registers' values. An
  // enable during owed reads or during the five decisions after reading
  // stops therefore waits for them.
  logic       settled;
  logic [3:0] settled_cycles;

  assign settled      = !reading && (drain == 3'd0) && !owed;
  assign held_current = settled && (settled_cycles == 4'b1111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_cycles <= 4'b0000;
    end else begin
      settled_cycles <= {settled_cycles[2:0], settled};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latency   <= 8'h10;
      read_lag_limit <= 8'h40;
    end else if (settled) begin
      read_latency   <= latency;
      read_lag_limit <= lag_limit;
    end
  end

  // Half-1 read flag
  logic second_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= decide && read;
    end
  end

  // Slot map
  // Mark requests come only in the cycle after a phase-1 cycle, so never in
  // two cycles running. The upper half of the links is held for one cycle
  // and shares the slot decoders of the lower half, which halves the set
  // logic of the 256 bits.
  localparam int PAIRS = (LINKS + 1) / 2;

  logic [LINKS-1:PAIRS]     held_valid;
  logic [8*LINKS-1:8*PAIRS] held_slot;
  logic [PAIRS-1:0]         port_valid;
  logic [7:0]               port_slot [PAIRS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= mark_valid[LINKS-1:PAIRS];
    end
  end

  always_ff @(posedge clk) begin
    held_slot <= mark_slot[8*LINKS-1:8*PAIRS];
  end

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      port_valid[k] = mark_valid[k];
      port_slot[k]  = mark_slot[8*k +: 8];
      if (k + PAIRS < LINKS) begin
        if (held_valid[k + PAIRS]) begin
          port_valid[k] = 1'b1;
          port_slot[k]  = held_slot[8*(k + PAIRS) +: 8];
        end
      end
    end
  end

  // The slots passed by a decision are cleared in the cycle after it, while
  // read_bunch and skip_bunch still hold them, which keeps the skip decision
  // off the 256 map bits. A mark and a clear of one slot in one cycle cannot
  // meet within the configuration bounds. The mark wins, because a set bit
  // only prevents a skip.
  logic         clear_skip;
  logic [255:0] slot_set;
  logic [255:0] slot_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_skip <= 1'b0;
    end else begin
      clear_skip <= decide && skip;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      slot_set[slot] = 1'b0;
      for (int k = 0; k < PAIRS; k++) begin
        if (port_valid[k] && (port_slot[k] == 8'(slot))) begin
          slot_set[slot] = 1'b1;
        end
      end
      slot_clear[slot] = (second_half && (read_bunch[7:0] == 8'(slot)))
                      || (clear_skip && (skip_bunch[7:0] == 8'(slot)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_map <= '0;
    end else begin
      slot_map <= slot_set | (slot_map & ~slot_clear);
    end
  end

  // Bank addresses
  // One register per bank, kept apart so that each can be placed at its
  // bank. Disabled links are not read. The select flop is active high, so
  // that a flop that powers up at 0 keeps the bank idle until reset.
  for (genvar k = 0; k < LINKS; k++) begin : bank
    logic       select_q;
    logic [8:0] address_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= 1'b0;
      end else if (decide && read) begin
        select_q <= link_enable[k];
      end else if (!second_half) begin
        select_q <= 1'b0;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (decide && read) begin
        address_q <= {chosen_slot, 1'b0};
      end else if (second_half) begin
        address_q[0] <= 1'b1;
      end
    end

    assign read_csb[k]            = !select_q;
    assign read_address[9*k +: 9] = address_q;
  end

  // Warm counts
  // A count covers the phase-0 cycles since the enable or the count start.
  // The decision takes it with the increment of its own cycle, which is
  // the warm state of cycle c_r - 1 at the port.
  logic [LINKS-1:0] warm_now;

  for (genvar k = 0; k < LINKS; k++) begin : warm
    logic [8:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 9'd0;
      end else if (!link_enable[k] || !running || bc0_error) begin
        count <= 9'd0;
      end else if (!phase && !count[8]) begin
        count <= count + 9'd1;
      end
    end

    assign warm_now[k] = link_enable[k] && running && (count[8] || (count == 9'd255));
  end

  // Crossing sideband
  // Each crossing's state moves with it: decided at edge -1, beside the
  // reader data from edge 1 and beside the reader candidates from edge 2.
  // The warm and active bits advance at every boundary, read or not, so
  // that the link status stays current.
  logic             decided_pending;
  logic             boundary_ready;
  logic             decided_read;
  logic [11:0]      decided_bunch;
  logic             decided_parity;
  logic             decided_restart;
  logic             decided_epoch;
  logic [LINKS-1:0] decided_warm;
  logic [LINKS-1:0] decided_active;
  logic [11:0]      capture_bunch;
  logic [7:0]       capture_lag;
  logic             capture_restart;
  logic             capture_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_pending <= 1'b0;
      boundary_ready  <= 1'b0;
      decided_read    <= 1'b0;
      decided_warm    <= '0;
      decided_active  <= '0;
      link_warm       <= '0;
      link_active     <= '0;
      capture_valid   <= 1'b0;
      capture_half    <= 1'b0;
      half_valid      <= 1'b0;
      half_index      <= 1'b0;
    end else begin
      decided_pending <= decide;
      boundary_ready  <= decided_pending;
      decided_read    <= second_half;

      if (decide) begin
        decided_warm   <= warm_now;
        decided_active <= link_enable;
      end

      if (boundary_ready) begin
        link_warm   <= decided_warm;
        link_active <= decided_active;
      end

      capture_valid <= decided_read || (capture_valid && !capture_half);
      capture_half  <= capture_valid && !capture_half;

      half_valid <= capture_valid;
      half_index <= capture_half;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && read) begin
      decided_bunch   <= skip ? skip_bunch : read_bunch;
      decided_parity  <= skip ? skip_parity : read_parity;
      decided_restart <= restart_owed && go_enabled;
      decided_epoch   <= read_epoch;
    end

    if (decided_read) begin
      expected_tag    <= {decided_bunch[9] ^ decided_parity, decided_bunch[8]};
      capture_bunch   <= decided_bunch;
      capture_lag     <= lag;
      capture_restart <= decided_restart;
      capture_epoch   <= decided_epoch;
    end

    if (capture_valid && !capture_half) begin
      half_bunch   <= capture_bunch;
      half_lag     <= capture_lag;
      half_restart <= capture_restart;
      half_epoch   <= capture_epoch;
    end
  end

endmodule
