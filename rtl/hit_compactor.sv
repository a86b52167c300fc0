// ----------------------------------------------------------------------------
// hit_compactor.sv  Hit packing, headers and output queue
// ----------------------------------------------------------------------------

module hit_compactor #(
  parameter int LINKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  // The readers' registered and masked outputs and the half_* outputs of
  // read_control, presented in the cycle before the input registers take
  // them: half 0 is taken at edge 3 and half 1 at edge 4 of its crossing.
  // half_bunch, half_lag, half_restart and half_epoch are taken with half 0,
  // link_stale and link_bad with half 1.
  input  logic [3*LINKS-1:0]   candidate_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48*LINKS-1:0]  candidate_hits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 half_valid,
  input  logic                 half_index,
  input  logic [11:0]          half_bunch,
  input  logic [7:0]           half_lag,
  input  logic                 half_restart,
  input  logic                 half_epoch,
  input  logic [LINKS-1:0]     link_stale,
  input  logic [LINKS-1:0]     link_bad,
  output logic [63:0]          out_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  // read_control samples this at edge -1 of the crossing that it decides,
  // so the value registered at edge -2 governs that read.
  output logic                 pause_request,
  // LAG_LIMIT as read control holds it while reading goes on
  input  logic [7:0]           lag_limit,
  // A crossing read below the lag limit that does not fit is cancelled
  // with every crossing behind it, and read control returns to it
  output logic                 rewind,
  output logic [7:0]           rewind_lag,
  output logic                 empty,
  output logic                 header_event,
  output logic                 word_event,
  output logic                 truncated_event,
  output logic                 lost_event
);

  localparam int CANDIDATES  = 3 * LINKS;
  localparam int LINKS_A     = (LINKS + 1) / 2;
  localparam int LINKS_B     = LINKS - LINKS_A;
  localparam int GROUP       = 6 * LINKS_A;
  localparam int SEGMENTS    = 2 * LINKS_A;
  localparam int HEADER_BITS = 36 + 2 * LINKS;
  localparam int PAIRS       = (LINKS + 1) / 2;

  localparam logic [5:0] HEADER_CODE  = 6'b111110;
  localparam logic [7:0] QUEUE_HITS   = 8'd128;
  localparam logic [7:0] RESERVE_HITS = 8'd64;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic take_half0;
  logic take_half1;
  logic epoch;
  logic cancel;
  logic live;

  assign take_half0 = half_valid & ~half_index;
  assign take_half1 = half_valid & half_index;

  // Halves read before a return carry the old epoch and are taken empty.
  // The crossing right behind a cancelled one arrives in the cancel cycle
  // itself.
  assign live = (half_epoch == epoch) & ~cancel;

  // The channel field of a hit follows from its candidate slot, so only
  // capacitor ID and charge are stored and the channel is rebuilt at the
  // shift network.
  logic [2*LINKS-1:0]  link_count;
  logic [3*PAIRS-1:0]  pair_count;
  logic [30*LINKS-1:0] candidate_payload;

  always_comb begin
    for (int n = 0; n < CANDIDATES; n++) begin
      candidate_payload[10*n +: 10] = candidate_hits[16*n +: 10];
    end
  end

  // Hits per link
  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      link_count[2*k +: 2] = 2'(candidate_valid[3*k]) + 2'(candidate_valid[3*k+1])
                           + 2'(candidate_valid[3*k+2]);
    end
  end

  // Hits per pair of links, for the header count of half 1
  always_comb begin
    logic [4*PAIRS-1:0] padded;
    padded = '0;
    padded[2*LINKS-1:0] = link_count;
    for (int p = 0; p < PAIRS; p++) begin
      pair_count[3*p +: 3] = 3'(padded[4*p +: 2]) + 3'(padded[4*p + 2 +: 2]);
    end
  end

  // Crossing passed edge k
  logic [6:3] step;

  logic [CANDIDATES-1:0] half0_valid;
  logic [CANDIDATES-1:0] half1_valid;
  logic [2*LINKS-1:0]    half0_count;
  logic [2*LINKS-1:0]    half1_count;
  logic [3*PAIRS-1:0]    half1_pairs;
  logic [30*LINKS-1:0]   half0_hits;
  logic [30*LINKS-1:0]   half1_hits;

  logic [11:0]           crossing_bunch;
  logic [7:0]            crossing_lag;
  logic                  crossing_below;
  logic                  restart_pending;
  logic [LINKS-1:0]      crossing_stale;
  logic [LINKS-1:0]      crossing_bad;

  // Half registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      half0_valid <= '0;
      half1_valid <= '0;
      half0_count <= '0;
      half1_count <= '0;
      half1_pairs <= '0;
    end else begin
      step <= {step[5:3], take_half0 & live};
      if (take_half0) begin
        half0_valid <= live ? candidate_valid : '0;
        half0_count <= live ? link_count : '0;
      end
      if (take_half1) begin
        half1_valid <= live ? candidate_valid : '0;
        half1_count <= live ? link_count : '0;
        half1_pairs <= live ? pair_count : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_half0) begin
      half0_hits       <= candidate_payload;
      crossing_bunch   <= half_bunch;
      crossing_lag     <= half_lag;
      crossing_below   <= half_lag < lag_limit;
    end
    if (take_half1) begin
      half1_hits     <= candidate_payload;
      crossing_stale <= link_stale;
      crossing_bad   <= link_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Half 0 sums and hold
  // --------------------------------------------------------------------------

  logic [3*LINKS_B-1:0]  hold_valid;
  logic [2*LINKS_B-1:0]  hold_count;
  logic [30*LINKS_B-1:0] hold_hits;
  logic [4:0]            half0_sum;
  logic [4:0]            half0_total;
  logic [4:0]            half0_gaps_a [LINKS_A+1];
  logic [4:0]            half0_gaps_b [LINKS_B+1];

  // Hits of half 0
  always_comb begin
    half0_sum = '0;
    for (int k = 0; k < LINKS; k++) begin
      half0_sum = half0_sum + 5'(half0_count[2*k +: 2]);
    end
  end

  logic [4:0]            half0_sum_a [LINKS_A+1];
  logic [4:0]            half0_sum_b [LINKS_B+1];

  // Gaps of half 0 ahead of each link
  always_comb begin
    for (int m = 0; m <= LINKS_A; m++) begin
      half0_sum_a[m] = '0;
      for (int j = 0; j < m; j++) begin
        half0_sum_a[m] = half0_sum_a[m] + 5'(2'd3 - half0_count[2*j +: 2]);
      end
    end
    for (int m = 0; m <= LINKS_B; m++) begin
      half0_sum_b[m] = '0;
      for (int j = 0; j < m; j++) begin
        half0_sum_b[m] = half0_sum_b[m] + 5'(2'd3 - half0_count[2*(LINKS_A+j) +: 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    half0_gaps_a <= half0_sum_a;
    half0_gaps_b <= half0_sum_b;
  end

  // Upper links of half 0 wait a cycle for group B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= '0;
      hold_count  <= '0;
      half0_total <= '0;
    end else begin
      hold_valid  <= half0_valid[3*LINKS-1 -: 3*LINKS_B];
      hold_count  <= half0_count[2*LINKS-1 -: 2*LINKS_B];
      half0_total <= half0_sum;
    end
  end

  always_ff @(posedge clk) begin
    hold_hits <= half0_hits[30*LINKS-1 -: 30*LINKS_B];
  end

  // --------------------------------------------------------------------------
  // Groups in channel order
  // --------------------------------------------------------------------------

  // Channel order interleaves the two halves link by link, so a crossing is
  // ranked in two groups that each hold both halves of their links: group A
  // (lower links) after edge 4 and group B (upper links) after edge 5.
  logic                  group_b;
  logic [GROUP-1:0]      group_valid;
  logic [10*GROUP-1:0]   group_hits;
  logic [2*SEGMENTS-1:0] group_count;

  assign group_b = step[5];

  for (genvar j = 0; j < LINKS_A; j++) begin : g_group
    if (j < LINKS_B) begin : g_pair
      assign group_valid[6*j +: 3]   = group_b ? hold_valid[3*j +: 3]
                                               : half0_valid[3*j +: 3];
      assign group_valid[6*j+3 +: 3] = group_b ? half1_valid[3*(LINKS_A+j) +: 3]
                                               : half1_valid[3*j +: 3];
      assign group_hits[60*j +: 30]    = group_b ? hold_hits[30*j +: 30]
                                                 : half0_hits[30*j +: 30];
      assign group_hits[60*j+30 +: 30] = group_b ? half1_hits[30*(LINKS_A+j) +: 30]
                                                 : half1_hits[30*j +: 30];
      assign group_count[4*j +: 2]   = group_b ? hold_count[2*j +: 2]
                                               : half0_count[2*j +: 2];
      assign group_count[4*j+2 +: 2] = group_b ? half1_count[2*(LINKS_A+j) +: 2]
                                               : half1_count[2*j +: 2];
    end else begin : g_single
      assign group_valid[6*j +: 6]   = group_b ? '0 : {half1_valid[3*j +: 3], half0_valid[3*j +: 3]};
      assign group_hits[60*j +: 60]  = {half1_hits[30*j +: 30], half0_hits[30*j +: 30]};
      assign group_count[4*j +: 4]   = group_b ? '0 : {half1_count[2*j +: 2], half0_count[2*j +: 2]};
    end
  end

  // --------------------------------------------------------------------------
  // Ranking
  // --------------------------------------------------------------------------

  logic [GROUP-1:0]      rank_valid;
  logic [10*GROUP-1:0]   rank_hits;
  logic [5*GROUP-1:0]    rank_shift;
  logic [4:0]            rank_count;
  logic                  rank_group_b;
  logic [5:0]            write_budget;
  logic [4:0]            write_count;
  logic [1:0]            partial_hits;
  logic [1:0]            rank_offset;

  // Hits written this cycle
  logic write_cut;

  assign write_cut   = 6'(rank_count) > write_budget;
  assign write_count = write_cut ? write_budget[4:0] : rank_count;
  assign rank_offset = write_cut ? partial_hits + write_budget[1:0]
                                 : partial_hits + rank_count[1:0];

  // A hit enters the network at its slot plus 3 and must land at
  // rank_offset plus its rank, so it moves down by the gaps ahead of it plus
  // 3 - rank_offset. The half 0 gaps come from the cycle before.
  logic [4:0]            half1_gaps [LINKS_A];
  logic [4:0]            group_half0_gaps [LINKS_A+1];
  logic [5*GROUP-1:0]    group_shift;
  logic [4:0]            group_total;

  // Group sums
  always_comb begin
    for (int m = 0; m <= LINKS_A; m++) begin
      group_half0_gaps[m] = group_b ? ((m <= LINKS_B) ? half0_gaps_b[m] : '0)
                                    : half0_gaps_a[m];
    end
    for (int m = 0; m < LINKS_A; m++) begin
      half1_gaps[m] = '0;
      for (int j = 0; j < m; j++) begin
        half1_gaps[m] = half1_gaps[m] + 5'(2'd3 - group_count[4*j+2 +: 2]);
      end
    end
    group_total = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      group_total = group_total + 5'(group_count[2*s +: 2]);
    end
  end

  // Shift of each hit
  always_comb begin
    for (int m = 0; m < LINKS_A; m++) begin
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 3; c++) begin
          logic [4:0] ahead;
          ahead = '0;
          for (int e = 0; e < c; e++) begin
            ahead = ahead + 5'(!group_valid[6*m + 3*h + e]);
          end
          group_shift[5*(6*m + 3*h + c) +: 5] = 5'(2'd3 - rank_offset) + group_half0_gaps[m + h]
                                              + half1_gaps[m] + ahead;
        end
      end
    end
  end

  // Rank register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= '0;
      rank_count <= '0;
    end else begin
      rank_valid <= (step[4] | step[5]) ? group_valid : '0;
      rank_count <= (step[4] | step[5]) ? group_total : '0;
    end
  end

  always_ff @(posedge clk) begin
    rank_hits    <= group_hits;
    rank_shift   <= group_shift;
    rank_group_b <= group_b;
  end

  // --------------------------------------------------------------------------
  // Shift network and word queue
  // --------------------------------------------------------------------------

  logic [16*GROUP-1:0] rank_channel_hits;
  logic [511:0]        window;
  logic [63:0]         head_word;
  logic                word_ready;
  logic                queue_empty;
  logic                send_word;
  logic                send_pad;

  // Channel numbers
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      logic [5:0] channel;
      channel = rank_group_b ? 6'(GROUP + i) : 6'(i);
      rank_channel_hits[16*i +: 16] = {channel, rank_hits[10*i +: 10]};
    end
  end

  hit_shift_network #(
    .WIDTH (GROUP)
  ) u_network (
    .valid  (rank_valid),
    .shift  (rank_shift),
    .hits   (rank_channel_hits),
    .window (window)
  );

  hit_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .window       (window),
    .window_hits  (rank_count),
    .write_limit  (write_budget),
    .write_count  (write_count),
    .take_word    (send_word),
    .take_partial (send_pad),
    .head_word    (head_word),
    .word_ready   (word_ready),
    .partial_hits (partial_hits),
    .queue_empty  (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Header, truncation and loss
  // --------------------------------------------------------------------------

  logic [4:0]             half1_total;
  logic [5:0]             crossing_total;
  logic [7:0]             free_hits;
  logic [5:0]             accepted_hits;
  logic [5:0]             crossing_room;
  logic [8:0]             half0_room;
  logic                   truncate;
  logic [5:0]             header_hits;
  logic                   nonempty;
  logic                   accepted;
  logic                   header_due;
  logic                   new_header;
  logic [7:0]             lost_count;
  logic [2:0]             header_used;
  logic [HEADER_BITS-1:0] new_entry;

  // Hits of the crossing
  always_comb begin
    half1_total = '0;
    for (int p = 0; p < PAIRS; p++) begin
      half1_total = half1_total + 5'(half1_pairs[3*p +: 3]);
    end
  end

  // The room is taken after edge 3 to keep the header cycle short, so it
  // ignores a word sent at edge 4 and can only be smaller than the truth.
  logic [7:0] room_now;

  assign room_now = free_hits - (step[5] ? 8'(accepted_hits) : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_room <= '0;
      half0_room    <= '0;
    end else begin
      crossing_room <= room_now[5:0];
      half0_room    <= 9'(room_now) - 9'(half0_sum);
    end
  end

  // Fit and acceptance
  assign crossing_total = 6'(half0_total) + 6'(half1_total);
  assign truncate       = half0_room[8] || (9'(half1_total) > half0_room);
  assign header_hits    = truncate ? crossing_room : crossing_total;
  assign nonempty       = (half0_total != '0) | (|half1_valid);
  assign accepted       = header_used != 3'd4;
  assign cancel         = step[4] & nonempty & crossing_below & (truncate | ~accepted);
  assign header_due     = step[4] & nonempty & accepted;
  assign new_header     = header_due & ~cancel;

  // The restart bit waits for the first header built after it, since the
  // crossing that carries it may be empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (take_half0 && half_restart) begin
      restart_pending <= 1'b1;
    end else if (new_header) begin
      restart_pending <= 1'b0;
    end
  end

  // Header fields and word
  assign new_entry = {crossing_bunch, header_hits, crossing_stale, crossing_bad,
                      truncate, restart_pending, lost_count, crossing_lag};

  function automatic logic [63:0] header_word(input logic [HEADER_BITS-1:0] entry);
    logic [9:0] stale;
    logic [9:0] bad;
    stale = 10'(entry[18 + LINKS +: LINKS]);
    bad   = 10'(entry[18 +: LINKS]);
    return {HEADER_CODE, entry[HEADER_BITS-1 -: 18], stale, bad,
            entry[17:16], entry[15:8], entry[7:0], 2'b00};
  endfunction

  // Write budget and lost count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_budget <= '0;
      lost_count   <= '0;
    end else begin
      if (step[4]) begin
        write_budget <= new_header ? header_hits : '0;
      end else begin
        write_budget <= write_budget - 6'(write_count);
      end
      if (step[4] && nonempty && !cancel) begin
        if (accepted) begin
          lost_count <= '0;
        end else if (lost_count != 8'hFF) begin
          lost_count <= lost_count + 8'd1;
        end
      end
    end
  end

  // Return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch  <= 1'b0;
      rewind <= 1'b0;
    end else begin
      epoch  <= epoch ^ cancel;
      rewind <= cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel) begin
      rewind_lag <= crossing_lag;
    end
  end

  // Header queue
  logic [HEADER_BITS-1:0] header_store [4];
  logic [1:0]             header_head;
  logic [1:0]             header_tail;
  logic                   header_push;
  logic                   header_pop;
  logic                   send_queued_header;
  logic                   send_due_header;
  logic                   send_new_header;

  assign header_push = new_header & ~send_new_header;
  assign header_pop  = send_queued_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_head <= '0;
      header_tail <= '0;
      header_used <= '0;
    end else begin
      if (header_push) begin
        header_tail <= header_tail + 2'd1;
      end
      if (header_pop) begin
        header_head <= header_head + 2'd1;
      end
      header_used <= header_used + 3'(header_push) - 3'(header_pop);
    end
  end

  // The entry is stored at the free tail slot before the cancel is known,
  // and the tail moves only on a push.
  always_ff @(posedge clk) begin
    if (header_due && !send_due_header) begin
      header_store[header_tail] <= new_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Send selection and output stage
  // --------------------------------------------------------------------------

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        can_send;
  logic        header_waiting;
  logic        hits_in_flight;
  logic        send;
  logic        send_due;
  logic [63:0] pad_mask;
  logic [63:0] send_data;

  // Hits ahead of the pack
  assign hits_in_flight = ((step[3] | step[4]) & |half0_valid)
                        | ((step[4] | step[5]) & |half1_valid)
                        | (step[5] & |hold_valid)
                        | |rank_valid;

  // Send priority
  assign can_send           = ~skid_valid;
  assign header_waiting     = header_used != '0;
  assign send_queued_header = can_send & header_waiting;
  assign send_due_header    = can_send & ~header_waiting & header_due;
  assign send_new_header    = send_due_header & ~cancel;
  assign send_word          = can_send & ~header_waiting & ~header_due & word_ready;

  // Padded word
  assign send_pad = can_send & ~header_waiting & ~header_due & ~word_ready
                  & (partial_hits != '0) & ~out_valid & ~hits_in_flight;

  assign send     = send_queued_header | send_new_header | send_word | send_pad;
  assign send_due = send_queued_header | send_due_header | send_word | send_pad;

  // Send data
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pad_mask[16*l +: 16] = {16{~word_ready && (2'(l) >= partial_hits)}};
    end
  end

  always_comb begin
    if (send_queued_header) begin
      send_data = header_word(header_store[header_head]);
    end else if (send_due_header) begin
      send_data = header_word(new_entry);
    end else begin
      send_data = head_word | pad_mask;
    end
  end

  // The send decision never looks at out_ready, so a word sent while the
  // output register holds goes to the skid register. out_ready reaches only
  // the output register load and the two valid flags. The data registers
  // load on send_due, which leaves the late cancel out of their 128 load
  // enables. A cancelled header is loaded with out_valid low, and no word
  // is sent in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      skid_valid <= 1'b0;
    end else if (~out_valid | out_ready) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        out_data   <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= send;
        if (send_due) begin
          out_data <= send_data;
        end
      end
    end else if (send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_due) begin
      skid_data <= send_data;
    end
  end

  // --------------------------------------------------------------------------
  // Queue accounting and pause
  // --------------------------------------------------------------------------

  logic [2:0] pause_history;
  logic [2:0] headers_in_flight;
  logic [4:0] pending_half;
  logic [8:0] pending_margin;

  // Word reserve after the hits not yet in free_hits

  assign pending_half   = step[3] ? half0_sum
                        : step[4] ? half1_total
                        : 5'd0;
  assign pending_margin = 9'(free_hits) - 9'(QUEUE_HITS - RESERVE_HITS)
                        - (step[4] ? 9'(half0_total) : 9'd0)
                        - (step[5] ? 9'(accepted_hits) : 9'd0);
  // A read granted at edge -1 is seen only after edge 3, so when a read is
  // decided the two granted two and four cycles before it are still unseen.
  // Each counts as a header to come, and one entry is left for the new read.
  assign headers_in_flight = header_used + 3'(step[3] | step[4])
                           + 3'(!pause_history[0]) + 3'(!pause_history[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_hits     <= QUEUE_HITS;
      accepted_hits <= '0;
      pause_request <= 1'b0;
      pause_history <= '0;
    end else begin
      if (step[4]) begin
        accepted_hits <= new_header ? header_hits : '0;
      end
      free_hits <= free_hits
                 - (step[5] ? 8'(accepted_hits) : 8'd0)
                 + (send_word ? 8'd4 : 8'd0)
                 + (send_pad ? 8'(partial_hits) : 8'd0);
      pause_request <= pending_margin[8] | (9'(pending_half) > pending_margin)
                     | (headers_in_flight >= 3'd4);
      pause_history <= {pause_history[1:0], pause_request};
    end
  end

  // --------------------------------------------------------------------------
  // Events and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_event    <= 1'b0;
      word_event      <= 1'b0;
      truncated_event <= 1'b0;
      lost_event      <= 1'b0;
    end else begin
      header_event    <= out_valid & out_ready & (out_data[63:58] == HEADER_CODE);
      word_event      <= out_valid & out_ready & (out_data[63:58] != HEADER_CODE);
      truncated_event <= new_header & truncate;
      lost_event      <= step[4] & nonempty & ~accepted & ~cancel;
    end
  end

  // Registered to keep it off the read decision's path. It only starts
  // reading after an enable, and it misses reads of the last two decisions,
  // which is safe because an enable waits anyway and a cancel leaves at
  // least 20 words queued or accepted, which outlast any owed reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= (step == '0) & (header_used == '0) & queue_empty & ~out_valid & ~skid_valid;
    end
  end

endmodule
