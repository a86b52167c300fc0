// ----------------------------------------------------------------------------
// manatee_evb_tb.sv  Self-checking testbench of manatee_evb
// ----------------------------------------------------------------------------

module manatee_evb_tb;

  import evb_model_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                  clk       = 1'b0;
  logic                  rst_n     = 1'b1;
  logic                  bc0       = 1'b0;
  logic [48*LINKS-1:0]   link_data = '0;
  logic [63:0]           out_data;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic                  pclk      = 1'b0;
  logic                  presetn   = 1'b1;
  logic                  psel      = 1'b0;
  logic                  penable   = 1'b0;
  logic                  pwrite    = 1'b0;
  logic [11:0]           paddr     = '0;
  logic [31:0]           pwdata    = '0;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic                  scan_en   = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [3:0]            scan_in   = '0;
  logic [3:0]            scan_out;

  manatee_evb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc0       (bc0),
    .link_data (link_data),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string     test_name   = "workload";
  bit        verbose     = 1'b0;
  int        seed        = 1;
  real       clk_period  = 12.475;
  int        errors      = 0;
  longint    cycle       = 0;
  real       cycle_ns    = 0.0;
  real       cycle_step  = 12.475;
  evb_model  model       = new();

  function automatic void fail(string message);
    if (errors >= 25)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 25) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = !clk;
  end

  initial begin
    #3.1;
    forever #20.0 pclk = !pclk;
  end

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // Own generators keep the stimulus independent of how a simulator seeds
  // $urandom. Stream 0 feeds the links, stream 1 everything else.
  bit [63:0] stream_state [2] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03};

  function automatic int unsigned draw(int stream);
    bit [63:0] x;

    x = stream_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    stream_state[stream] = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int below(int stream, int limit);
    return (limit <= 0) ? 0 : int'(draw(stream) % limit);
  endfunction

  function automatic int poisson(int stream, real mean);
    real u;
    real p;
    real s;
    int  k;

    u = real'(draw(stream)) / 4294967296.0;
    p = $exp(-mean);
    s = p;
    k = 0;
    while (u > s && k < CHANNELS) begin
      k++;
      p = p * mean / k;
      s = s + p;
    end
    return k;
  endfunction

  // ==========================================================================
  // Link world
  // ==========================================================================

  typedef enum int {
    LINK_IDLE,
    LINK_FRAMES,
    LINK_GARBAGE
  } link_mode_t;

  typedef enum int {
    ERROR_NONE,
    ERROR_CRC,
    ERROR_FRAMING,
    ERROR_MISSING,
    ERROR_CAPID,
    ERROR_LATE,
    ERROR_EARLY,
    ERROR_MARKER,
    ERROR_UNMARKED,
    ERROR_BEHIND
  } error_kind_t;

  typedef enum int {
    PLAN_QUIET,
    PLAN_POISSON,
    PLAN_ALTERNATE,
    PLAN_DENSE,
    PLAN_BURSTS,
    PLAN_SPARSE,
    PLAN_SWEEP,
    PLAN_CHANNEL,
    PLAN_SCRIPT,
    PLAN_STEADY,
    PLAN_BEAT
  } plan_mode_t;

  link_mode_t  link_mode       [LINKS];
  int          link_delay      [LINKS];
  bit [1:0]    link_capid      [LINKS];
  bit          link_start      [LINKS];
  int          link_late       [LINKS];
  bit          link_second_due [LINKS];
  bit [47:0]   link_second     [LINKS];
  int          error_plan      [longint];
  int          error_param     [longint];
  bit          late_sent       [longint];

  bit          world_running   = 1'b0;
  longint      world_crossing  = 2 * BUNCHES;
  bit          world_phase     = 1'b0;
  int          orbit_request   = 0;
  bit          stray_bc0       = 1'b0;
  int          short_orbit     = 0;

  plan_mode_t  plan_mode       = PLAN_QUIET;
  real         plan_mean       = 4.0;
  int          mark_every      = 8;
  longint      sweep_start     = 0;
  bit          mark_all        = 1'b0;
  bit [LINKS-1:0] hit_links    = '1;
  int          plan_channel    = 0;
  int          steady_hits     = CHANNELS;
  longint      steady_from     = 0;
  longint      steady_to       = 0;
  longint      beat_from       = NEVER;
  int          script_half0    [longint];
  int          script_half1    [longint];
  bit [7:0]    plan_charge     [1024][CHANNELS];
  longint      plan_bunch      [1024];

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      link_mode[k]       = LINK_IDLE;
      link_delay[k]      = 1;
      link_capid[k]      = 2'd0;
      link_start[k]      = 1'b0;
      link_late[k]       = 0;
      link_second_due[k] = 1'b0;
      link_second[k]     = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      plan_bunch[i] = -1;
    end
  end

  function automatic longint error_key(int k, longint x);
    return longint'(k) * (longint'(1) << 40) + x;
  endfunction

  function automatic void schedule_error(int k, longint x, error_kind_t kind, int param);
    error_plan[error_key(k, x)]  = kind;
    error_param[error_key(k, x)] = param;
  endfunction

  // Error storm: one kind per link in every crossing from storm_from on,
  // apart from one on-time frame in every STORM_PERIOD crossings, which
  // clears the consecutive-error count below a LOCK_LOSS of 255. While
  // orbits are cut short, the frame of bunch 0 is spared instead, so that
  // every link regains lock on it in each orbit.
  localparam int STORM_PERIOD = 255;

  // Beat: channel 0 gives a hit in every crossing, and every channel in
  // BEAT_LENGTH crossings from beat_from on
  localparam int BEAT_LENGTH  = 3;
  localparam int BEAT_CHARGE  = 200;

  bit          storm_on        = 1'b0;
  longint      storm_from      = 0;
  error_kind_t storm_kind      [LINKS];

  function automatic error_kind_t error_at(int k, longint x);
    if (error_plan.exists(error_key(k, x)))
      return error_kind_t'(error_plan[error_key(k, x)]);
    if (storm_on && x >= storm_from && short_orbit > 0)
      return (bunch_of(x - link_delay[k]) == 0) ? ERROR_NONE : storm_kind[k];
    if (storm_on && x >= storm_from && (x - storm_from) % STORM_PERIOD != STORM_PERIOD - 1)
      return storm_kind[k];
    return ERROR_NONE;
  endfunction

  function automatic int hits_for_bunch(longint b);
    case (plan_mode)
      PLAN_POISSON:   return poisson(0, plan_mean);
      PLAN_ALTERNATE: return (b % 2 == 0) ? 3 : 5;
      PLAN_DENSE: begin
        case (b % 12)
          0:       return 9;
          1:       return 1;
          4:       return 12;
          5:       return 1;
          8:       return 15;
          9:       return 1;
          10:      return 1;
          default: return 0;
        endcase
      end
      PLAN_BURSTS:    return (b % 100 < 6) ? 12 : poisson(0, plan_mean);
      PLAN_SPARSE:    return (b % 9 == 0) ? 2 : 0;
      PLAN_STEADY:    return (b >= steady_from && b < steady_to) ? steady_hits : 0;
      PLAN_BEAT:      return (b >= beat_from && b < beat_from + BEAT_LENGTH) ? CHANNELS : 0;
      PLAN_SWEEP:     return (b >= sweep_start && (b < sweep_start + 4 ||
                              (b >= sweep_start + 60 && (b - sweep_start) % 20 == 0))) ? 2 : 0;
      default:        return 0;
    endcase
  endfunction

  function automatic bit [7:0] ped_byte(int n, int capid);
    bit [31:0] word;

    word = model.pedestal[n];
    return word[8 * capid +: 8];
  endfunction

  // A channel whose pedestal plus threshold lies above its skip floor, so
  // that a charge between them marks the slot without giving a hit
  function automatic int roomy_channel(longint b);
    int first;

    first = below(0, CHANNELS);
    for (int i = 0; i < CHANNELS; i++) begin
      int n;
      int k;
      int capid;

      n     = (first + i) % CHANNELS;
      k     = n / 6;
      capid = (bunch_of(b) + link_capid[k]) % 4;
      if (ped_byte(n, capid) + model.threshold[n] > model.skip_floor[k])
        return n;
    end
    return -1;
  endfunction

  // Channels 0 to 2 of each link are read in half 0, 3 to 5 in half 1
  function automatic void pick_in_half(int pool [$], int half, int count, ref bit chosen [CHANNELS]);
    int candidates [$];

    foreach (pool[i])
      if ((pool[i] % 6) / 3 == half)
        candidates.push_back(pool[i]);
    for (int i = 0; i < count && candidates.size() > 0; i++) begin
      int pick;

      pick = below(0, candidates.size());
      chosen[candidates[pick]] = 1'b1;
      candidates.delete(pick);
    end
  endfunction

  // Charges of every channel for one bunch, drawn once for all links. Now
  // and then one channel without a hit is given a charge above its skip
  // floor, which marks the slot without giving a hit.
  function automatic void make_plan(longint b);
    int  slot;
    int  wanted;
    int  marked;
    int  pool [$];
    bit  chosen [CHANNELS];

    slot = int'(b % 1024);
    plan_bunch[slot] = b;
    wanted = hits_for_bunch(b);
    marked = -1;
    if (plan_mode != PLAN_QUIET && mark_every > 0 && below(0, mark_every) == 0)
      marked = below(0, CHANNELS);
    if (mark_all)
      marked = roomy_channel(b);

    for (int n = 0; n < CHANNELS; n++) begin
      chosen[n] = 1'b0;
      if (hit_links[n / 6])
        pool.push_back(n);
    end
    if (plan_mode == PLAN_CHANNEL) begin
      chosen[plan_channel] = 1'b1;
      wanted = 0;
    end
    if (plan_mode == PLAN_BEAT)
      chosen[0] = 1'b1;
    if (plan_mode == PLAN_SCRIPT) begin
      pick_in_half(pool, 0, script_half0.exists(b) ? script_half0[b] : 0, chosen);
      pick_in_half(pool, 1, script_half1.exists(b) ? script_half1[b] : 0, chosen);
      wanted = 0;
    end
    for (int i = 0; i < wanted && pool.size() > 0; i++) begin
      int pick;

      pick = below(0, pool.size());
      chosen[pool[pick]] = 1'b1;
      pool.delete(pick);
    end

    for (int k = 0; k < LINKS; k++) begin
      int          capid;
      bit          forced;
      error_kind_t kind;

      capid  = (bunch_of(b) + link_capid[k]) % 4;
      kind   = error_at(k, b + link_delay[k] + link_late[k]);
      forced = kind == ERROR_CRC || kind == ERROR_CAPID || kind == ERROR_MISSING;
      for (int c = 0; c < 6; c++) begin
        int n;
        int ped;
        int thr;
        int quiet;

        n     = 6 * k + c;
        ped   = ped_byte(n, capid);
        thr   = model.threshold[n];
        quiet = (ped + thr < model.skip_floor[k]) ? ped + thr : model.skip_floor[k];
        if (chosen[n] || forced)
          plan_charge[slot][n] = 8'(ped + thr + 1 + below(0, 255 - ped - thr));
        else if (n == marked && ped + thr > quiet)
          plan_charge[slot][n] = 8'(quiet + 1 + below(0, ped + thr - quiet));
        else
          plan_charge[slot][n] = 8'(below(0, quiet + 1));
      end
    end
    if (plan_mode == PLAN_BEAT)
      plan_charge[slot][0] = 8'(BEAT_CHARGE);
  endfunction

  function automatic bit [95:0] build_frame(int k, longint x);
    longint      expected;
    longint      bunch;
    int          slot;
    int          lateness;
    bit [7:0]    counter;
    bit [59:0]   channels;
    bit [95:0]   frame;
    bit [1:0]    capid;
    error_kind_t kind;

    kind     = error_at(k, x);
    expected = x - link_delay[k];
    lateness = link_late[k];
    if (kind == ERROR_LATE || kind == ERROR_BEHIND)
      lateness = error_param[error_key(k, x)];
    bunch   = expected - lateness;
    counter = 8'(bunch_of(bunch));
    if (lateness > 0)
      late_sent[error_key(k, bunch)] = 1'b1;
    if (kind == ERROR_EARLY) begin
      counter = 8'(bunch_of(expected) + 1);
      bunch   = expected - 255;
    end

    slot = int'(bunch % 1024);
    if (plan_bunch[slot] != bunch)
      make_plan(bunch);

    capid = 2'((bunch_of(bunch) + link_capid[k]) % 4);
    for (int c = 0; c < 6; c++)
      channels[59 - 10 * c -: 10] = {capid, plan_charge[slot][6 * k + c]};
    if (kind == ERROR_CAPID)
      channels[59 - 10 * 4 -: 2] = capid + 2'd1;

    // A late copy carries the largest charge in every channel, so that it
    // gives hits wherever it lands.
    if (kind == ERROR_LATE)
      for (int c = 0; c < 6; c++)
        channels[59 - 10 * c - 2 -: 8] = 8'hFF;

    frame = make_frame((bunch_of(bunch) == 0 || kind == ERROR_MARKER) && kind != ERROR_UNMARKED,
                       counter, channels);
    if (kind == ERROR_CRC)
      frame[0] = !frame[0];
    return frame;
  endfunction

  function automatic bit [47:0] link_word(int k, longint x, bit p);
    bit [95:0]   frame;
    bit [47:0]   word;
    bit [31:0]   noise;
    error_kind_t kind;

    case (link_mode[k])
      LINK_GARBAGE: begin
        link_second_due[k] = 1'b0;
        word = {draw(0), draw(0)};
        return word;
      end
      LINK_IDLE: begin
        link_second_due[k] = 1'b0;
        return 48'd0;
      end
      default: ;
    endcase

    if (!world_running || orbit_request > 0) begin
      link_second_due[k] = 1'b0;
      return 48'd0;
    end

    if (p == link_start[k]) begin
      kind = error_at(k, x);
      if (kind == ERROR_MISSING) begin
        link_second_due[k] = 1'b0;
        return 48'd0;
      end
      frame = build_frame(k, x);
      link_second[k]     = frame[47:0];
      link_second_due[k] = 1'b1;
      if (kind == ERROR_FRAMING) begin
        noise          = draw(0);
        link_second[k] = {1'b1, noise[14:0], draw(0)};
      end
      return frame[95:48];
    end

    if (link_second_due[k]) begin
      link_second_due[k] = 1'b0;
      return link_second[k];
    end
    return 48'd0;
  endfunction

  // ==========================================================================
  // Output receiver
  // ==========================================================================

  typedef struct packed {
    longint                bunch;
    longint                read;
    int                    count;
    bit                    truncated;
    int                    pointer;
    bit [CHANNELS-1:0]     possible;
    bit [CHANNELS-1:0]     certain;
    bit [CHANNELS-1:0][15:0] word_a;
    bit [CHANNELS-1:0][15:0] word_b;
  } expect_entry_t;

  expect_entry_t expected [$];

  // Hits of one crossing leave in increasing channel number
  function automatic int hit_rank(int n);
    return n;
  endfunction

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW,
    READY_TOGGLE
  } ready_mode_t;

  ready_mode_t ready_mode        = READY_HIGH;
  int          ready_low_percent = 20;
  longint      toggle_from       = 0;
  longint      last_ready_low    = 0;

  bit          expect_restart    = 1'b1;
  bit          restart_after_enable = 1'b0;
  bit          have_previous     = 1'b0;
  longint      previous_bunch    = 0;
  longint      previous_read     = 0;
  int          previous_lag      = 0;
  bit          lag_exact         = 1'b0;
  bit          restart_was_enable = 1'b0;
  longint      enable_first_lo   = 0;
  longint      enable_first_hi   = 0;
  // Header period and the last return that its headers show
  int          period_lag        = 0;
  bit          return_known      = 1'b0;
  longint      return_bunch      = 0;
  longint      return_decided    = 0;
  int          return_lag        = 0;
  int          returns_seen      = 0;
  int          restarts_seen     = 0;
  longint      restart_crossing  = 0;

  // Disables, one record for each of the last two enable periods: the
  // boundaries whose decisions can first see the disable, the highest lag
  // that STATUS shows once reading has stopped, and the latency and lag
  // limit that the period read with. Headers belong to the period of the
  // last enable from its first header on.
  int          enables_made      = 0;
  int          header_period     = 0;
  bit          disable_made  [2] = '{1'b0, 1'b0};
  longint      disable_lo    [2];
  longint      disable_hi    [2];
  bit          disable_top_known [2] = '{1'b0, 1'b0};
  int          disable_top   [2];
  int          disable_latency [2];
  int          disable_limit [2];
  bit          lag_synced        = 1'b0;
  int          lag_checked       = 0;
  int          sweeps_replayed   = 0;
  bit          skip_tested [SLOTS];
  int          skip_slots        = 0;
  bit [63:0]   held_word         = '0;
  bit          held_valid        = 1'b0;
  longint      word_first_seen   = 0;
  bit          core_reset_seen   = 1'b0;

  // Statistics since the last clear
  int          seen_headers      = 0;
  int          seen_words        = 0;
  int          seen_hits         = 0;
  int          seen_truncated    = 0;
  int          seen_lost_field   = 0;
  int          lost_min          = 0;
  int          lost_max          = 0;
  int          highest_header_lag = 0;
  int          delay_count [16];
  int          delay_highest     = 0;
  bit          measure           = 1'b0;
  longint      measure_first_cycle = -1;
  longint      measure_first_bunch = 0;
  int          measure_lag       = -1;
  longint      measure_last_cycle = -1;
  longint      measure_last_bunch = 0;
  int          stale_checked_late = 0;
  int          late_reads [LINKS];
  bit          log_headers       = 1'b0;
  bit [63:0]   header_log [longint];
  longint      header_seen [longint];
  longint      header_order [$];
  int          owed_after_enable = 0;
  longint      last_word_cycle   = 0;
  longint      quiet_from        = 0;

  function automatic void clear_statistics();
    seen_headers       = 0;
    seen_words         = 0;
    seen_hits          = 0;
    seen_truncated     = 0;
    seen_lost_field    = 0;
    lost_min           = 0;
    lost_max           = 0;
    highest_header_lag = 0;
    delay_highest      = 0;
    for (int i = 0; i < 16; i++)
      delay_count[i] = 0;
    for (int s = 0; s < SLOTS; s++)
      skip_tested[s] = 1'b0;
    skip_slots = 0;
  endfunction

  function automatic void finish_entry(expect_entry_t e);
    for (int r = e.pointer; r < CHANNELS; r++)
      if (e.certain[r] && !e.truncated)
        fail($sformatf("bunch %0d: hit of channel %0d never came", bunch_of(e.bunch), r));
  endfunction

  function automatic void take_hit(bit [15:0] hit);
    expect_entry_t e;
    int            n;
    int            r;

    if (expected.size() == 0) begin
      fail($sformatf("hit %04h with no header waiting for it", hit));
      return;
    end
    e = expected[0];
    n = hit[15:10];
    if (n >= CHANNELS) begin
      fail($sformatf("hit %04h names channel %0d", hit, n));
      return;
    end
    r = hit_rank(n);
    if (r < e.pointer) begin
      fail($sformatf("bunch %0d: hit %04h out of channel order", bunch_of(e.bunch), hit));
    end else begin
      for (int i = e.pointer; i < r; i++)
        if (e.certain[i] && !e.truncated)
          fail($sformatf("bunch %0d: hit of channel %0d missing before %04h", bunch_of(e.bunch), i, hit));
      if (!e.possible[r])
        fail($sformatf("bunch %0d: unexpected hit %04h", bunch_of(e.bunch), hit));
      else if (hit != e.word_a[r] && hit != e.word_b[r])
        fail($sformatf("bunch %0d: hit %04h, expected %04h", bunch_of(e.bunch), hit, e.word_a[r]));
      e.pointer = r + 1;
    end
    e.count--;
    seen_hits++;
    if (e.count == 0) begin
      finish_entry(e);
      void'(expected.pop_front());
    end else begin
      expected[0] = e;
    end
  endfunction

  function automatic void take_hit_word(bit [63:0] word);
    bit padded;

    seen_words++;
    padded = 1'b0;
    for (int j = 0; j < 4; j++) begin
      bit [15:0] hit;

      hit = word[16 * j +: 16];
      if (hit == 16'hFFFF) begin
        padded = 1'b1;
      end else if (padded) begin
        fail($sformatf("hit word %016h has a hit after padding", word));
      end else begin
        take_hit(hit);
      end
    end
    if (word == '1)
      fail("hit word holds padding only");
    if (padded && expected.size() != 0)
      fail($sformatf("padded word %016h while %0d hits are still due", word, expected[0].count));
  endfunction

  // Replay the read decisions since the previous header. Each boundary
  // skips an unmarked slot while the lag is above 0, and reads otherwise.
  function automatic void follow_skips(longint bunch, int lag);
    longint crossing;
    int     now_lag;

    crossing = previous_bunch + model.read_latency + previous_lag + 1;
    now_lag  = previous_lag;
    for (int i = 0; i < 1000; i++) begin
      longint r;

      r = crossing - model.read_latency - now_lag;
      if (now_lag > 0 && model.marked(r) == 2)
        return;
      if (now_lag > 0 && model.marked(r) == 0) begin
        if (!skip_tested[bunch_of(r) % SLOTS])
          skip_slots++;
        skip_tested[bunch_of(r) % SLOTS] = 1'b1;
        r++;
        now_lag--;
      end
      if (r >= bunch) begin
        if (r != bunch || now_lag != lag)
          fail($sformatf("bunch %0d read at lag %0d, skips of unmarked slots give bunch %0d at lag %0d",
                         bunch_of(bunch), lag, bunch_of(r), now_lag));
        lag_checked++;
        if (plan_mode == PLAN_SWEEP && lag > 0)
          sweeps_replayed++;
        return;
      end
      crossing++;
    end
  endfunction

  // Lost crossings between two reads, as a range. Only a crossing read at
  // a lag at or above the limit can be lost. A crossing that must give hits
  // and can only have been read below the limit counts as missing.
  function automatic void gap_losses(longint from_bunch, longint to_bunch, longint from_read,
                                     longint to_read, int latency, int limit, output int least,
                                     output int most, output int missing, output longint first_missing);
    least         = 0;
    most          = 0;
    missing       = 0;
    first_missing = -1;
    for (longint u = from_bunch + 1; u < to_bunch; u++) begin
      longint      lo;
      longint      hi;
      longint      earliest;
      longint      at_limit;
      prediction_t early;
      prediction_t limit;
      prediction_t late;

      earliest = model.cycle_of_crossing(u + latency) + 3;
      lo = (earliest > from_read) ? earliest : from_read;
      hi = to_read;
      if (u + latency + limit + RETURN_EXCESS < model.crossing) begin
        longint latest;

        latest = model.cycle_of_crossing(u + latency + limit + RETURN_EXCESS) + 3;
        if (latest < hi)
          hi = latest;
      end
      if (lo > hi)
        lo = hi;

      at_limit = NEVER;
      if (u + latency + limit < model.crossing)
        at_limit = model.cycle_of_crossing(u + latency + limit) + 3;
      if (at_limit > hi) begin
        early = model.predict(u, lo);
        late  = model.predict(u, hi);
        if (!prediction_can_be_empty(early) && !prediction_can_be_empty(late)) begin
          if (missing == 0)
            first_missing = u;
          missing++;
        end
        continue;
      end
      if (at_limit < lo)
        at_limit = lo;

      // Lost for certain only when it gives hits whenever it is read
      early = model.predict(u, lo);
      limit = model.predict(u, at_limit);
      late  = model.predict(u, hi);
      if (!prediction_can_be_empty(early) && !prediction_can_be_empty(limit) && !prediction_can_be_empty(late))
        least++;
      if (prediction_can_be_full(limit) || prediction_can_be_full(late))
        most++;
    end
  endfunction

  // Cycle in which the port shows phase 0 of crossing x, within the
  // running count
  function automatic longint phase0_cycle(longint x);
    return cycle + (model.phase ? 0 : 1) + 2 * (x - model.crossing);
  endfunction

  // First crossing boundary whose read decision comes after a write taken
  // at the edge that ends cycle taken. The decision of boundary x is made
  // at the edge that ends cycle phase0_cycle(x) + 1, and sees a write that
  // the core took at an earlier edge.
  function automatic longint first_decision_after(longint taken);
    longint x;

    x = model.crossing;
    while (phase0_cycle(x - 1) + 1 > taken)
      x--;
    while (phase0_cycle(x) + 1 <= taken)
      x++;
    return x;
  endfunction

  // Bounds of the last crossing read before a disable whose first decision
  // is at boundary x. Reading stops there, apart from the reads owed to a
  // return, which end with that crossing. The lag at x - 1 is at most the
  // highest lag of the period, so the crossing is at least bunch
  // x - 2 - L - highest and at most x - 1 - L. A return that a header
  // shows pins it closer. Of the three decisions after the cancelled read,
  // only those below the limit can pause, and the reads after the return
  // are of consecutive bunches at the returned lag.
  function automatic void tail_bounds(int period, output longint least_bunch, output longint most_bunch);
    longint off_lo;
    longint off_hi;
    int     top;
    int     spare;
    int     step;
    longint lowest;
    longint highest;

    off_lo      = disable_lo[period];
    off_hi      = disable_hi[period];
    top         = disable_top_known[period] ? disable_top[period] : disable_limit[period] + RETURN_EXCESS;
    if (top < period_lag)
      top = period_lag;
    least_bunch = off_lo - 2 - disable_latency[period] - top;
    most_bunch  = off_hi - 1 - disable_latency[period];
    if (!return_known || return_decided >= off_lo || off_hi - return_decided > CANCEL_SEEN + 1 + RETURN_READS)
      return;

    // A skip reads one bunch further, but never a crossing with a hit
    spare = disable_limit[period] - return_lag;
    step  = 1;
    for (int i = 1; i < CANCEL_SEEN; i++)
      if (prediction_can_be_empty(model.predict(return_bunch + i, model.cycle_of_crossing(return_decided) + 3)))
        step = 2;

    lowest  = NEVER;
    highest = -NEVER;
    for (longint x = off_lo; x <= off_hi; x++) begin
      longint offset;
      longint early;
      longint late;
      longint reads;

      offset = x - return_decided;
      if (offset <= CANCEL_SEEN + 1) begin
        reads = (offset - 1 < CANCEL_SEEN - 1) ? offset - 1 : CANCEL_SEEN - 1;
        early = return_bunch + ((reads > spare) ? reads - spare : 0);
        late  = return_bunch + step * reads;
      end else begin
        reads = offset - CANCEL_SEEN - 2;
        early = return_bunch + ((CANCEL_SEEN - 1 > spare) ? CANCEL_SEEN - 1 - spare : 0);
        late  = return_bunch + step * (CANCEL_SEEN - 1);
        if (early < return_bunch + reads)
          early = return_bunch + reads;
        if (late < return_bunch + reads)
          late = return_bunch + reads;
      end
      if (early < lowest)
        lowest = early;
      if (late > highest)
        highest = late;
    end
    if (lowest > least_bunch)
      least_bunch = lowest;
    if (highest < most_bunch)
      most_bunch = highest;
  endfunction

  // The first header after an enable closes the tail of the disable before
  // it. Every crossing with hits up to the last one read before the
  // disable gave a header, or was read at or above the limit and lost, and
  // this header counts the losses. No header comes from a read past it.
  function automatic void check_tail(int period, longint from, longint from_read, int bunch12, int lost);
    longint least_bunch;
    longint most_bunch;
    longint read_hi;
    longint first_missing;
    longint unused_bunch;
    int     least;
    int     most;
    int     missing;
    int     unused;

    tail_bounds(period, least_bunch, most_bunch);
    read_hi = cycle;
    if (disable_hi[period] + CANCEL_SEEN + 1 + RETURN_READS < model.crossing)
      read_hi = model.cycle_of_crossing(disable_hi[period] + CANCEL_SEEN + 1 + RETURN_READS) + 3;
    if (from > most_bunch)
      fail($sformatf("bunch %0d gave a header after a disable, reading must stop by bunch %0d",
                     bunch_of(from), bunch_of(most_bunch)));
    gap_losses(from, least_bunch + 1, from_read, read_hi, disable_latency[period], disable_limit[period], least,
               unused, missing, first_missing);
    gap_losses(from, most_bunch + 1, from_read, read_hi, disable_latency[period], disable_limit[period], unused,
               most, unused, unused_bunch);
    if (missing != 0)
      fail($sformatf("%0d crossings with hits read before a disable from bunch %0d on gave no header, all read below the lag limit",
                     missing, bunch_of(first_missing)));
    if (lost < ((least < 255) ? least : 255) || lost > ((most < 255) ? most : 255))
      fail($sformatf("header of bunch %0d after an enable counts %0d lost crossings, expected %0d to %0d for bunches %0d to %0d read before the disable",
                     bunch12, lost, least, most, bunch_of(from + 1), bunch_of(least_bunch)));
    lost_min += least;
    lost_max += most;

    // A return above the limit that no header showed lost its crossing
    if (disable_top_known[period]) begin
      if (disable_top[period] < period_lag)
        fail($sformatf("STATUS highest lag %0d after a disable, below the header lag %0d", disable_top[period],
                       period_lag));
      else if (disable_top[period] > disable_limit[period] && disable_top[period] > period_lag && lost == 0)
        fail($sformatf("STATUS highest lag %0d after a disable, but no header showed it and none counts a lost crossing",
                       disable_top[period]));
    end
  endfunction

  function automatic void take_header(bit [63:0] word, longint first_seen);
    int            bunch12;
    int            count;
    bit [LINKS-1:0] stale;
    bit [LINKS-1:0] bad;
    bit            truncated;
    bit            restart;
    int            lost;
    int            lag;
    longint        newest;
    longint        bunch;
    longint        read_cycle;
    longint        delay;
    prediction_t   p;
    expect_entry_t e;
    int            mandatory;
    int            possible;
    bit            had_headers;
    bit            owed_late;
    longint        last_bunch;
    longint        last_read;

    had_headers = have_previous;
    last_bunch  = previous_bunch;
    last_read   = previous_read;
    bunch12   = word[57:46];
    count     = word[45:40];
    stale     = word[30 +: LINKS];
    bad       = word[20 +: LINKS];
    truncated = word[19];
    restart   = word[18];
    lost      = word[17:10];
    lag       = word[9:2];
    seen_headers++;

    if (word[1:0] != 2'b00)
      fail($sformatf("header %016h has reserved bits set", word));
    if (word[39:30] >> LINKS != 0 || word[29:20] >> LINKS != 0)
      fail($sformatf("header %016h flags links above the last", word));
    if (bunch12 >= BUNCHES) begin
      fail($sformatf("header %016h names bunch %0d", word, bunch12));
      return;
    end
    // A header with no restart bit after an enable belongs to the period
    // before, as a crossing still queued or an owed read that the enable
    // waits for
    owed_late = expect_restart && restart_after_enable && !restart && have_previous &&
                enables_made - header_period == 1 && disable_made[header_period % 2];
    if (owed_late) begin
      owed_after_enable++;
      enable_first_hi = NEVER;
    end
    if (restart != expect_restart && !owed_late)
      fail($sformatf("header of bunch %0d: restart %0b, expected %0b", bunch12, restart, expect_restart));
    if (expect_restart && restart_after_enable && restart && expected.size() != 0)
      fail($sformatf("restart after an enable while %0d headers still wait for hits", expected.size()));
    restart_was_enable = 1'b0;
    if (expect_restart && !owed_late) begin
      expected.delete();
      have_previous      = 1'b0;
      restart_was_enable = restart_after_enable;
      model.start_reading();
    end
    if (!owed_late) begin
      expect_restart       = 1'b0;
      restart_after_enable = 1'b0;
    end
    if (lag > model.read_lag_limit + RETURN_EXCESS)
      fail($sformatf("header lag %0d above the lag limit %0d plus %0d", lag, model.read_lag_limit, RETURN_EXCESS));

    newest     = model.crossing - model.read_latency - lag;
    bunch      = newest - ((newest - bunch12) % BUNCHES + BUNCHES) % BUNCHES;
    read_cycle = model.cycle_of_crossing(bunch + model.read_latency + lag) + 3;
    delay      = first_seen - read_cycle;

    if (lag > highest_header_lag)
      highest_header_lag = lag;
    if (log_headers) begin
      header_log[bunch]  = word;
      header_seen[bunch] = first_seen;
      header_order.push_back(bunch);
    end
    if (truncated) begin
      seen_truncated++;
      if (lag < model.read_lag_limit)
        fail($sformatf("bunch %0d truncated at lag %0d, below the limit %0d", bunch12, lag, model.read_lag_limit));
    end
    seen_lost_field += lost;

    // Timing
    if (delay < 5)
      fail($sformatf("header of bunch %0d %0d cycles after its read", bunch12, delay));
    if (last_ready_low < read_cycle - 20) begin
      if (delay > 6)
        fail($sformatf("header of bunch %0d %0d cycles after its read, limit 6", bunch12, delay));
      if (delay >= 0 && delay < 16)
        delay_count[delay]++;
      if (delay > delay_highest)
        delay_highest = int'(delay);
    end

    if (measure) begin
      if (measure_first_cycle < 0) begin
        measure_first_cycle = first_seen;
        measure_first_bunch = bunch;
        measure_lag         = lag;
      end else if (lag == measure_lag) begin
        measure_last_cycle = first_seen;
        measure_last_bunch = bunch;
      end
    end

    // Skips, with no pause possible, follow from the slot marks alone
    if (lag_exact && lag_synced && have_previous)
      follow_skips(bunch, lag);
    lag_synced = lag_exact;

    // Order and losses
    if (restart_was_enable) begin
      if (had_headers && enables_made - header_period == 1 && disable_made[header_period % 2])
        check_tail(header_period % 2, last_bunch, last_read, bunch12, lost);
      disable_made[header_period % 2] = 1'b0;
      header_period = enables_made;
    end else if (have_previous) begin
      int     least;
      int     most;
      int     missing;
      longint first_missing;

      if (bunch <= previous_bunch) begin
        fail($sformatf("header of bunch %0d out of crossing order", bunch12));
      end else begin
        gap_losses(previous_bunch, bunch, previous_read, read_cycle, model.read_latency, model.read_lag_limit,
                   least, most, missing, first_missing);
        if (missing != 0)
          fail($sformatf("%0d crossings with hits from bunch %0d on gave no header before bunch %0d, all read below the lag limit",
                         missing, bunch_of(first_missing), bunch12));
        lost_min += least;
        lost_max += most;
        if (lost < ((least < 255) ? least : 255) || lost > ((most < 255) ? most : 255))
          fail($sformatf("header of bunch %0d counts %0d lost crossings, expected %0d to %0d",
                         bunch12, lost, least, most));
      end
    end else if (lost != 0) begin
      fail($sformatf("first header counts %0d lost crossings", lost));
    end

    // Returns
    // Only a return takes the lag above the limit. The first header after it
    // is that of the crossing read again, unless that one was lost, and the
    // crossing was first read five boundaries earlier at a lag lower by 5.
    if (!have_previous) begin
      period_lag       = lag;
      return_known     = 1'b0;
      restart_crossing = bunch + model.read_latency + lag;
      restarts_seen++;
    end else if (lag > model.read_lag_limit && lag > previous_lag && lost == 0) begin
      return_known   = 1'b1;
      return_bunch   = bunch;
      return_lag     = lag - RETURN_LAG;
      return_decided = bunch + model.read_latency + return_lag;
      returns_seen++;
    end
    if (lag > period_lag)
      period_lag = lag;

    // Slots that the read has passed lose their marks
    if (have_previous) begin
      for (longint u = previous_bunch + 1; u <= bunch; u++)
        model.pass_slot(u, 1'b1);
    end else begin
      for (longint u = enable_first_lo; u <= bunch; u++)
        model.pass_slot(u, u > enable_first_hi || u == bunch);
    end
    have_previous  = 1'b1;
    previous_bunch = bunch;
    previous_read  = read_cycle;
    previous_lag   = lag;

    // Content
    p = model.predict(bunch, read_cycle);
    e = '0;
    e.bunch     = bunch;
    e.read      = read_cycle;
    e.count     = count;
    e.truncated = truncated;
    for (int k = 0; k < LINKS; k++) begin
      bit good_only;

      if (stale[k] && bad[k]) begin
        fail($sformatf("bunch %0d: link %0d both stale and bad", bunch12, k));
        continue;
      end
      if (stale[k]) begin
        if (!p.can_stale[k])
          fail($sformatf("bunch %0d: link %0d reported stale", bunch12, k));
        continue;
      end
      if (bad[k]) begin
        if (!p.can_bad[k])
          fail($sformatf("bunch %0d: link %0d reported bad", bunch12, k));
        continue;
      end
      if (!p.can_good[k] && !p.can_disabled[k]) begin
        fail($sformatf("bunch %0d: link %0d not flagged, stale %0b bad %0b expected",
                       bunch12, k, p.can_stale[k], p.can_bad[k]));
        continue;
      end
      good_only = p.can_good[k] && !p.can_disabled[k];
      if (!p.can_good[k])
        continue;
      if (late_sent.exists(error_key(k, bunch)))
        late_reads[k]++;
      for (int c = 0; c < 6; c++) begin
        int n;
        int r;

        n = 6 * k + c;
        r = hit_rank(n);
        e.possible[r] = p.candidate[n].possible;
        e.certain[r]  = p.candidate[n].certain && good_only;
        e.word_a[r]   = p.candidate[n].word_a;
        e.word_b[r]   = p.candidate[n].word_b;
      end
    end

    mandatory = $countones(e.certain);
    possible  = $countones(e.possible);
    if (bunch_of(bunch) >= 3328 && bunch_of(bunch) <= 3563)
      stale_checked_late++;

    if (possible == 0) begin
      fail($sformatf("header for bunch %0d, which gives no hit", bunch12));
      return;
    end
    if (!truncated && count < mandatory)
      fail($sformatf("bunch %0d: header counts %0d hits, expected %0d", bunch12, count, mandatory));
    if (count > possible)
      fail($sformatf("bunch %0d: header counts %0d hits, at most %0d expected", bunch12, count, possible));
    if (truncated && count >= possible)
      fail($sformatf("bunch %0d: truncated with all %0d hits counted", bunch12, count));
    if (count == 0 && !truncated)
      fail($sformatf("bunch %0d: header with no hits and no truncation", bunch12));

    if (count == 0)
      finish_entry(e);
    else
      expected.push_back(e);
  endfunction

  function automatic void take_word(bit [63:0] word, longint first_seen);
    if (word[63:58] == 6'd62 && word[18])
      quiet_from = last_word_cycle;
    last_word_cycle = cycle;
    if (verbose)
      $display("cycle %0d: word %016h first seen %0d, %0d entries waiting", cycle, word, first_seen, expected.size());
    if (word[63:58] == 6'd62)
      take_header(word, first_seen);
    else if (expect_restart && !(restart_after_enable && expected.size() != 0))
      fail($sformatf("hit word %016h before the first header", word));
    else
      take_hit_word(word);
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    #0.5;
    if (out_valid !== 1'b0)
      fail("out_valid not cleared at once by rst_n");
  end

  always @(negedge clk) begin
    bit                  bc0_now;
    bit [48*LINKS-1:0]   words;
    bit                  ready_now;
    bit                  in_reset;

    cycle++;
    cycle_step = $realtime - cycle_ns;
    cycle_ns   = $realtime;

    // World count and bc0
    // A stray bc0 starts the next orbit, and so does crossing short_orbit of
    // an orbit while short_orbit is above 0.
    bc0_now = 1'b0;
    if (orbit_request > 1) begin
      orbit_request--;
    end else if (orbit_request == 1) begin
      orbit_request  = 0;
      world_running  = 1'b1;
      world_crossing = (world_crossing / BUNCHES + 1) * BUNCHES;
      world_phase    = 1'b0;
    end else if (world_running && world_phase == 1'b0 &&
                 (stray_bc0 || (short_orbit > 0 && world_crossing % BUNCHES >= short_orbit))) begin
      stray_bc0      = 1'b0;
      world_crossing = (world_crossing / BUNCHES + 1) * BUNCHES;
    end
    if (world_running && orbit_request == 0 && world_phase == 1'b0 && world_crossing % BUNCHES == 0)
      bc0_now = 1'b1;

    if (world_running && orbit_request == 0 && world_phase == 1'b0)
      if (plan_bunch[world_crossing % 1024] != world_crossing)
        make_plan(world_crossing);

    for (int k = 0; k < LINKS; k++)
      words[48 * k +: 48] = link_word(k, world_crossing, world_phase);

    // Receiver
    case (ready_mode)
      READY_HIGH: ready_now = 1'b1;
      READY_LOW:    ready_now = 1'b0;
      READY_TOGGLE: ready_now = !world_phase || world_crossing < toggle_from;
      default:      ready_now = below(1, 100) >= ready_low_percent;
    endcase
    if (!ready_now)
      last_ready_low = cycle;

    bc0       = bc0_now;
    link_data = words;
    out_ready = ready_now;

    // Model and stream check
    in_reset = !rst_n || core_reset_seen;
    core_reset_seen = 1'b0;
    if (in_reset) begin
      model.core_reset(cycle);
      expected.delete();
      expect_restart       = 1'b1;
      restart_after_enable = 1'b0;
      have_previous        = 1'b0;
      disable_made         = '{1'b0, 1'b0};
      header_period        = enables_made;
      held_valid           = 1'b0;
      if (out_valid !== 1'b0)
        fail("out_valid high during rst_n");
    end else begin
      model.core_step(cycle, bc0_now, words);

      if ($isunknown(out_valid) || (out_valid && $isunknown(out_data)))
        fail("unknown value on the output stream");
      if (out_valid) begin
        if (held_valid && out_data != held_word)
          fail("out_data changed while waiting for out_ready");
        if (!held_valid) begin
          held_word       = out_data;
          word_first_seen = cycle;
        end
        held_valid = 1'b1;
        if (ready_now) begin
          take_word(out_data, word_first_seen);
          held_valid = 1'b0;
        end
      end else if (held_valid) begin
        fail("out_valid fell before the word was taken");
        held_valid = 1'b0;
      end
    end

    if (world_running && orbit_request == 0) begin
      if (world_phase)
        world_crossing++;
      world_phase = !world_phase;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  property output_held;
    @(posedge clk) disable iff (!rst_n)
      out_valid && !out_ready |=> out_valid && $stable(out_data);
  endproperty

  property ready_in_access;
    @(posedge pclk) disable iff (!presetn)
      pready |-> psel && penable;
  endproperty

  property error_with_ready;
    @(posedge pclk) disable iff (!presetn)
      pslverr |-> pready;
  endproperty

  property data_with_read;
    @(posedge pclk) disable iff (!presetn)
      prdata != 32'd0 |-> pready && !pwrite;
  endproperty

  property known_controls;
    @(posedge pclk) disable iff (!presetn)
      !$isunknown({pready, pslverr});
  endproperty

  output_held_check:     assert property (output_held)     else fail("out_valid or out_data moved before out_ready");
  ready_in_access_check: assert property (ready_in_access) else fail("pready outside an access phase");
  error_with_ready_check: assert property (error_with_ready) else fail("pslverr without pready");
  data_with_read_check:  assert property (data_with_read)  else fail("prdata not 0 outside a read's ready cycle");
  known_controls_check:  assert property (known_controls)  else fail("pready or pslverr unknown");

  // APB outputs while presetn is low
  bit apb_reset_long = 1'b0;

  always @(posedge pclk)
    apb_reset_long <= !presetn;

  always @(negedge pclk) begin
    if (!presetn && apb_reset_long)
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
        fail("APB outputs not 0 while presetn is low");
  end

  // The APB domain stays in reset for two pclk periods after presetn rises
  real presetn_rise_ns = -1.0e9;

  always @(posedge presetn)
    presetn_rise_ns = $realtime;

  always @(negedge pclk) begin
    if (presetn && $realtime < presetn_rise_ns + 80.0)
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
        fail($sformatf("APB outputs not 0 %0.1f ns after presetn rose", $realtime - presetn_rise_ns));
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Core cycles from the call of a transfer to its pready at the latest
  localparam int APB_CORE_CYCLES = 48;

  bit  apb_reset_seen = 1'b0;
  real setup_ns       = 0.0;

  // Core cycle that edge 1 of the last access ends: the first clk edge
  // after the end of its setup phase
  longint setup_edge_cycle = 0;

  always @(posedge pclk)
    if (psel && !penable)
      setup_edge_cycle = cycle + longint'(clk);

  always @(negedge presetn)
    apb_reset_seen = 1'b1;

  typedef struct packed {
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        waits;
    longint    lo;
    longint    hi;
  } apb_result_t;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output apb_result_t result);
    result = '0;
    @(negedge pclk);
    apb_reset_seen = 1'b0;
    if (!presetn) begin
      result.aborted = 1'b1;
      return;
    end
    psel      = 1'b1;
    penable   = 1'b0;
    pwrite    = write;
    paddr     = address;
    pwdata    = write ? data : draw(1);
    result.lo = cycle;
    setup_ns  = $realtime;

    @(negedge pclk);
    if (apb_reset_seen || !presetn) begin
      psel           = 1'b0;
      penable        = 1'b0;
      result.aborted = 1'b1;
      return;
    end
    penable = 1'b1;
    #1.0;
    forever begin
      result.waits++;
      if (pready === 1'b1) begin
        result.data  = prdata;
        result.error = pslverr;
        break;
      end
      if (result.waits > 9) begin
        fail($sformatf("APB access to %03h not answered in 9 cycles", address));
        result.error = 1'b1;
        break;
      end
      @(negedge pclk);
      if (apb_reset_seen || !presetn) begin
        psel           = 1'b0;
        penable        = 1'b0;
        result.aborted = 1'b1;
        return;
      end
      #1.0;
    end
    result.hi = cycle;
    if (verbose)
      $display("cycle %0d: APB %s %03h data %08h: %08h error %0b after %0d", cycle, write ? "write" : "read",
               address, data, result.data, result.error, result.waits);
    if (write && result.data != 32'd0)
      fail($sformatf("prdata %08h on a write", result.data));
    if (result.error && result.data != 32'd0)
      fail($sformatf("prdata %08h with pslverr", result.data));

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Write checked against the model. The model takes an accepted write on
  // before the transfer starts, since the core may act on it and a header
  // may show it before pready.
  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    apb_result_t result;
    bit          refused;
    bit          disabling;

    refused   = model.write_refused(address, data);
    disabling = 1'b0;
    if (!refused) begin
      if (address[11:2] == 0 && data[0] && !model.ctrl[0]) begin
        enables_made++;
        disable_made[enables_made % 2] = 1'b0;
        expect_restart       = 1'b1;
        restart_after_enable = 1'b1;
        enable_first_lo      = model.crossing - model.latency;
        enable_first_hi      = enable_first_lo + APB_CORE_CYCLES / 2 + 2;
      end
      if (address[11:2] == 0 && !data[0] && model.ctrl[0]) begin
        note_disable();
        disabling = 1'b1;
      end
      model.apply_write(address, data, cycle, cycle + APB_CORE_CYCLES);
    end
    apb_transfer(1'b1, address, data, result);
    if (disabling)
      place_disable(result.aborted);
    if (result.aborted)
      fail($sformatf("write to %03h aborted", address));
    else if (result.error != refused)
      fail($sformatf("write %08h to %03h: pslverr %0b, expected %0b", data, address, result.error, refused));
  endtask

  // Reads stop at a disable. The crossings read after the last header are
  // passed, and may hold losses that the next header reports.
  function automatic void note_disable();
    longint last;

    last = model.crossing + APB_CORE_CYCLES / 2 - model.enable_latency;
    if (have_previous)
      for (longint u = previous_bunch + 1; u <= last; u++)
        model.pass_slot(u, 1'b0);
  endfunction

  // The core takes a write at edge 5 after the end of its setup phase, or
  // at edge 6 where its request synchronizer resolves late
  function automatic void place_disable(bit aborted);
    disable_made[enables_made % 2]      = !aborted;
    disable_lo[enables_made % 2]        = first_decision_after(setup_edge_cycle + 4);
    disable_hi[enables_made % 2]        = first_decision_after(setup_edge_cycle + 5);
    disable_top_known[enables_made % 2] = 1'b0;
    disable_latency[enables_made % 2]   = model.enable_latency;
    disable_limit[enables_made % 2]     = model.enable_lag_limit;
  endfunction

  // Write whose refusal the run itself states
  task automatic write_expect(input bit [11:0] address, input bit [31:0] data, input bit refused);
    if (model.write_refused(address, data) != refused)
      fail($sformatf("model answers %0b to a write of %08h to %03h", !refused, data, address));
    write_register(address, data);
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    apb_result_t    result;
    register_kind_t kind;
    int             index;

    kind = decode(address, index);
    apb_transfer(1'b0, address, 32'd0, result);
    data = result.data;
    if (result.aborted) begin
      fail($sformatf("read of %03h aborted", address));
      return;
    end
    if (result.error != (kind == REG_UNMAPPED))
      fail($sformatf("read of %03h: pslverr %0b", address, result.error));
    if (access_of(kind) == ACCESS_RW && data != model.rw_value(address))
      fail($sformatf("read of %03h gave %08h, expected %08h", address, data, model.rw_value(address)));
    if (kind == REG_STATUS)
      check_status_lags(data);
  endtask

  // Every STATUS read
  int status_reads      = 0;
  int status_lag_misses = 0;

  function automatic void check_status_lags(bit [31:0] data);
    status_reads++;
    if (data[15:8] < data[7:0]) begin
      status_lag_misses++;
      fail($sformatf("STATUS lag %0d above the highest lag %0d", data[7:0], data[15:8]));
    end

    // Once reading has stopped after a disable, the lag is 0 and the highest
    // lag covers the whole period since the enable
    if (disable_made[enables_made % 2] && !model.event_builder_enabled() && !data[17]) begin
      if (data[7:0] != 8'd0)
        fail($sformatf("STATUS lag %0d with reading stopped after a disable", data[7:0]));
      if (data[15:8] > model.read_lag_limit + RETURN_EXCESS)
        fail($sformatf("STATUS highest lag %0d above the lag limit %0d plus %0d", data[15:8], model.read_lag_limit,
                       RETURN_EXCESS));
      disable_top_known[enables_made % 2] = 1'b1;
      disable_top[enables_made % 2]       = data[15:8];

      // The write windows follow LATENCY again. This can come up to five
      // boundaries before the core's copy does, and no run sends a late
      // frame there.
      if (data[18])
        model.release_window();
    end
  endfunction

  task automatic expect_register(input bit [11:0] address, input bit [31:0] value, input string name);
    bit [31:0] data;

    read_register(address, data);
    if (data != value)
      fail($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_crossings(int n);
    repeat (2 * n) @(negedge clk);
  endtask

  // Both resets start high and fall at once, so that every asynchronous
  // clear sees an edge whatever the start state.
  task automatic power_on();
    #0.5;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200.0;
    presetn = 1'b1;
    #13.0;
    rst_n = 1'b1;
    repeat (12) @(negedge pclk);
  endtask

  task automatic start_orbit();
    orbit_request = 3;
    wait (orbit_request == 0);
    @(negedge clk);
  endtask

  // Pedestals and thresholds of every channel, and skip floors that stay
  // at or below every pedestal plus threshold of their link.
  task automatic load_channels(int ped_range, int thr_range);
    for (int n = 0; n < CHANNELS; n++) begin
      bit [31:0] word;

      for (int i = 0; i < 4; i++)
        word[8 * i +: 8] = 8'(below(1, ped_range + 1));
      write_register(12'h100 + 12'(4 * n), word);
    end
    for (int w = 0; w < THR_WORDS; w++) begin
      bit [31:0] word;

      for (int i = 0; i < 4; i++)
        word[8 * i +: 8] = 8'(below(1, thr_range + 1));
      write_register(12'h200 + 12'(4 * w), word);
    end
    for (int k = 0; k < LINKS; k++) begin
      int least;

      least = 255;
      for (int c = 0; c < 6; c++)
        for (int i = 0; i < 4; i++) begin
          int sum;

          sum = ped_byte(6 * k + c, i) + model.threshold[6 * k + c];
          if (sum < least)
            least = sum;
        end
      write_register(12'h080 + 12'(4 * k), 32'(least));
    end
  endtask

  task automatic setup_links(int delay_low, int delay_high);
    for (int k = 0; k < LINKS; k++) begin
      link_delay[k] = delay_low + below(1, delay_high - delay_low + 1);
      link_capid[k] = 2'(below(1, 4));
      link_start[k] = (k % 4 == 3);
      link_late[k]  = 0;
      link_mode[k]  = LINK_FRAMES;
      write_register(12'h040 + 12'(4 * k), 32'(link_delay[k]));
    end
  endtask

  function automatic bit [31:0] ctrl_value(bit builder, bit [LINKS-1:0] links);
    return (32'(links) << 16) | 32'(builder);
  endfunction

  task automatic check_links(bit [LINKS-1:0] want_locked, bit [LINKS-1:0] want_warm);
    for (int k = 0; k < LINKS; k++) begin
      bit [31:0] data;

      read_register(12'h40C + 12'(16 * k), data);
      if (data[0] != want_locked[k] || data[1] != want_warm[k])
        fail($sformatf("link %0d status %0b%0b, expected locked %0b warm %0b",
                       k, data[1], data[0], want_locked[k], want_warm[k]));
    end
  endtask

  // Links locked and warm, then the event builder started
  task automatic bring_up(bit [31:0] latency_word, int delay_low, int delay_high,
                          int ped_range, int thr_range, bit [LINKS-1:0] links);
    power_on();
    write_register(12'h004, latency_word);
    setup_links(delay_low, delay_high);
    if (ped_range > 0 || thr_range > 0)
      load_channels(ped_range, thr_range);
    write_register(12'h000, ctrl_value(1'b0, links));
    start_orbit();
    wait_crossings(262);
    check_links(links, links);
    write_register(12'h000, ctrl_value(1'b1, links));
  endtask

  task automatic drain(int crossings);
    plan_mode  = PLAN_QUIET;
    ready_mode = READY_HIGH;
    wait_crossings(crossings + model.latency + model.lag_limit);
    if (expected.size() != 0)
      fail($sformatf("%0d headers still wait for hits after draining", expected.size()));
  endtask

  task automatic check_link_counters();
    for (int k = 0; k < LINKS; k++) begin
      expect_register(12'h400 + 12'(16 * k), {16'(model.frame_errors[k]), 16'(model.crc_errors[k])},
                      $sformatf("LINK_ERR0[%0d]", k));
      expect_register(12'h404 + 12'(16 * k), {16'(model.capid_errors[k]), 16'(model.bx_errors[k])},
                      $sformatf("LINK_ERR1[%0d]", k));
      expect_register(12'h408 + 12'(16 * k), {16'd0, 16'(model.lock_lost[k])},
                      $sformatf("LINK_ERR2[%0d]", k));
    end
  endtask

  task automatic check_output_counters();
    bit [31:0] data;

    expect_register(12'h500, 32'(seen_headers), "OUT_HEADERS");
    expect_register(12'h504, 32'(seen_words), "OUT_WORDS");
    read_register(12'h508, data);
    if (data[15:0] != 16'(seen_truncated))
      fail($sformatf("OUT_LOSS counts %0d truncated crossings, headers showed %0d", data[15:0], seen_truncated));
    if (data[31:16] < lost_min || data[31:16] > lost_max)
      fail($sformatf("OUT_LOSS counts %0d lost crossings, expected %0d to %0d", data[31:16], lost_min, lost_max));
  endtask

  // Lag, highest lag and flags once traffic has stopped. The compactor
  // empty flag is judged only with the event builder stopped, since empty
  // crossings keep passing through it while it reads.
  task automatic check_status(bit want_reading);
    bit [31:0] data;

    read_register(12'h008, data);
    if (data[7:0] != 8'd0)
      fail($sformatf("STATUS lag %0d after traffic stopped", data[7:0]));
    if (data[15:8] < highest_header_lag || data[15:8] > model.read_lag_limit + RETURN_EXCESS)
      fail($sformatf("STATUS highest lag %0d, headers showed %0d", data[15:8], highest_header_lag));
    if (!data[16])
      fail("STATUS count not running");
    if (data[17] != want_reading)
      fail($sformatf("STATUS reading %0b, expected %0b", data[17], want_reading));
    if (!want_reading && !data[18])
      fail("STATUS compactor not empty after draining");
    if (data[31:19] != '0)
      fail($sformatf("STATUS unused bits %08h", data));
  endtask

  function automatic void print_statistics(string label);
    $display("%s: %0d headers, %0d hits, %0d hit words, %0d truncated, %0d lost (%0d to %0d), highest lag %0d",
             label, seen_headers, seen_hits, seen_words, seen_truncated, seen_lost_field, lost_min, lost_max,
             highest_header_lag);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    bit [31:0] data;
    real       per_crossing;

    bring_up(32'h0004_4014, 1, 6, 40, 40, '1);
    plan_mode = PLAN_POISSON;
    plan_mean = 4.0;
    wait_crossings(40);
    clear_statistics();
    measure = 1'b1;
    wait_crossings(2500);
    measure = 1'b0;
    drain(20);

    per_crossing = 0.0;
    if (measure_last_cycle > measure_first_cycle && measure_last_bunch > measure_first_bunch)
      per_crossing = real'(measure_last_cycle - measure_first_cycle) /
                     real'(measure_last_bunch - measure_first_bunch);
    else
      fail("no two headers at one lag to measure the crossing rate");

    print_statistics("workload");
    $display("header delays: 5 cycles %0d, 6 cycles %0d", delay_count[5], delay_count[6]);
    read_register(12'h50C, data);
    $display("pauses %0d, skips %0d", data[15:0], data[31:16]);
    if (seen_truncated != 0)
      fail($sformatf("%0d truncated crossings at a mean of 4 hits", seen_truncated));
    check_status(1'b1);
    check_link_counters();

    $display("FIGURE cycles_per_crossing %0.4f", per_crossing);
    $display("FIGURE read_to_header_cycles %0d", delay_highest);
    $display("FIGURE truncated_crossings %0d", seen_truncated);
  endtask

  task automatic run_bursts();
    bit [31:0] data;
    int        pauses;
    int        least_delay;
    int        empty_wait;

    bring_up(32'h0004_C814, 1, 6, 30, 30, '1);

    // Isolated bursts
    plan_mode = PLAN_BURSTS;
    plan_mean = 2.0;
    wait_crossings(700);
    print_statistics("bursts");
    read_register(12'h008, data);
    $display("bursts: lag %0d, highest lag %0d", data[7:0], data[15:8]);

    // Receiver stalled at the lag limit, with empty crossings at its end
    ready_mode = READY_LOW;
    wait_crossings(400);
    plan_mode = PLAN_QUIET;
    wait_crossings(100);
    ready_mode = READY_HIGH;

    // Empty crossings bring the lag back to 0 within L + 2 H - 2 - D, where
    // H is the highest lag, at most LAG_LIMIT + 4 after a return
    least_delay = 255;
    for (int k = 0; k < LINKS; k++)
      if (link_delay[k] < least_delay)
        least_delay = link_delay[k];
    empty_wait = model.latency + 2 * (model.lag_limit + RETURN_EXCESS) - 2 - least_delay;
    wait_crossings(empty_wait);
    read_register(12'h008, data);
    $display("after the stall: lag %0d, highest lag %0d", data[7:0], data[15:8]);
    if (data[7:0] != 8'd0)
      fail($sformatf("lag %0d after %0d empty crossings", data[7:0], empty_wait));
    if (data[15:8] < model.lag_limit || data[15:8] > model.lag_limit + RETURN_EXCESS)
      fail($sformatf("highest lag %0d after the stall, expected %0d to %0d", data[15:8], model.lag_limit,
                     model.lag_limit + RETURN_EXCESS));
    plan_mean = 1.0;
    plan_mode = PLAN_POISSON;

    // Two sweeps, each after a lap in which every slot is marked and read
    // at lag 0. In a sweep, a stall takes the lag to the limit of 200, and
    // the recovery skips every other bunch over 350 unmarked bunches, those
    // of one parity of slot. Hits every 20 bunches from bunch 60 on fall on
    // the other parity, and the lag is replayed from each of their headers
    // to the next, so that a mark that a read failed to clear shows at the
    // first skip of its slot.
    for (int sweep = 0; sweep < 2; sweep++) begin
      plan_mode  = PLAN_SPARSE;
      mark_every = 0;
      mark_all   = 1'b1;
      wait_crossings(SLOTS + 40);
      mark_all    = 1'b0;
      sweep_start = world_crossing + 2;
      if (sweep_start % 2 == sweep)
        sweep_start++;
      plan_mode  = PLAN_SWEEP;
      ready_mode = READY_LOW;
      wait (world_crossing >= sweep_start + 230);
      ready_mode = READY_HIGH;
      wait_crossings(10);
      lag_exact = 1'b1;
      wait (world_crossing >= sweep_start + 420);
      plan_mode = PLAN_SPARSE;
      wait (world_crossing >= sweep_start + 480);
      lag_exact = 1'b0;
    end
    if (sweeps_replayed < 20)
      fail($sformatf("only %0d headers replayed in the sweeps", sweeps_replayed));
    mark_every = 8;
    $display("headers whose lag was replayed from the slot marks: %0d, slots skipped under the replay: %0d",
             lag_checked, skip_slots);
    if (skip_slots < SLOTS)
      fail($sformatf("only %0d slots skipped under the replay", skip_slots));
    if (lag_checked < 2)
      fail("too few headers to replay the lag");
    plan_mode = PLAN_POISSON;

    // Recovery
    wait_crossings(300);
    read_register(12'h008, data);
    if (data[7:0] != 8'd0)
      fail($sformatf("lag %0d after traffic eased", data[7:0]));
    drain(20);
    print_statistics("bursts and stall");
    read_register(12'h508, data);
    $display("OUT_LOSS: truncated %0d, lost %0d", data[15:0], data[31:16]);
    read_register(12'h50C, data);
    $display("OUT_FLOW: pauses %0d, skips %0d", data[15:0], data[31:16]);
    // A return raises the lag without a pause, so skips can only outnumber
    // pauses
    pauses = data[15:0];
    if (int'(data[31:16]) < pauses)
      fail($sformatf("pauses %0d and skips %0d leave a lag", pauses, data[31:16]));
    if (seen_lost_field == 0)
      fail("the stall lost no crossing");
    check_output_counters();
    check_status(1'b1);
    check_link_counters();
  endtask

  task automatic run_alternate();
    bit [31:0] data;

    bring_up(32'h0004_4014, 1, 6, 30, 30, '1);
    plan_mode = PLAN_ALTERNATE;
    wait_crossings(30);
    clear_statistics();
    write_register(12'h50C, 32'd0);
    wait_crossings(1000);
    drain(20);
    print_statistics("alternate");
    read_register(12'h50C, data);
    if (data[15:0] != 16'd0)
      fail($sformatf("%0d pauses with 3 and 5 hits in alternation", data[15:0]));
    if (seen_truncated != 0 || highest_header_lag != 0)
      fail("truncation or lag with 3 and 5 hits in alternation");
    check_status(1'b1);
  endtask

  task automatic run_wrap();
    bit [31:0] data;
    int        late_frames;
    longint    start;

    // Largest legal latency: L + LAG_LIMIT - least delay = 228
    power_on();
    write_register(12'h004, 32'h00FF_08DD);
    setup_links(1, 4);
    link_delay[0]         = 1;
    link_delay[LINKS - 2] = 217;
    link_delay[LINKS - 1] = 2;
    write_register(12'h040, 32'd1);
    write_register(12'h040 + 12'(4 * (LINKS - 2)), 32'd217);
    write_register(12'h040 + 12'(4 * (LINKS - 1)), 32'd2);
    load_channels(20, 20);
    write_register(12'h000, ctrl_value(1'b0, '1));
    start_orbit();
    start = world_crossing;

    // Late by 1 at one slot in consecutive laps, across the wrap and not
    schedule_error(4, start + 3312 + link_delay[4], ERROR_LATE, 1);
    schedule_error(4, start + BUNCHES + 240 + link_delay[4], ERROR_LATE, 1);
    schedule_error(4, start + BUNCHES + 496 + link_delay[4], ERROR_LATE, 1);
    for (int j = 0; j < 4; j++)
      schedule_error(4, start + BUNCHES + 1000 + 256 * j + link_delay[4], ERROR_LATE, 1);

    wait_crossings(262);
    check_links('1, '1);
    write_register(12'h000, ctrl_value(1'b1, '1));
    plan_mode = PLAN_POISSON;
    plan_mean = 2.0;

    // The last link runs late around every orbit wrap, inside its window
    late_frames = 0;
    while (world_crossing < start + 3 * BUNCHES + 200) begin
      int bunch;

      @(negedge clk);
      bunch = bunch_of(world_crossing);
      if (world_phase == 1'b0) begin
        if (bunch >= 3440 || bunch < 60)
          link_late[LINKS - 1] = 3;
        else if (bunch >= 1900 && bunch < 2000)
          link_late[LINKS - 1] = 150;
        else
          link_late[LINKS - 1] = 0;
        if (link_late[LINKS - 1] != 0)
          late_frames++;
      end
    end
    link_late[LINKS - 1] = 0;
    drain(20);
    print_statistics("wrap");
    $display("late frames of link %0d: %0d", LINKS - 1, late_frames);
    $display("headers checked in bunches 3328 to 3563: %0d", stale_checked_late);
    if (stale_checked_late == 0)
      fail("no header in bunches 3328 to 3563");
    check_link_counters();
    check_output_counters();
  endtask

  task automatic run_idle();
    bit [31:0] data;
    bit [LINKS-1:0] enabled;

    power_on();
    enabled = LINKS'((1 << (LINKS - 3)) - 1);
    for (int k = 0; k < LINKS; k++)
      link_mode[k] = LINK_GARBAGE;
    write_register(12'h000, ctrl_value(1'b1, enabled));
    wait_cycles(1000);
    read_register(12'h008, data);
    if (data[17:0] != 18'd0)
      fail($sformatf("STATUS %08h before the first bc0", data));
    check_link_counters();
    check_links('0, '0);

    for (int k = 0; k < LINKS; k++)
      link_mode[k] = enabled[k] ? LINK_IDLE : LINK_GARBAGE;
    start_orbit();
    wait_crossings(300);
    read_register(12'h008, data);
    if (data[16:0] != 17'h10000 || !data[17])
      fail($sformatf("STATUS %08h after 300 idle crossings", data));
    check_link_counters();
    check_links('0, enabled);
    expect_register(12'h500, 32'd0, "OUT_HEADERS");
    expect_register(12'h00C, 32'd0, "ORBIT");
  endtask

  task automatic run_dense();
    bring_up(32'h0004_4014, 1, 6, 30, 30, '1);
    plan_mode = PLAN_DENSE;
    clear_statistics();
    wait_crossings(600);
    drain(20);
    print_statistics("dense");
    $display("header delays: 5 cycles %0d, 6 cycles %0d, highest %0d", delay_count[5], delay_count[6], delay_highest);
    check_output_counters();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  bit [11:0] sentinel_address [6] = '{12'h000, 12'h004, 12'h044, 12'h088, 12'h104, 12'h204};

  // Apply a reset of one or both domains at a time into an APB write
  task automatic reset_in_transfer(int kind, real offset_ns, real length_ns, int parity);
    apb_result_t result;
    apb_result_t after;
    apb_result_t check;
    string       label;
    bit [11:0]   target;
    bit [31:0]   old_value;
    bit [31:0]   new_value;
    bit [31:0]   data;
    bit [11:0]   probe;
    bit [31:0]   probe_value;
    bit          core;
    bit          apb;

    core = (kind == 0 || kind >= 2);
    apb  = (kind == 1 || kind >= 2);

    // Non-zero settings, so that a spurious write shows. Then an odd or
    // even number of accesses so far.
    write_register(12'h000, ctrl_value(1'b0, LINKS'(1 + below(1, (1 << LINKS) - 1))));
    for (int i = 0; i < parity; i++)
      write_register(12'h080 + 12'(4 * below(1, LINKS)), 32'(1 + below(1, 4)));

    target    = 12'h100 + 12'(4 * below(1, CHANNELS));
    old_value = model.rw_value(target);
    new_value = draw(1);

    fork
      begin
        apb_transfer(1'b1, target, new_value, result);
      end
      begin
        #(offset_ns);
        if (core)
          rst_n = 1'b0;
        if (apb) begin
          if (kind == 3)
            #(7.0 + below(1, 60));
          presetn = 1'b0;
        end
        #(length_ns);
        if (core)
          rst_n = 1'b1;
        if (apb)
          presetn = 1'b1;
      end
    join

    label = apb ? "APB" : "core";
    if (core && apb)
      label = "double";
    label = $sformatf("%s reset %0.1f ns into a write after %0d accesses", label, offset_ns, parity);

    // A core reset clears whatever the transfer wrote
    if (!apb && result.aborted)
      fail($sformatf("%s: transfer aborted", label));

    // Access in the first cycle after release. The APB side leaves its own
    // reset two pclk edges after presetn rises, so a refusal may take that
    // much longer after an APB reset.
    probe       = 12'h080 + 12'(4 * below(1, LINKS));
    probe_value = 32'(1 + below(1, 200));
    if (parity == 1)
      probe = 12'h000;
    apb_transfer(parity == 2, probe, probe_value, after);
    if (after.aborted)
      fail($sformatf("%s: access after release aborted", label));
    else if (after.error && after.waits > (apb ? 3 : 1))
      fail($sformatf("%s: refused access after release answered after %0d cycles", label, after.waits));
    else if (!after.error && parity == 2)
      model.apply_write(probe, probe_value, after.lo, after.hi);
    else if (!after.error && after.data != model.rw_value(probe))
      fail($sformatf("%s: read of %03h after release gave %08h, expected %08h",
                     label, probe, after.data, model.rw_value(probe)));

    repeat (10) @(negedge pclk);

    // Interrupted write in full or not at all
    apb_transfer(1'b0, target, 32'd0, check);
    data = check.data;
    if (apb && !core && data == new_value && old_value != new_value)
      model.apply_write(target, new_value, result.lo, result.lo);
    else if (data != model.rw_value(target))
      fail($sformatf("%s: write of %08h to %03h left %08h, expected %08h",
                     label, new_value, target, data, model.rw_value(target)));
    for (int i = 0; i < 6; i++)
      read_register(sentinel_address[i], data);
    read_register(probe, data);
  endtask

  task automatic apb_random_traffic(int count);
    for (int i = 0; i < count; i++) begin
      bit [11:0]   address;
      bit [31:0]   data;

      address = 12'(4 * below(1, 1024));
      if (below(1, 2) == 0 && address[11:2] != 0 && address[11:2] != 1 && address[11:2] < 'h100)
        write_register(address, draw(1));
      else
        read_register(address, data);
    end
  endtask

  task automatic run_resets();
    bit [31:0]   data;
    apb_result_t result;

    bring_up(32'h0004_4010, 1, 4, 0, 0, '1);
    plan_mode  = PLAN_POISSON;
    plan_mean  = 3.0;
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    wait_crossings(150);

    // APB reset alone in traffic
    #(below(1, 40));
    presetn = 1'b0;
    #160.0;
    presetn = 1'b1;
    wait_crossings(60);
    for (int i = 0; i < 6; i++)
      read_register(sentinel_address[i], data);
    for (int k = 0; k < LINKS; k++)
      read_register(12'h040 + 12'(4 * k), data);
    print_statistics("traffic across presetn");

    // Core reset alone in traffic, with hits still queued
    wait (expected.size() > 1);
    #(below(1, 12));
    rst_n = 1'b0;
    #160.0;
    rst_n = 1'b1;
    repeat (12) @(negedge pclk);
    expect_register(12'h000, 32'd0, "CTRL after rst_n");
    expect_register(12'h004, LATENCY_RESET, "LATENCY after rst_n");
    expect_register(12'h500, 32'd0, "OUT_HEADERS after rst_n");
    expect_register(12'h400, 32'd0, "LINK_ERR0[0] after rst_n");
    check_links('0, '0);

    // Traffic again from the restart header on
    for (int k = 0; k < LINKS; k++)
      write_register(12'h040 + 12'(4 * k), 32'(link_delay[k]));
    write_register(12'h000, ctrl_value(1'b0, '1));
    start_orbit();
    wait_crossings(262);
    write_register(12'h000, ctrl_value(1'b1, '1));
    clear_statistics();
    wait_crossings(150);
    if (seen_headers == 0)
      fail("no header after the core reset");
    print_statistics("traffic after rst_n");

    // Minimum-length resets at each point of a transfer, from a random state
    ready_mode = READY_RANDOM;
    for (int k = 0; k < LINKS; k++)
      link_mode[k] = LINK_GARBAGE;
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 12; step++) begin
        real offset;

        apb_random_traffic(2);
        offset = 26.0 * step + real'(below(1, 1000)) / 100.0;
        reset_in_transfer(kind, offset, 160.0, (step + kind) % 2 + 1);
      end
    end

    // Access while the core is held in reset
    rst_n = 1'b0;
    repeat (5) @(negedge pclk);
    apb_transfer(1'b0, 12'h004, 32'd0, result);
    if (!result.error || result.waits != 1 || result.data != 32'd0)
      fail($sformatf("access during rst_n: pslverr %0b after %0d cycles", result.error, result.waits));
    rst_n = 1'b1;
    repeat (10) @(negedge pclk);
    expect_register(12'h004, LATENCY_RESET, "LATENCY after a long rst_n");

    // Back to traffic
    plan_mode = PLAN_POISSON;
    for (int k = 0; k < LINKS; k++) begin
      link_mode[k] = LINK_FRAMES;
      write_register(12'h040 + 12'(4 * k), 32'(link_delay[k]));
      write_register(12'h080 + 12'(4 * k), 32'd0);
    end
    write_register(12'h000, ctrl_value(1'b0, '1));
    start_orbit();
    wait_crossings(262);
    write_register(12'h000, ctrl_value(1'b1, '1));
    clear_statistics();
    wait_crossings(100);
    drain(20);
    if (seen_headers == 0)
      fail("no header after the reset sweep");
    print_statistics("traffic after the sweep");
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  task automatic run_config();
    bit [31:0] data;
    bit [11:0] unmapped [$];
    bit [LINKS-1:0] links;
    bit [LINKS-1:0] less;

    power_on();

    // Reset values and the map
    for (int a = 0; a < 'h510; a += 4) begin
      register_kind_t kind;
      int             index;

      kind = decode(12'(a), index);
      if (kind == REG_UNMAPPED && (a % 32 != 4))
        continue;
      read_register(12'(a), data);
      if (kind == REG_STATUS)
        data[18] = 1'b0;
      if (access_of(kind) != ACCESS_RW && kind != REG_UNMAPPED && data != 32'd0)
        fail($sformatf("register %03h reads %08h after reset", a, data));
    end

    for (int a = 0; a < 'h240; a += 4) begin
      register_kind_t kind;
      int             index;
      bit [31:0]      value;

      kind = decode(12'(a), index);
      if (access_of(kind) != ACCESS_RW)
        continue;
      value = draw(1);
      if (kind == REG_CTRL)
        value[0] = 1'b0;
      if (kind == REG_LATENCY)
        value[23:16] = 8'(1 + below(1, 255));
      write_register(12'(a), value);
      read_register(12'(a), data);
    end

    unmapped = '{12'h010, 12'h03C, 12'h07C, 12'h0FC, 12'h1FC, 12'h23C, 12'h3FC, 12'h4FC,
                 12'h510, 12'h7F0, 12'hFFC, 12'h802,
                 12'h040 + 12'(4 * LINKS), 12'h080 + 12'(4 * LINKS), 12'h100 + 12'(4 * CHANNELS),
                 12'h200 + 12'(4 * THR_WORDS), 12'h400 + 12'(16 * LINKS), 12'h40C + 12'(16 * LINKS)};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_register(unmapped[i], data);
    end
    write_register(12'h008, 32'hFFFF_FFFF);
    write_register(12'h40C, 32'hFFFF_FFFF);
    write_register(12'h003, 32'hFFFF_FFFE);
    expect_register(12'h000, CTRL_MASK & ~32'd1, "CTRL after writing all ones");
    for (int a = 0; a < 'h240; a += 4) begin
      register_kind_t kind;
      int             index;

      kind = decode(12'(a), index);
      if (access_of(kind) == ACCESS_RW)
        read_register(12'(a), data);
    end

    // Bounds
    write_expect(12'h000, 32'd0, 1'b0);
    for (int k = 0; k < LINKS; k++)
      write_expect(12'h040 + 12'(4 * k), 32'd10, 1'b0);
    write_expect(12'h004, 32'h0000_1020, 1'b1);
    write_expect(12'h004, 32'h0001_100D, 1'b0);
    write_expect(12'h000, ctrl_value(1'b1, LINKS'(1)), 1'b1);
    write_expect(12'h004, 32'h0001_100E, 1'b0);
    write_expect(12'h000, ctrl_value(1'b1, LINKS'(1)), 1'b0);
    write_expect(12'h004, 32'h0001_100F, 1'b1);
    write_expect(12'h000, ctrl_value(1'b0, LINKS'(1)), 1'b0);
    write_expect(12'h004, 32'h0001_CF20, 1'b0);
    write_expect(12'h000, ctrl_value(1'b1, LINKS'(3)), 1'b1);
    write_expect(12'h000, 32'd0, 1'b0);
    write_expect(12'h004, 32'h0001_CE20, 1'b0);
    write_expect(12'h000, ctrl_value(1'b1, LINKS'(3)), 1'b0);
    write_expect(12'h044, 32'd9, 1'b1);
    write_expect(12'h048, 32'd3, 1'b0);
    write_expect(12'h000, ctrl_value(1'b1, LINKS'(7)), 1'b1);
    write_expect(12'h048, 32'd60, 1'b0);
    write_expect(12'h000, ctrl_value(1'b1, LINKS'(7)), 1'b1);
    write_expect(12'h004, 32'h0001_CE20, 1'b1);
    write_expect(12'h000, 32'd0, 1'b0);
    write_expect(12'h004, 32'h0001_CE20, 1'b0);

    // Traffic with the two last links held back
    links = '1;
    links[LINKS - 1] = 1'b0;
    links[LINKS - 2] = 1'b0;
    less  = '1;
    less[3] = 1'b0;
    write_register(12'h004, 32'h0006_2018);
    setup_links(1, 6);
    load_channels(30, 30);
    write_register(12'h000, ctrl_value(1'b0, links));
    start_orbit();
    wait_crossings(262);
    write_register(12'h000, ctrl_value(1'b1, links));
    plan_mode  = PLAN_POISSON;
    plan_mean  = 3.0;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    wait_crossings(40);

    // Refused writes at every crossing phase
    for (int i = 0; i < 10; i++) begin
      #(real'(below(1, 1247)) / 100.0);
      write_expect(12'h004, 32'h0006_2010 + 32'(i), 1'b1);
      write_expect(12'h040 + 12'(4 * (i % (LINKS - 2))), 32'(i), 1'b1);
      wait_crossings(3);
    end

    // Pedestals and thresholds under traffic, with floors at the safe 0
    for (int k = 0; k < LINKS; k++)
      write_register(12'h080 + 12'(4 * k), 32'd0);
    for (int i = 0; i < 6; i++) begin
      int n;

      n = 6 * i + below(1, 6);
      write_register(12'h100 + 12'(4 * n), draw(1) & 32'h1F1F_1F1F);
      write_register(12'h200 + 12'(4 * (n / 4)), draw(1) & 32'h1F1F_1F1F);
      wait_crossings(20);
    end

    // Links enabled in traffic stay stale until warm, then flag drops
    write_register(12'h000, ctrl_value(1'b1, '1));
    ready_mode = READY_LOW;
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    wait_crossings(300);
    check_links(links, '1);

    // A link disabled in traffic drops out of the masks
    write_register(12'h000, ctrl_value(1'b1, less));
    wait_crossings(80);

    // Event builder stopped and started again
    write_register(12'h000, ctrl_value(1'b0, less));
    drain(10);
    read_register(12'h008, data);
    if (data[17] || data[7:0] != 0)
      fail($sformatf("STATUS %08h with the event builder stopped", data));
    write_register(12'h000, ctrl_value(1'b1, less));
    plan_mode = PLAN_POISSON;
    wait_crossings(60);

    // Links disabled and enabled again start unlocked and cold, and lock on
    // the bunch 0 of the orbit that a stray bc0 starts
    drain(10);
    while (bunch_of(world_crossing) >= 3000)
      @(negedge clk);
    write_register(12'h000, ctrl_value(1'b0, '0));
    wait_crossings(3);
    write_register(12'h000, ctrl_value(1'b0, '1));
    check_links('0, '0);
    stray_bc0 = 1'b1;
    wait_crossings(12);
    check_links('1, '0);
    expect_register(12'h00C, 32'd1, "ORBIT after a stray bc0");
    write_register(12'h00C, 32'd0);
    expect_register(12'h00C, 32'd0, "ORBIT after a clear");

    // Locked links disabled in a run of CRC errors, then enabled again. A
    // disabled link counts nothing, and the enable clears its lock. LOCK_LOSS
    // is raised so that the errors alone cannot drop the lock.
    write_register(12'h004, 32'h00FF_2018);
    for (int round = 0; round < 3; round++) begin
      longint first;

      first = world_crossing + 2;
      for (int k = 0; k < LINKS; k++)
        for (int i = 0; i < 40; i++)
          schedule_error(k, first + i, ERROR_CRC, 0);
      wait_crossings(3 + round);
      #(real'(below(1, 4000)) / 100.0);
      write_register(12'h000, ctrl_value(1'b0, '0));
      wait_crossings(4);
      for (int k = 0; k < LINKS; k++)
        write_register(12'h400 + 12'(16 * k), 32'd0);
      wait_crossings(10);
      check_link_counters();
      write_register(12'h000, ctrl_value(1'b0, '1));
      check_links('0, '0);
      stray_bc0 = 1'b1;
      wait_crossings(12);
      check_links('1, '0);
    end
    write_register(12'h004, 32'h0006_2018);

    // A clear of ORBIT as the last access, an orbit error, then presetn
    // alone. A request that the APB reset fakes would repeat the clear.
    // The second round makes the number of accesses since the first
    // presetn odd.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        expect_register(12'h00C, 32'd1, "ORBIT");
        read_register(12'h000, data);
      end
      write_register(12'h00C, 32'd0);
      stray_bc0 = 1'b1;
      wait_crossings(4);
      #(real'(below(1, 4000)) / 100.0);
      presetn = 1'b0;
      #160.0;
      presetn = 1'b1;
      repeat (12) @(negedge pclk);
      expect_register(12'h00C, 32'd1, "ORBIT after presetn alone");
    end
    write_register(12'h00C, 32'd0);
    check_output_counters();
    for (int a = 'h500; a < 'h510; a += 4) begin
      write_register(12'(a), 32'd0);
      expect_register(12'(a), 32'd0, "output counter after a clear");
    end
    check_link_counters();
  endtask

  // --------------------------------------------------------------------------
  // Link errors
  // --------------------------------------------------------------------------

  task automatic run_errors();
    longint start;
    longint x;
    int     k;

    power_on();
    write_register(12'h004, 32'h0006_2028);
    setup_links(1, 4);
    load_channels(30, 30);
    write_register(12'h000, ctrl_value(1'b0, '1));
    start_orbit();
    start = world_crossing;

    // One error of each kind per link, spaced so that lock holds
    x = start + 300;
    for (int round = 0; round < 4; round++) begin
      for (int kind = ERROR_CRC; kind <= ERROR_EARLY; kind++) begin
        for (int j = 0; j < 3; j++) begin
          int window;
          int param;

          k      = below(1, LINKS);
          window = int'(model.latency) - link_delay[k] - 4;
          param  = 0;
          if (kind == ERROR_LATE)
            case (j)
              0:       param = 1;
              1:       param = window;
              default: param = window + 1 + below(1, 100);
            endcase
          schedule_error(k, x, error_kind_t'(kind), param);
          x += 5 + below(1, 8);
        end
      end
    end

    // Late by 1 in the first lap, so that a slot keeps its power-up content
    schedule_error(1, start + 100, ERROR_LATE, 1);

    // BC0 markers while locked, and on an unlocked link off bunch 0
    schedule_error(0, start + 1100 + link_delay[0], ERROR_MARKER, 0);
    schedule_error(2, start + 3328 + link_delay[2], ERROR_MARKER, 0);

    // One error short of LOCK_LOSS on every link, then exactly LOCK_LOSS
    // near the end of the orbit. Of the first frames of bunch 0 after it,
    // three cannot regain lock.
    for (k = 0; k < LINKS; k++) begin
      error_kind_t kind;

      case (k % 4)
        0:       kind = ERROR_CRC;
        1:       kind = ERROR_MISSING;
        2:       kind = ERROR_CAPID;
        default: kind = ERROR_EARLY;
      endcase
      for (int i = 0; i < 5; i++)
        schedule_error(k, start + 2400 + 20 * k + i, kind, 0);
      if (k != 4)
        for (int i = 0; i < 6; i++)
          schedule_error(k, start + 3200 + 20 * k + i, kind, 0);
    end
    schedule_error(0, start + BUNCHES + link_delay[0], ERROR_CRC, 0);
    schedule_error(1, start + BUNCHES + link_delay[1], ERROR_UNMARKED, 0);
    schedule_error(2, start + BUNCHES + link_delay[2], ERROR_LATE, 1);

    wait_crossings(262);
    check_links('1, '1);
    write_register(12'h000, ctrl_value(1'b1, '1));
    plan_mode = PLAN_POISSON;
    plan_mean = 3.0;

    // Frames late by W - 0 to W + 3 while a stall has left a lag
    wait (world_crossing >= start + 1200);
    ready_mode = READY_LOW;
    wait_cycles(100);
    ready_mode = READY_HIGH;
    for (int j = 0; j < 4; j++) begin
      k = 2 * j + 1;
      schedule_error(k, world_crossing + 6 + 3 * j, ERROR_LATE,
                     int'(model.latency) - link_delay[k] - 4 + j);
    end

    wait (world_crossing >= start + 1500);
    check_link_counters();

    // Frames move to the other phase of the crossing and back. The move
    // back cuts one frame short.
    for (int round = 0; round < 2; round++) begin
      wait (world_crossing >= start + 1600 + 100 * round);
      @(negedge clk);
      for (k = 0; k < LINKS; k++)
        link_start[k] = !link_start[k];
    end

    wait (world_crossing >= start + 2600);
    check_links('1, '1);

    // LOCK_LOSS lowered below the error count of a locked link
    wait (world_crossing >= start + 2700);
    write_register(12'h000, ctrl_value(1'b0, '1));
    write_register(12'h004, 32'h003C_2028);
    x = world_crossing + 10;
    for (int i = 0; i < 60; i++)
      schedule_error(4, x + i, ERROR_MISSING, 0);
    wait (world_crossing >= x + 20);
    write_register(12'h004, 32'h0005_2028);
    wait (world_crossing >= x + 70);
    check_links(~LINKS'(8'b0001_0000), '1);
    write_register(12'h004, 32'h0006_2028);
    write_register(12'h000, ctrl_value(1'b1, '1));

    wait (world_crossing >= start + 3400);
    check_links('0, '1);
    check_link_counters();

    wait (world_crossing >= start + BUNCHES + 20);
    check_links(~LINKS'(7), '1);
    wait_crossings(40);
    drain(20);
    print_statistics("errors");
    check_link_counters();
    check_output_counters();
    for (int j = 0; j < LINKS; j++)
      $display("link %0d: dropped %0d crc %0d capid %0d on time %0d late %0d other %0d",
               j, model.class_count[j][CLASS_DROPPED], model.class_count[j][CLASS_CRC],
               model.class_count[j][CLASS_CAPID], model.class_count[j][CLASS_ON_TIME],
               model.class_count[j][CLASS_LATE], model.class_count[j][CLASS_OTHER]);
  endtask

  // --------------------------------------------------------------------------
  // Late links
  // --------------------------------------------------------------------------

  // Each late period runs past the latency, so that most of its frames are
  // read back from their own slots. LOCK_LOSS is at 255 so that 220
  // consecutive late frames keep the lock.
  task automatic run_late();
    longint orbit;
    int     least;

    bring_up(32'h00FF_1028, 1, 6, 30, 30, '1);
    orbit = (world_crossing / BUNCHES) * BUNCHES;
    for (int k = 0; k < LINKS; k++)
      late_reads[k] = 0;
    plan_mode = PLAN_POISSON;
    plan_mean = 4.0;
    wait_crossings(20);

    // Late by 1 to 8, then by the whole window
    for (int k = 0; k < LINKS; k++)
      link_late[k] = 1 + k;
    wait_crossings(110);
    for (int k = 0; k < LINKS; k++)
      link_late[k] = int'(model.latency) - link_delay[k] - 4;
    wait_crossings(110);
    for (int k = 0; k < LINKS; k++)
      link_late[k] = 0;
    wait_crossings(300);
    check_links('1, '1);
    check_link_counters();

    // Late across the orbit wrap, with own slots in the last lap
    wait (world_crossing >= orbit + 3440);
    for (int k = 0; k < LINKS; k++)
      link_late[k] = 2 + 3 * k;
    wait_crossings(220);
    for (int k = 0; k < LINKS; k++)
      link_late[k] = 0;
    wait_crossings(300);
    drain(20);

    print_statistics("late");
    least = late_reads[0];
    for (int k = 0; k < LINKS; k++) begin
      $display("link %0d: %0d late frames, %0d reads of them", k,
               model.class_count[k][CLASS_LATE], late_reads[k]);
      if (late_reads[k] < least)
        least = late_reads[k];
    end
    if (least < 200)
      fail($sformatf("only %0d reads of late frames on one link", least));
    check_links('1, '1);
    check_link_counters();
    check_output_counters();
    check_status(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  // Link 0 sends the frames of two crossings late by one and is on time
  // again from the next, so the slot of the second crossing's own bunch is
  // not written in that lap. Every frame of link 0 has a hit in channel 0
  // and no other channel gives one, so each bunch of link 0 read as written
  // gives a header with that one hit.
  task automatic run_late_gap();
    longint x;
    longint skipped;
    longint first;
    longint last;
    longint first_absent;
    int     absent;
    int     flagged;

    bring_up(32'h0004_401E, 2, 6, 0, 0, '1);
    plan_mode    = PLAN_CHANNEL;
    plan_channel = 0;
    mark_every   = 0;
    log_headers  = 1'b1;

    x       = world_crossing + 60;
    skipped = x + 1 - link_delay[0];
    first   = skipped - 40;
    last    = skipped + 300;
    schedule_error(0, x, ERROR_BEHIND, 1);
    schedule_error(0, x + 1, ERROR_BEHIND, 1);
    wait (world_crossing >= last + model.latency + 10);
    drain(20);
    log_headers = 1'b0;

    absent       = 0;
    flagged      = 0;
    first_absent = -1;
    for (longint b = first; b <= last; b++) begin
      bit [63:0] word;

      if (b == skipped) begin
        if (header_log.exists(b))
          fail($sformatf("bunch %0d, whose slot link 0 left unwritten, gave a header %016h",
                         bunch_of(b), header_log[b]));
        continue;
      end
      if (!header_log.exists(b)) begin
        if (absent == 0)
          first_absent = b;
        absent++;
        continue;
      end
      word = header_log[b];
      if (word[39:20] != '0 || word[45:40] != 6'd1) begin
        flagged++;
        fail($sformatf("bunch %0d: header %016h, expected one hit and no flag", bunch_of(b), word));
      end
    end
    $display("late_gap: link 0 (delay %0d) late by 1 in crossings of bunches %0d and %0d, bunch %0d left unwritten",
             link_delay[0], bunch_of(x), bunch_of(x + 1), bunch_of(skipped));
    $display("late_gap: %0d of %0d bunches from %0d to %0d gave no header, %0d gave a wrong one",
             absent, last - first, bunch_of(first), bunch_of(last), flagged);
    for (longint b = skipped - 2; b < skipped; b++)
      if (!header_log.exists(b))
        fail($sformatf("late frame of bunch %0d never read as good", bunch_of(b)));
    if (absent != 0)
      fail($sformatf("%0d bunches of link 0 around its late frames gave no header, from bunch %0d on, where only bunch %0d may lack one",
                     absent, bunch_of(first_absent), bunch_of(skipped)));
    print_statistics("late_gap");
    check_links('1, '1);
    check_link_counters();
    check_output_counters();
  endtask

  // Bursts read below the lag limit of 57, which must never be truncated
  // or lost. In a spell of out_ready toggling every cycle, crossings of a
  // few hits fill the queue and build a lag. Then a crossing of 16 hits
  // (7 in half 0) and three of 21 are read at consecutive boundaries while
  // out_ready still toggles. The first spell brings bunches 28 to 31 at
  // lag 27, and the others move the lag and the queue's fill under the
  // four reads. After them, runs of 2 to 5 crossings with a hit in every
  // channel are read with out_ready high.
  localparam int SPELLS       = 6;
  localparam int DENSE_ROUNDS = 8;

  int spell_length [SPELLS] = '{27, 24, 29, 24, 22, 23};
  int spell_half0  [SPELLS] = '{2,  3,  3,  3,  2,  3};
  int spell_half1  [SPELLS] = '{4,  3,  3,  4,  4,  2};
  int spell_rise   [SPELLS] = '{32, 30, 36, 32, 28, 30};
  int burst_hits   [4]      = '{16, 21, 21, 21};

  // One spell and its burst. Returns the lag at which the burst's first
  // crossing was read.
  task automatic spell_round(longint burst, int round, output int lag);
    longint start;

    start = burst - spell_length[round];
    for (longint b = start; b < burst; b++) begin
      script_half0[b] = spell_half0[round];
      script_half1[b] = spell_half1[round];
    end
    script_half0[burst] = 7;
    script_half1[burst] = 9;
    for (int i = 1; i < 4; i++) begin
      script_half0[burst + i] = 10 + i % 2;
      script_half1[burst + i] = 11 - i % 2;
    end

    wait (world_crossing >= start);
    ready_mode = READY_TOGGLE;
    wait (world_crossing >= burst + model.latency + spell_rise[round]);
    ready_mode = READY_HIGH;
    wait (world_crossing >= burst + 140);

    lag = -1;
    for (int i = 0; i < 4; i++) begin
      bit [63:0] word;

      if (!header_log.exists(burst + i)) begin
        fail($sformatf("spell %0d: bunch %0d of the burst gave no header", round, bunch_of(burst + i)));
        continue;
      end
      word = header_log[burst + i];
      if (i == 0)
        lag = word[9:2];
      $display("spell %0d: bunch %0d read at lag %0d, %0d hits, truncated %0b", round, bunch_of(burst + i),
               word[9:2], word[45:40], word[19]);
      if (word[19] || word[45:40] != burst_hits[i])
        fail($sformatf("spell %0d: bunch %0d gave %0d hits, truncated %0b, expected %0d hits", round,
                       bunch_of(burst + i), word[45:40], word[19], burst_hits[i]));
    end
  endtask

  task automatic run_burst_reserve();
    bit [31:0] data;
    longint    first;
    int        lag;

    bring_up(32'h0004_3914, 1, 6, 0, 0, '1);
    plan_mode   = PLAN_SCRIPT;
    mark_every  = 0;
    log_headers = 1'b1;
    clear_statistics();

    first = (world_crossing / BUNCHES + 1) * BUNCHES + 28;
    for (int round = 0; round < SPELLS; round++) begin
      spell_round((round == 0) ? first : world_crossing + 4 + spell_length[round], round, lag);
      if (round == 0 && lag != 27)
        $display("spell 0: bunch 28 read at lag %0d, not the 27 of the intended case", lag);
    end

    for (int round = 0; round < DENSE_ROUNDS; round++) begin
      longint burst;
      int     length;

      length = 2 + round % 4;
      burst  = world_crossing + 2;
      for (longint b = burst; b < burst + length; b++) begin
        script_half0[b] = 3 * LINKS;
        script_half1[b] = 3 * LINKS;
      end
      wait (world_crossing >= burst + 120);
    end
    log_headers = 1'b0;
    drain(20);

    print_statistics("burst_reserve");
    read_register(12'h508, data);
    $display("OUT_LOSS: truncated %0d, lost %0d", data[15:0], data[31:16]);
    if (data != 32'd0)
      fail($sformatf("OUT_LOSS %08h, no crossing was read at the lag limit", data));
    check_status(1'b1);
    check_link_counters();
  endtask

  // A framing error counts with the lock state of the crossing that the
  // abandoned frame belongs to. LOCK_LOSS is 1. Link 0 sends its frames in
  // phase 1, and a start word in place of word 1 of crossing X abandons a
  // frame of X while locked. The link drops lock from X + 1, so when the
  // start of X + 1 abandons that stray start nothing more is counted. Link 1
  // sends its frames in phase 0 and gains lock on bunch 0, and a start word
  // in place of word 1 in the next crossing abandons two frames of that
  // crossing, in which the link is locked.
  task automatic run_frame_error();
    longint start;
    longint x;

    power_on();
    write_register(12'h004, 32'h0001_1014);
    setup_links(1, 4);
    link_start[0] = 1'b1;
    link_start[1] = 1'b0;
    write_register(12'h000, ctrl_value(1'b0, '1));

    start = (world_crossing / BUNCHES + 1) * BUNCHES;
    schedule_error(1, start + link_delay[1] + 1, ERROR_FRAMING, 0);
    x = start + 40;
    schedule_error(0, x, ERROR_FRAMING, 0);
    start_orbit();

    wait_crossings(20);
    check_links(~LINKS'(2), '0);
    expect_register(12'h410, 32'h0002_0000, "LINK_ERR0[1] after a framing error in the first locked crossing");
    expect_register(12'h418, 32'd1, "LINK_ERR2[1]");

    wait (world_crossing >= x + 10);
    check_links(~LINKS'(3), '0);
    expect_register(12'h400, 32'h0001_0000, "LINK_ERR0[0] after a framing error that drops the lock");
    expect_register(12'h408, 32'd1, "LINK_ERR2[0]");
    $display("frame_error: model counts FRAME_ERR %0d and %0d, LOCK_LOST %0d and %0d on links 0 and 1",
             model.frame_errors[0], model.frame_errors[1], model.lock_lost[0], model.lock_lost[1]);
    check_link_counters();
  endtask

  // STATUS read back to back while out_ready is held low, so that the lag
  // grows by one in each crossing up to the limit, and then while empty
  // crossings bring it back to 0. Every STATUS read checks that the highest
  // lag is not below the lag.
  task automatic run_status_lag();
    bit [31:0] data;
    int        previous;
    int        grew;
    int        reads;

    bring_up(32'h0004_C814, 1, 6, 30, 30, '1);
    plan_mode  = PLAN_POISSON;
    plan_mean  = 3.0;
    ready_mode = READY_LOW;
    previous   = 0;
    grew       = 0;
    while (previous < model.lag_limit) begin
      read_register(12'h008, data);
      if (data[7:0] > previous)
        grew++;
      if (data[7:0] < previous)
        fail($sformatf("STATUS lag fell from %0d to %0d with out_ready low", previous, data[7:0]));
      previous = data[7:0];
    end

    plan_mode  = PLAN_QUIET;
    ready_mode = READY_HIGH;
    reads      = 0;
    while (previous > 0 && reads < 100) begin
      read_register(12'h008, data);
      previous = data[7:0];
      reads++;
    end
    $display("status_lag: %0d STATUS reads, %0d with the lag above the highest lag, the lag rose in %0d",
             status_reads, status_lag_misses, grew);
    if (grew < 10)
      fail($sformatf("the lag rose in only %0d STATUS reads", grew));
    drain(20);
    check_status(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Disable around a cancel
  // --------------------------------------------------------------------------

  // Each round enables the event builder while the crossings read are
  // empty. From a chosen bunch on, every crossing gives 48 hits (32 in the
  // second pass), and out_ready toggles in every cycle from the boundary at
  // which that bunch is read, so a crossing read at lag 0 is cancelled.
  // LAG_LIMIT is 1, so the return takes the lag above the limit and the
  // header of the crossing read again shows the cancel, and at most one of
  // the three decisions after the cancelled read can pause. The traffic is
  // the same in every round of a pass, and so is the boundary of the
  // cancel. The first round finds it, and each round after it clears
  // EB_EN so that the first decision to see the disable comes 1 to 10
  // boundaries after the cancelled read: before the cancel is known (1 and
  // 2), after it and before the crossing is read again (3 to 5), and in
  // the reads after the return.
  localparam int DISABLE_OFFSETS  = 10;
  localparam int DISABLE_PASSES   = 2;
  localparam int DENSE_LEAD       = 10;
  localparam int ENABLE_EDGES     = 14;
  localparam int DENSE_CROSSINGS  = 60;
  localparam int RESUME_CROSSINGS = 200;

  int offset_rounds [DISABLE_OFFSETS + 1];
  int pass_hits     [DISABLE_PASSES] = '{CHANNELS, 32};

  // Boundaries whose decisions can first see a CTRL write whose setup
  // phase ends at the given time. A setup end within 1 ns of a clk edge
  // gives no answer, since the simulated period is rounded.
  function automatic bit write_window(real setup_end, output longint early, output longint late);
    real    edges;
    longint first_edge;

    edges      = (setup_end - cycle_ns) / cycle_step - 0.5;
    first_edge = cycle + longint'($floor(edges)) + 1;
    early      = first_decision_after(first_edge + 4);
    late       = first_decision_after(first_edge + 5);
    return (edges - $floor(edges)) * cycle_step > 1.0 && ($ceil(edges) - edges) * cycle_step > 1.0;
  endfunction

  // One round. A target of 0 finds the cancel and returns its boundary
  // after the first read, and one below 0 leaves the event builder on.
  task automatic cancel_round(int round, int target, int crossings, inout longint cancel_at, output bit resumed);
    bit [31:0] data;
    longint    start;
    longint    first;
    longint    x;
    int        restarts;
    int        returns;
    real       now;
    int        shift;
    int        chosen;

    // The hits start up to four crossings later than they might, so that
    // both edges at which the core can take the disable fall between the
    // decisions of boundaries x - 1 and x. The disable starts at a pclk edge
    // that leaves time for the enable before it.
    @(negedge pclk);
    now    = $realtime;
    shift  = 0;
    chosen = -1;
    for (int i = 0; i < 5 && target > 0 && chosen < 0; i++)
      for (int j = ENABLE_EDGES; j < 3 * ENABLE_EDGES && chosen < 0; j++) begin
        longint early;
        longint late;

        x = world_crossing + DENSE_LEAD + i + model.latency + cancel_at + target;
        if (write_window(now + 60.0 + 40.0 * j, early, late) && early == x && late == x) begin
          shift  = i;
          chosen = j;
        end
      end

    start       = world_crossing + DENSE_LEAD + shift;
    first       = start + model.latency;
    steady_from = start;
    steady_to   = start + crossings;
    toggle_from = first;
    ready_mode  = READY_TOGGLE;
    restarts    = restarts_seen;
    returns     = returns_seen;
    write_register(12'h000, ctrl_value(1'b1, '1));

    if (target < 0) begin
      wait (world_crossing >= first + RESUME_CROSSINGS || restarts_seen != restarts);
    end else if (target == 0) begin
      wait (world_crossing >= first + RESUME_CROSSINGS || returns_seen != returns);
      cancel_at = return_decided - first;
      x = world_crossing + 2;
      write_register(12'h000, ctrl_value(1'b0, '1));
    end else begin
      x = first + cancel_at + target;
      if (chosen < 0 || $realtime > now + 40.0 * chosen - 1.0)
        fail($sformatf("round %0d: no pclk edge times the disable to boundary %0d", round, bunch_of(x)));
      while ($realtime < now + 40.0 * chosen - 1.0)
        @(negedge pclk);
      write_register(12'h000, ctrl_value(1'b0, '1));
    end

    // Drain, then the highest lag of the round
    if (target >= 0) begin
      wait (world_crossing >= x + CANCEL_SEEN + 2 + RETURN_READS);
      ready_mode = READY_HIGH;
      wait_crossings(model.latency + model.lag_limit + RETURN_EXCESS + 10);
    end
    resumed = restarts_seen != restarts;
    if (!resumed) begin
      fail($sformatf("round %0d: no header after EB_EN was set, though every crossing from bunch %0d on gives hits",
                     round, bunch_of(start)));
      return;
    end
    if (restart_crossing != first)
      $display("disable_cancel: round %0d, first header of bunch %0d read at boundary %0d, not %0d", round,
               bunch_of(restart_crossing - model.latency), bunch_of(restart_crossing), bunch_of(first));
    if (target < 0)
      return;
    if (returns_seen == returns && target == 0) begin
      fail($sformatf("no crossing read below the lag limit was cancelled in %0d crossings", RESUME_CROSSINGS));
      resumed = 1'b0;
      return;
    end
    read_register(12'h008, data);
    if (data[17] || !data[18])
      fail($sformatf("STATUS %08h after a disable and a drain", data));

    if (returns_seen == returns) begin
      $display("disable_cancel: round %0d, no cancel, disable seen from boundary %0d after the first read",
               round, disable_lo[enables_made % 2] - first);
    end else begin
      longint low;
      longint high;

      low  = disable_lo[enables_made % 2] - return_decided;
      high = disable_hi[enables_made % 2] - return_decided;
      $display("disable_cancel: round %0d, bunch %0d cancelled at lag %0d, %0d boundaries after the first read; disable seen %0d%s boundaries after it; last header bunch %0d, highest lag %0d",
               round, bunch_of(return_bunch), return_lag, return_decided - first, low,
               (high != low) ? $sformatf(" or %0d", high) : "", bunch_of(previous_bunch), data[15:8]);
      if (low == high && low >= 1 && low <= DISABLE_OFFSETS)
        offset_rounds[low]++;
    end
  endtask

  task automatic run_disable_cancel();
    longint cancel_at;
    bit     resumed;
    int     round;

    power_on();
    write_register(12'h004, 32'h0004_0114);
    setup_links(1, 6);
    write_register(12'h000, ctrl_value(1'b0, '1));
    start_orbit();
    plan_mode   = PLAN_STEADY;
    steady_hits = CHANNELS;
    mark_every  = 0;
    wait_crossings(262);
    check_links('1, '1);
    clear_statistics();
    for (int i = 0; i <= DISABLE_OFFSETS; i++)
      offset_rounds[i] = 0;

    round   = 0;
    resumed = 1'b1;
    for (int pass = 0; pass < DISABLE_PASSES && resumed; pass++) begin
      steady_hits = pass_hits[pass];
      cancel_at   = 0;
      cancel_round(round, 0, DENSE_CROSSINGS, cancel_at, resumed);
      $display("disable_cancel: with %0d hits a crossing, the cancelled read comes %0d boundaries after the first read",
               steady_hits, cancel_at);
      for (int target = DISABLE_OFFSETS; target >= 1 && resumed; target--) begin
        round++;
        cancel_round(round, target, DENSE_CROSSINGS, cancel_at, resumed);
      end
      round++;
    end

    // The next enable closes the last round
    if (resumed)
      cancel_round(round, -1, 4, cancel_at, resumed);
    wait (world_crossing >= steady_to + model.latency);
    drain(20);
    print_statistics("disable_cancel");
    for (int i = 1; i <= DISABLE_OFFSETS; i++) begin
      $display("disable_cancel: disable seen %0d boundaries after the cancelled read in %0d rounds", i,
               offset_rounds[i]);
      if (resumed && offset_rounds[i] == 0)
        fail($sformatf("no round saw the disable %0d boundaries after the cancelled read", i));
    end
    check_output_counters();
  endtask

  // --------------------------------------------------------------------------
  // LATENCY written while owed reads wait
  // --------------------------------------------------------------------------

  // Channel 0 of link 0 gives a hit in every crossing, so that no slot is
  // skipped and every crossing read gives a header. With out_ready high, a
  // beat of three crossings with a hit in every channel overflows the
  // queue, and one of them is cancelled with the crossing behind it. A
  // first round finds that crossing with the event builder left on. Each
  // later round clears EB_EN between the cancelled read and its return,
  // writes LATENCY and LAG_LIMIT in the next access and holds out_ready low
  // from the disable, so that the owed reads pause until the write has
  // been made in the core. The owed reads must still return to the
  // cancelled bunch with the latency and lag limit from before the
  // disable. In the last round EB_EN is set again while the owed reads
  // wait, and the reads after the enable must wait for them and then use
  // the new latency. LATENCY is written back before the next round.
  //
  // The round of run late_window follows the others in the tables. While
  // the owed reads wait, link 0 sends the frame of the cancelled bunch
  // again, late by more than the old window and within the new one. It
  // must be taken as another bunch counter, so the owed read still finds
  // the frame sent on time. The rise from 20 to 80 is needed because the
  // late frame can come only after the LATENCY write, 15 or more crossings
  // after the disable.
  localparam int        LATENCY_ROUNDS = 6;
  localparam int        LATE_ROUND     = LATENCY_ROUNDS;
  localparam int        BEAT_LEAD      = 10;
  localparam int        AFTER_ENABLE   = 40;
  localparam bit [31:0] BEAT_SETTINGS  = 32'h0004_7814;

  int round_latency [LATENCY_ROUNDS + 1] = '{26,  26,  14,  20,  26,  26,  80};
  int round_limit   [LATENCY_ROUNDS + 1] = '{120, 120, 120, 40,  60,  100, 120};
  int round_offset  [LATENCY_ROUNDS + 1] = '{2,   1,   2,   2,   2,   2,   2};
  int round_low     [LATENCY_ROUNDS + 1] = '{60,  150, 100, 160, 200, 200, 160};
  bit round_enable  [LATENCY_ROUNDS + 1] = '{0,   0,   0,   0,   0,   1,   0};

  // Links left on at the disable. With link 0 alone the crossing read
  // again gives 6 hits, so the compactor empties sooner after the owed
  // reads. Links 1 to 7 stay off to the end of the run, since they could
  // lock again only at the next bunch 0.
  bit [LINKS-1:0] round_links [LATENCY_ROUNDS + 1] = '{'1, '1, '1, '1, '1, 8'h01, '1};

  int    owed_headers = 0;
  string latency_run  = "disable_latency";

  // out_ready low for the given cycles from phase 0 of a boundary
  task automatic hold_ready(longint boundary, int cycles);
    while (model.crossing < boundary)
      @(negedge clk);
    ready_mode = READY_LOW;
    wait_cycles(cycles);
    ready_mode = READY_HIGH;
  endtask

  // Headers of consecutive bunches from the first, up to last where last
  // is 0 or above, none truncated and none counting a loss
  function automatic void check_period(string label, longint order [$], longint last);
    longint first;

    if (order.size() == 0) begin
      fail($sformatf("%s: no header", label));
      return;
    end
    first = order[0];
    foreach (order[i]) begin
      bit [63:0] word;

      if (order[i] != first + i) begin
        fail($sformatf("%s: header %0d is of bunch %0d, expected %0d", label, i, bunch_of(order[i]),
                       bunch_of(first + i)));
        return;
      end
      word = header_log[order[i]];
      if (word[19] || word[17:10] != 8'd0)
        fail($sformatf("%s: header of bunch %0d at lag %0d, truncated %0b, %0d lost", label,
                       bunch_of(order[i]), word[9:2], word[19], word[17:10]));
    end
    if (last >= 0 && order[$] != last)
      fail($sformatf("%s: headers of bunches %0d to %0d, expected %0d to %0d", label, bunch_of(first),
                     bunch_of(order[$]), bunch_of(first), bunch_of(last)));
  endfunction

  // Reads after an enable made while owed reads waited. They start once
  // the owed reads have ended, STOP_BOUNDARIES boundaries have read nothing
  // and the last word has left, with the restart bit in the first header,
  // and every one of them reads at the new latency, so its header leaves
  // 5 or 6 cycles after the read that this latency gives. One boundary is
  // allowed after the last word, for the core to see the compactor empty.
  function automatic void check_resumed(string label, longint owed [$], longint resumed [$], int latency,
                                        int new_latency, longint enable_edge);
    longint    stopped_at;
    longint    resumed_at;
    longint    quiet_at;
    bit [63:0] word;

    if (owed.size() == 0 || resumed.size() == 0) begin
      fail($sformatf("%s: %0d headers before the enable and %0d after it", label, owed.size(), resumed.size()));
      return;
    end
    stopped_at = owed[$] + latency + header_log[owed[$]][9:2];
    word       = header_log[resumed[0]];
    resumed_at = resumed[0] + new_latency + word[9:2];
    quiet_at   = first_decision_after(quiet_from);
    if (header_log[owed[$]][18])
      fail($sformatf("%s: owed read of bunch %0d carries the restart bit", label, bunch_of(owed[$])));
    if (!word[18])
      fail($sformatf("%s: first header after the enable, of bunch %0d, has no restart bit", label,
                     bunch_of(resumed[0])));
    if (word[9:2] != 8'd0)
      fail($sformatf("%s: first read after the enable at lag %0d", label, word[9:2]));
    if (model.cycle_of_crossing(stopped_at) + 1 <= enable_edge)
      fail($sformatf("%s: last owed read at boundary %0d, before the enable was made", label,
                     bunch_of(stopped_at)));
    if (resumed_at <= stopped_at + STOP_BOUNDARIES)
      fail($sformatf("%s: reading resumed at boundary %0d, %0d after the last owed read at %0d", label,
                     bunch_of(resumed_at), resumed_at - stopped_at, bunch_of(stopped_at)));
    if (resumed_at < quiet_at)
      fail($sformatf("%s: reading resumed at boundary %0d, before the last word left at %0d", label,
                     bunch_of(resumed_at), bunch_of(quiet_at)));
    if (resumed_at > quiet_at + 1 && resumed_at > stopped_at + STOP_BOUNDARIES + 1)
      fail($sformatf("%s: reading resumed at boundary %0d, the last owed read was at %0d and the last word left at %0d",
                     label, bunch_of(resumed_at), bunch_of(stopped_at), bunch_of(quiet_at)));
    check_period($sformatf("%s, after the enable", label), resumed, -1);
    foreach (resumed[i]) begin
      longint delay;

      word  = header_log[resumed[i]];
      delay = header_seen[resumed[i]] - (model.cycle_of_crossing(resumed[i] + new_latency + word[9:2]) + 3);
      if (delay < 5 || delay > 6) begin
        fail($sformatf("%s: header of bunch %0d at lag %0d leaves %0d cycles after its read at LATENCY %0d",
                       label, bunch_of(resumed[i]), word[9:2], delay, new_latency));
        break;
      end
    end
    $display("%s: last owed read at boundary %0d, last owed word in cycle %0d (boundary %0d), reading resumed at boundary %0d, %0d boundaries after the last owed read, with bunch %0d",
             label, bunch_of(stopped_at), quiet_from, bunch_of(quiet_at), bunch_of(resumed_at),
             resumed_at - stopped_at, bunch_of(resumed[0]));
  endfunction

  // One round. Round -1 finds the cancelled read, as boundaries after the
  // read of the beat's first crossing.
  task automatic latency_round(int round, int least_latency, inout int cancel_offset);
    bit [31:0] data;
    bit [31:0] status;
    bit [31:0] written;
    longint    first_bunch;
    int        first_lag;
    int        latency;
    int        limit;
    int        restarts;
    longint    target;
    longint    cancel_bunch;
    longint    last_bunch;
    longint    write_edge;
    longint    enable_edge;
    real       now;
    int        shift;
    int        chosen;
    int        new_latency;
    int        cancel_lag;
    int        split;
    int        top;
    longint    owed [$];
    longint    resumed [$];
    string     label;
    string     early_enable;
    longint    late_crossing;
    int        lateness;
    int        old_window;
    int        new_window;
    int        others;
    int        lates;

    early_enable = "";
    if (round >= 0 && round_enable[round])
      early_enable = ", enable during the owed reads";
    if (round < 0)
      label = $sformatf("%s: first round", latency_run);
    else if (round == LATE_ROUND)
      label = latency_run;
    else
      label = $sformatf("%s: round %0d", latency_run, round);
    header_order.delete();
    restarts = restarts_seen;
    write_register(12'h000, ctrl_value(1'b1, '1));
    wait (restarts_seen != restarts);
    latency     = model.read_latency;
    limit       = model.read_lag_limit;
    first_bunch = previous_bunch;
    first_lag   = previous_lag;
    if (first_lag != 0)
      fail($sformatf("%s: first header at lag %0d", label, first_lag));

    // Beat
    // It starts up to four crossings later than it might, so that both
    // edges at which the core can take the disable fall between the
    // decisions of the target boundary and the one before it.
    @(negedge pclk);
    now    = $realtime;
    shift  = 0;
    chosen = -1;
    target = 0;
    for (int i = 0; i < 5 && round >= 0 && chosen < 0; i++)
      for (int j = 0; j < 80 && chosen < 0; j++) begin
        longint early;
        longint late;
        longint x;

        x = first_bunch + 2 * latency + first_lag + BEAT_LEAD + i + cancel_offset + round_offset[round];
        if (write_window(now + 60.0 + 40.0 * j, early, late) && early == x && late == x) begin
          shift  = i;
          chosen = j;
          target = x;
        end
      end
    beat_from = first_bunch + latency + BEAT_LEAD + shift;
    if (beat_from <= world_crossing)
      fail($sformatf("%s: beat at bunch %0d, already sent", label, bunch_of(beat_from)));

    // First round: the cancelled read, which gave no header, and the bunch
    // read again five boundaries later
    if (round < 0) begin
      wait (world_crossing >= beat_from + latency + 40);
      cancel_bunch = -1;
      for (longint b = beat_from; b < beat_from + BEAT_LENGTH && cancel_bunch < 0; b++) begin
        if (!header_log.exists(b) || !header_log.exists(b - 1))
          continue;
        if (header_log[b][9:2] >= header_log[b - 1][9:2] + RETURN_LAG)
          cancel_bunch = b;
        else if (header_log[b][9:2] != first_lag)
          fail($sformatf("%s: bunch %0d of the beat read at lag %0d before the cancel", label, bunch_of(b),
                         header_log[b][9:2]));
      end
      if (cancel_bunch < 0) begin
        fail($sformatf("%s: no crossing of the beat from bunch %0d was read again", label, bunch_of(beat_from)));
        cancel_offset = 0;
      end else begin
        cancel_offset = int'(cancel_bunch - beat_from);
        $display("%s: beat from bunch %0d, bunch %0d cancelled at lag %0d, read again at lag %0d", label,
                 bunch_of(beat_from), bunch_of(cancel_bunch), first_lag, header_log[cancel_bunch][9:2]);
      end
      beat_from = NEVER;
      write_register(12'h000, ctrl_value(1'b0, '1));
      wait_crossings(latency + limit + 20);
      check_period(label, header_order, -1);
      return;
    end

    // Disable between the cancelled read and its return, LATENCY at once
    cancel_bunch = beat_from + cancel_offset;
    last_bunch   = cancel_bunch + round_offset[round] - 1;
    new_latency  = (round_latency[round] < least_latency) ? least_latency : round_latency[round];
    written      = {8'd0, BEAT_SETTINGS[23:16], 8'(round_limit[round]), 8'(new_latency)};
    if (chosen < 0 || $realtime > now + 40.0 * chosen - 1.0)
      fail($sformatf("%s: no pclk edge times the disable to boundary %0d", label, bunch_of(target)));
    while ($realtime < now + 40.0 * chosen - 1.0)
      @(negedge pclk);
    fork
      hold_ready(target, round_low[round]);
    join_none
    write_register(12'h000, ctrl_value(1'b0, round_links[round]));
    write_expect(12'h004, written, 1'b0);

    // Late frame of the cancelled bunch
    late_crossing = -1;
    if (round == LATE_ROUND) begin
      late_crossing = world_crossing + 2;
      lateness      = int'(late_crossing - link_delay[0] - cancel_bunch);
      old_window    = latency - link_delay[0] - 4;
      new_window    = new_latency - link_delay[0] - 4;
      others        = model.class_count[0][CLASS_OTHER];
      lates         = model.class_count[0][CLASS_LATE];
      if (lateness <= old_window || lateness > new_window)
        fail($sformatf("%s: frame of bunch %0d late by %0d in crossing %0d, outside the windows %0d and %0d", label,
                       bunch_of(cancel_bunch), lateness, bunch_of(late_crossing), old_window, new_window));
      schedule_error(0, late_crossing, ERROR_LATE, lateness);
    end

    // Latest edges at which the core makes the write and the enable
    write_edge  = setup_edge_cycle + 5;
    enable_edge = NEVER;
    restarts    = restarts_seen;
    if (round_enable[round]) begin
      write_expect(12'h000, ctrl_value(1'b1, round_links[round]), 1'b0);
      enable_edge = setup_edge_cycle + 5;
    end
    beat_from = NEVER;
    wait (world_crossing >= target + round_low[round] / 2 + latency + 60);
    if (round_enable[round]) begin
      wait (restarts_seen != restarts || world_crossing >= target + round_low[round] + 200);
      wait_crossings(AFTER_ENABLE);
    end

    // Headers before the enable, and after it where it was made early
    split = header_order.size();
    for (int i = 1; i < header_order.size() && split == header_order.size(); i++)
      if (header_log[header_order[i]][18])
        split = i;
    for (int i = 0; i < header_order.size(); i++)
      if (i < split)
        owed.push_back(header_order[i]);
      else
        resumed.push_back(header_order[i]);
    if (!round_enable[round] && resumed.size() != 0)
      fail($sformatf("%s: header of bunch %0d with the restart bit and no enable", label, bunch_of(resumed[0])));

    // The owed reads came after the write and found the bunches from the
    // cancelled one to the last read before the disable
    check_period(label, owed, last_bunch);
    cancel_lag = -1;
    if (header_log.exists(cancel_bunch)) begin
      longint read_cycle;

      cancel_lag = header_log[cancel_bunch][9:2];
      read_cycle = model.cycle_of_crossing(cancel_bunch + latency + cancel_lag) + 3;
      if (cancel_bunch + latency + cancel_lag <= target)
        fail($sformatf("%s: bunch %0d read at boundary %0d, not after the disable at %0d", label,
                       bunch_of(cancel_bunch), bunch_of(cancel_bunch + latency + cancel_lag), bunch_of(target)));
      if (read_cycle - 2 <= write_edge)
        fail($sformatf("%s: bunch %0d read again in cycle %0d, before the LATENCY write could be made", label,
                       bunch_of(cancel_bunch), read_cycle));
      if (read_cycle - 2 <= enable_edge && round_enable[round])
        fail($sformatf("%s: bunch %0d read again in cycle %0d, before the enable could be made", label,
                       bunch_of(cancel_bunch), read_cycle));
      if (round_limit[round] < limit && cancel_lag < round_limit[round])
        fail($sformatf("%s: bunch %0d read again at lag %0d, below the new limit %0d", label,
                       bunch_of(cancel_bunch), cancel_lag, round_limit[round]));
      if (header_log[cancel_bunch][45:40] != 6 * $countones(round_links[round]))
        fail($sformatf("%s: bunch %0d gave %0d hits, expected %0d", label, bunch_of(cancel_bunch),
                       header_log[cancel_bunch][45:40], 6 * $countones(round_links[round])));
    end
    owed_headers += int'(last_bunch - cancel_bunch + 1);

    // The late frame came before the owed read and was judged by the old
    // window
    if (late_crossing >= 0) begin
      longint written_at;
      longint read_at;

      written_at = model.cycle_of_crossing(late_crossing) + 6;
      if (model.class_count[0][CLASS_OTHER] != others + 1 || model.class_count[0][CLASS_LATE] != lates)
        fail($sformatf("%s: model took %0d frames of link 0 as another bunch counter and %0d as late, expected 1 and 0",
                       label, model.class_count[0][CLASS_OTHER] - others, model.class_count[0][CLASS_LATE] - lates));
      read_at    = (cancel_lag < 0) ? -1 : model.cycle_of_crossing(cancel_bunch + latency + cancel_lag) + 3;
      if (read_at >= 0 && read_at <= written_at)
        fail($sformatf("%s: bunch %0d read again in cycle %0d, before its late frame of crossing %0d was written in cycle %0d",
                       label, bunch_of(cancel_bunch), read_at, bunch_of(late_crossing), written_at));
      $display("%s: link 0 (delay %0d) sent bunch %0d again in crossing %0d, late by %0d, windows %0d and %0d; written in cycle %0d, read again in cycle %0d",
               label, link_delay[0], bunch_of(cancel_bunch), bunch_of(late_crossing), lateness, old_window,
               new_window, written_at, read_at);
    end

    // Reads after the enable, then a disable with nothing owed
    top = -1;
    if (round_enable[round]) begin
      check_resumed(label, owed, resumed, latency, new_latency, enable_edge);
      foreach (resumed[i])
        if (int'(header_log[resumed[i]][9:2]) > top)
          top = header_log[resumed[i]][9:2];
      read_register(12'h008, status);
      if (!status[17] || int'(status[15:8]) != top)
        fail($sformatf("%s: STATUS %08h after the enable, highest header lag since it %0d", label, status, top));
      write_register(12'h000, ctrl_value(1'b0, round_links[round]));
      wait_crossings(new_latency + round_limit[round] + 20);
    end

    read_register(12'h008, status);
    if (status[17] || !status[18])
      fail($sformatf("%s: STATUS %08h after the owed reads", label, status));
    if (header_order.size() != 0 && status[15:8] != header_log[header_order[$]][9:2] && top < 0)
      fail($sformatf("%s: STATUS highest lag %0d, the last header was read at lag %0d", label, status[15:8],
                     header_log[header_order[$]][9:2]));
    read_register(12'h508, data);
    if (data != 32'd0)
      fail($sformatf("%s: OUT_LOSS %08h", label, data));
    $display("%s: LATENCY %0d to %0d, LAG_LIMIT %0d to %0d, disable at the cancelled read plus %0d, out_ready low %0d cycles%s; headers of bunches %0d to %0d, bunch %0d read again at lag %0d, highest lag %0d",
             label, latency, new_latency, limit, round_limit[round], round_offset[round], round_low[round],
             early_enable, bunch_of(header_order[0]),
             bunch_of(header_order[$]), bunch_of(cancel_bunch), cancel_lag, status[15:8]);
    write_expect(12'h004, BEAT_SETTINGS, 1'b0);
  endtask

  // Links locked and warm under the beat, with the event builder off
  task automatic beat_bring_up(output int least_latency);
    power_on();
    write_register(12'h004, BEAT_SETTINGS);
    setup_links(1, 12);
    for (int n = 0; n < CHANNELS; n++)
      write_register(12'h100 + 12'(4 * n), 32'h0A0A_0A0A);
    for (int w = 0; w < THR_WORDS; w++)
      write_register(12'h200 + 12'(4 * w), 32'h1414_1414);
    for (int k = 0; k < LINKS; k++)
      write_register(12'h080 + 12'(4 * k), 32'd30);
    write_register(12'h000, ctrl_value(1'b0, '1));
    plan_mode   = PLAN_BEAT;
    mark_every  = 0;
    log_headers = 1'b1;
    start_orbit();
    wait_crossings(262);
    check_links('1, '1);
    clear_statistics();

    // A lowered LATENCY stays within the bounds of every link
    least_latency = 0;
    for (int k = 0; k < LINKS; k++)
      if (link_delay[k] + 4 > least_latency)
        least_latency = link_delay[k] + 4;
  endtask

  // The next enable closes the last round
  task automatic close_latency_run(bit [LINKS-1:0] links);
    bit [31:0] data;
    int        restarts;

    header_order.delete();
    restarts = restarts_seen;
    write_register(12'h000, ctrl_value(1'b1, links));
    wait (restarts_seen != restarts);
    check_period($sformatf("%s: last enable", latency_run), header_order, -1);
    drain(20);
    print_statistics(latency_run);
    $display("%s: %0d headers of owed reads, %0d headers of a disabled period left after an enable",
             latency_run, owed_headers, owed_after_enable);
    read_register(12'h508, data);
    $display("OUT_LOSS: truncated %0d, lost %0d", data[15:0], data[31:16]);
    check_output_counters();
    check_link_counters();
  endtask

  task automatic run_disable_latency();
    int cancel_offset;
    int least_latency;

    latency_run = "disable_latency";
    beat_bring_up(least_latency);
    cancel_offset = 0;
    latency_round(-1, least_latency, cancel_offset);
    for (int round = 0; round < LATENCY_ROUNDS; round++)
      latency_round(round, least_latency, cancel_offset);
    close_latency_run(round_links[LATENCY_ROUNDS - 1]);
  endtask

  task automatic run_late_window();
    int cancel_offset;
    int least_latency;

    latency_run = "late_window";
    beat_bring_up(least_latency);
    cancel_offset = 0;
    latency_round(-1, least_latency, cancel_offset);
    latency_round(LATE_ROUND, least_latency, cancel_offset);
    close_latency_run(round_links[LATE_ROUND]);
  endtask

  // --------------------------------------------------------------------------
  // Counter saturation
  // --------------------------------------------------------------------------

  // Every link takes one kind of error in almost every crossing until its
  // counter has passed 65,535, which takes about 66,000 crossings. Then
  // every link loses lock until LOCK_LOST has passed 65,535 too.
  task automatic run_saturate();
    bit [31:0] data;
    bit        full;
    longint    start;
    longint    cut_from;

    power_on();
    write_register(12'h004, 32'h00FF_2018);
    setup_links(1, 6);
    write_register(12'h000, ctrl_value(1'b0, '1));
    start_orbit();
    start = world_crossing;
    wait_crossings(12);
    check_links('1, '0);

    for (int k = 0; k < LINKS; k++)
      case (k % 4)
        0:       storm_kind[k] = ERROR_CAPID;
        1:       storm_kind[k] = ERROR_EARLY;
        2:       storm_kind[k] = ERROR_CRC;
        default: storm_kind[k] = ERROR_FRAMING;
      endcase
    storm_from = world_crossing + 4;
    storm_on   = 1'b1;

    do begin
      wait_crossings(500);
      full = 1'b1;
      for (int k = 0; k < LINKS; k++)
        case (storm_kind[k])
          ERROR_CAPID: full &= model.capid_errors[k] == 65535;
          ERROR_EARLY: full &= model.bx_errors[k] == 65535;
          ERROR_CRC:   full &= model.crc_errors[k] == 65535;
          default:     full &= model.frame_errors[k] == 65535;
        endcase
    end while (!full && world_crossing < start + 70000);
    if (!full)
      fail("error counters not saturated after 70,000 crossings");
    $display("saturate: counters full at crossing %0d of the run", world_crossing - start);

    // Past the largest value
    wait_crossings(300);
    storm_on = 1'b0;
    wait_crossings(10);
    check_links('1, '1);
    check_link_counters();
    for (int k = 0; k < LINKS; k++) begin
      read_register(12'h400 + 12'(16 * k), data);
      $display("link %0d: LINK_ERR0 %08h", k, data);
    end

    // A clear starts the count again
    for (int k = 0; k < LINKS; k++) begin
      write_register(12'h400 + 12'(16 * k), 32'd0);
      write_register(12'h404 + 12'(16 * k), 32'd0);
    end
    for (int k = 0; k < LINKS; k++)
      schedule_error(k, world_crossing + 10 + k, storm_kind[k], 0);
    wait_crossings(30);
    check_link_counters();
    check_links('1, '1);

    // Lock losses
    // A link regains lock only on the frame of bunch 0, so each orbit is cut
    // to two crossings by a stray bc0. With delays of 0 and a LOCK_LOSS of
    // 1, every link then locks in the first crossing of each orbit and
    // loses lock at the error of the second.
    write_register(12'h000, ctrl_value(1'b0, '0));
    write_register(12'h004, 32'h0001_2018);
    for (int k = 0; k < LINKS; k++) begin
      link_delay[k] = 0;
      write_register(12'h040 + 12'(4 * k), 32'd0);
    end
    for (int k = 0; k < LINKS; k++)
      case (k % 4)
        0:       storm_kind[k] = ERROR_MISSING;
        1:       storm_kind[k] = ERROR_CRC;
        2:       storm_kind[k] = ERROR_CAPID;
        default: storm_kind[k] = ERROR_EARLY;
      endcase
    write_register(12'h000, ctrl_value(1'b0, '1));
    cut_from    = cycle;
    short_orbit = 2;
    storm_from  = world_crossing;
    storm_on    = 1'b1;

    full = 1'b0;
    for (int round = 0; round < 300 && !full; round++) begin
      wait_crossings(500);
      full = 1'b1;
      for (int k = 0; k < LINKS; k++)
        full &= model.lock_lost[k] == 65535;
    end
    if (!full)
      fail("LOCK_LOST not saturated after 150,000 crossings");
    $display("saturate: LOCK_LOST full after %0d crossings of short orbits", (cycle - cut_from) / 2);

    // Past the largest value, then whole orbits again
    wait_crossings(600);
    storm_on = 1'b0;
    wait_crossings(4);
    short_orbit = 0;
    wait_crossings(262);
    check_links('1, '1);
    for (int k = 0; k < LINKS; k++)
      expect_register(12'h408 + 12'(16 * k), 32'd65535, $sformatf("LINK_ERR2[%0d] after the lock losses", k));
    expect_register(12'h00C, 32'd65535, "ORBIT after the short orbits");
    check_link_counters();

    // A clear starts the count again
    for (int k = 0; k < LINKS; k++)
      write_register(12'h408 + 12'(16 * k), 32'd0);
    write_register(12'h00C, 32'd0);
    for (int k = 0; k < LINKS; k++)
      schedule_error(k, world_crossing + 10 + k, storm_kind[k], 0);
    wait_crossings(30);
    check_link_counters();
    stray_bc0 = 1'b1;
    wait_crossings(12);
    check_links('1, '0);
    expect_register(12'h00C, 32'd1, "ORBIT after a stray bc0");
    check_link_counters();
  endtask

  // --------------------------------------------------------------------------
  // Reset edges
  // --------------------------------------------------------------------------

  // Resets: 0 core, 1 APB, 2 both at once, 3 both with presetn later
  task automatic pulse_resets(int kind, real length_ns, output real release_ns);
    bit core;
    bit apb;

    core = kind != 1;
    apb  = kind != 0;
    if (core)
      rst_n = 1'b0;
    if (kind == 3)
      #(7.0 + below(1, 60));
    if (apb)
      presetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (kind == 3) begin
      #(7.0 + below(1, 60));
      presetn = 1'b1;
    end else if (apb) begin
      presetn = 1'b1;
    end
    release_ns = $realtime;
  endtask

  // Accesses from the first cycle after release. Each one is refused in the
  // first cycle of its access phase with no effect, or takes effect, and
  // after the first that takes effect every one does. One whose setup edge
  // comes 8 pclk periods or more after the release must find the core ready.
  task automatic accesses_after_release(real release_ns, string label);
    apb_result_t result;
    bit          taken;
    int          after_taken;

    taken       = 1'b0;
    after_taken = 0;
    for (int i = 0; i < 16 && after_taken < 2; i++) begin
      bit        write;
      bit [11:0] address;
      bit [31:0] value;
      real       setup_edge;
      int        waits_allowed;

      write   = i % 2 == 1;
      address = write ? 12'h080 + 12'(4 * below(1, LINKS)) : 12'h004;
      value   = 32'(1 + below(1, 250));
      apb_transfer(write, address, value, result);
      setup_edge = setup_ns + 20.0;

      // Inside the APB domain's own reset the answer waits for its end
      waits_allowed = (setup_edge < presetn_rise_ns + 80.0) ? 3 : 1;

      if (result.aborted) begin
        fail($sformatf("%s: access %0d after release aborted", label, i));
      end else if (result.error) begin
        if (taken)
          fail($sformatf("%s: access %0d refused after one took effect", label, i));
        if (setup_edge >= release_ns + 320.0)
          fail($sformatf("%s: access refused with its setup edge %0.1f ns after release",
                         label, setup_edge - release_ns));
        if (result.waits > waits_allowed)
          fail($sformatf("%s: refusal after %0d access cycles", label, result.waits));
      end else begin
        taken = 1'b1;
        after_taken++;
        if (write)
          model.apply_write(address, value, result.lo, result.hi);
        else if (result.data != model.rw_value(address))
          fail($sformatf("%s: read of %03h after release gave %08h, expected %08h",
                         label, address, result.data, model.rw_value(address)));
      end
    end
    if (!taken)
      fail($sformatf("%s: no access took effect after release", label));
  endtask

  // Every register at its reset value, after a core reset
  task automatic check_reset_state(string label);
    bit [31:0] data;

    for (int a = 0; a < 'h510; a += 4) begin
      register_kind_t kind;
      int             index;

      kind = decode(12'(a), index);
      if (kind == REG_UNMAPPED)
        continue;
      read_register(12'(a), data);

      // The count restarts at the next bc0, and the compactor is empty
      if (kind == REG_STATUS) begin
        data[16] = 1'b0;
        data[18] = 1'b0;
      end
      if (access_of(kind) != ACCESS_RW && data != 32'd0)
        fail($sformatf("%s: register %03h reads %08h", label, a, data));
    end
  endtask

  // Counters, which an APB reset must leave alone
  task automatic read_counters(output bit [31:0] values [$]);
    values.delete();
    for (int a = 0; a < 'h510; a += 4) begin
      register_kind_t kind;
      int             index;
      bit [31:0]      data;

      kind = decode(12'(a), index);
      if (access_of(kind) != ACCESS_RC)
        continue;
      read_register(12'(a), data);
      values.push_back(data);
    end
  endtask

  // Random settings, link enables, and error counts from a burst of garbage
  task automatic random_state();
    bit [LINKS-1:0] links;

    for (int k = 0; k < LINKS; k++)
      link_mode[k] = LINK_IDLE;
    write_register(12'h000, 32'd0);
    write_register(12'h004, {8'd0, 8'(1 + below(1, 255)), 8'(draw(1)), 8'(draw(1))});
    for (int k = 0; k < LINKS; k++) begin
      write_register(12'h040 + 12'(4 * k), draw(1));
      write_register(12'h080 + 12'(4 * k), draw(1));
    end
    for (int i = 0; i < 4; i++) begin
      write_register(12'h100 + 12'(4 * below(1, CHANNELS)), draw(1));
      write_register(12'h200 + 12'(4 * below(1, THR_WORDS)), draw(1));
    end
    links = LINKS'(draw(1));
    write_register(12'h000, ctrl_value(1'b0, links));
    if (!world_running && below(1, 2) == 0)
      start_orbit();

    for (int k = 0; k < LINKS; k++)
      link_mode[k] = links[k] ? LINK_GARBAGE : LINK_IDLE;
    wait_crossings(20 + below(1, 80));
    for (int k = 0; k < LINKS; k++)
      link_mode[k] = LINK_IDLE;
    wait_crossings(4);
  endtask

  // A reset into a read or a write, at an offset from the call
  task automatic reset_across_access(int kind, bit write, real offset_ns);
    apb_result_t result;
    string       label;
    bit [11:0]   target;
    bit [31:0]   old_value;
    bit [31:0]   new_value;
    bit [31:0]   data;
    real         release_ns;
    bit          core;

    core      = kind != 1;
    target    = 12'h100 + 12'(4 * below(1, CHANNELS));
    old_value = draw(1) | 32'h0000_0100;
    new_value = draw(1) | 32'h0001_0000;
    write_register(target, old_value);
    label = $sformatf("reset kind %0d %0.1f ns into a %s", kind, offset_ns, write ? "write" : "read");

    fork
      apb_transfer(write, target, new_value, result);
      begin
        #(offset_ns);
        pulse_resets(kind, 160.0, release_ns);
      end
    join

    // Reads give the value before the reset, or pslverr
    if (!result.aborted && !write && !result.error && result.data != old_value)
      fail($sformatf("%s: read gave %08h, expected %08h", label, result.data, old_value));
    if (kind == 0 && result.aborted)
      fail($sformatf("%s: transfer aborted", label));
    if (!core && write && !result.aborted && !result.error)
      model.apply_write(target, new_value, result.lo, result.hi);

    accesses_after_release(release_ns, label);

    // A core reset clears the target, an APB reset leaves a write in full
    // or not at all
    apb_transfer(1'b0, target, 32'd0, result);
    data = result.data;
    if (result.error)
      fail($sformatf("%s: read of %03h refused", label, target));
    if (!core && write && data == new_value && model.rw_value(target) == old_value)
      model.apply_write(target, new_value, result.lo, result.lo);
    if (data != model.rw_value(target))
      fail($sformatf("%s: %03h holds %08h, expected %08h", label, target, data, model.rw_value(target)));
  endtask

  // An access held in its access phase through presetn. It is answered in
  // the first pclk cycle after the APB domain leaves reset.
  task automatic access_through_apb_reset(bit write, real offset_ns);
    string     label;
    bit [11:0] target;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit        answered;
    bit        error;
    bit [31:0] answer_data;
    real       answer_ns;
    real       setup_at;
    real       fall_ns;
    real       release_ns;
    real       due_ns;
    apb_result_t result;

    target    = 12'h100 + 12'(4 * below(1, CHANNELS));
    old_value = draw(1) | 32'h0000_0100;
    new_value = draw(1) | 32'h0001_0000;
    write_register(target, old_value);
    label = $sformatf("presetn %0.1f ns into a held %s", offset_ns, write ? "write" : "read");

    @(negedge pclk);
    psel     = 1'b1;
    penable  = 1'b0;
    pwrite   = write;
    paddr    = target;
    pwdata   = write ? new_value : 32'd0;
    setup_at = $realtime;
    answered = 1'b0;

    fork
      begin
        #(offset_ns);
        fall_ns = $realtime;
        pulse_resets(1, 160.0, release_ns);
      end
      begin
        @(negedge pclk);
        penable = 1'b1;
        for (int i = 0; i < 30 && !answered; i++) begin
          #1.0;
          if (pready === 1'b1) begin
            answered    = 1'b1;
            answer_ns   = $realtime;
            error       = pslverr;
            answer_data = prdata;
          end else begin
            @(negedge pclk);
          end
        end
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
      end
    join

    if (!answered) begin
      fail($sformatf("%s: never answered", label));
    end else if (answer_ns > fall_ns) begin
      // First pclk rising edge after the two periods of the domain's reset
      due_ns = setup_at + 20.0;
      while (due_ns < release_ns + 80.0)
        due_ns += 40.0;
      if (answer_ns < due_ns || answer_ns > due_ns + 40.0)
        fail($sformatf("%s: answered %0.1f ns after presetn rose, expected the cycle from %0.1f ns",
                       label, answer_ns - release_ns, due_ns - release_ns));
    end else if (write && !error) begin
      model.apply_write(target, new_value, cycle, cycle);
    end
    if (answered && !write && !error && answer_data != old_value)
      fail($sformatf("%s: read gave %08h, expected %08h", label, answer_data, old_value));

    accesses_after_release(release_ns, label);

    apb_transfer(1'b0, target, 32'd0, result);
    data = result.data;
    if (result.error)
      fail($sformatf("%s: read of %03h refused", label, target));
    if (write && data == new_value && model.rw_value(target) == old_value)
      model.apply_write(target, new_value, cycle, cycle);
    if (data != model.rw_value(target))
      fail($sformatf("%s: %03h holds %08h, expected %08h", label, target, data, model.rw_value(target)));
  endtask

  task automatic run_reset_edges();
    bit [31:0] counts_before [$];
    bit [31:0] counts_after [$];
    real       release_ns;
    int        sweeps;

    power_on();

    // Each reset at its least length, from a random state
    for (int round = 0; round < 8; round++) begin
      int    kind;
      string label;

      kind  = round % 4;
      label = $sformatf("round %0d, reset kind %0d", round, kind);
      random_state();
      if (kind == 1)
        read_counters(counts_before);
      @(negedge pclk);
      #(real'(below(1, 4000)) / 100.0);
      pulse_resets(kind, 160.0, release_ns);
      accesses_after_release(release_ns, label);
      if (kind == 1) begin
        read_counters(counts_after);
        foreach (counts_before[i])
          if (counts_before[i] != counts_after[i])
            fail($sformatf("%s: counter %0d changed from %08h to %08h across presetn alone",
                           label, i, counts_before[i], counts_after[i]));
        for (int a = 0; a < 'h240; a += 4) begin
          register_kind_t reg_kind;
          int             index;
          bit [31:0]      data;

          reg_kind = decode(12'(a), index);
          if (access_of(reg_kind) == ACCESS_RW)
            read_register(12'(a), data);
        end
      end else begin
        check_reset_state(label);
      end
    end

    // Each reset in every clk cycle of a read and of a write
    sweeps = 0;
    for (int kind = 0; kind < 4; kind++)
      for (real offset = real'(below(1, 300)) / 100.0; offset < 360.0; offset += 7.3) begin
        reset_across_access(kind, sweeps % 2 == 1, offset);
        sweeps++;
      end

    // Accesses held through presetn
    for (real offset = 1.0; offset < 240.0; offset += 9.7) begin
      access_through_apb_reset(sweeps % 2 == 1, offset + real'(below(1, 300)) / 100.0);
      sweeps++;
    end
    $display("reset_edges: %0d resets across accesses", sweeps);
  endtask


  // ==========================================================================
  // Main
  // ==========================================================================

  // The runs named in +test, joined by "+"
  function automatic void split_runs(string list, ref string names [$]);
    int from;

    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // Stimulus and receiver as at the start. The core reset is asserted at
  // once, so that no word of the run before reaches a receiver that has
  // forgotten its headers. The run's own power-on completes the reset.
  function automatic void fresh_world();
    rst_n = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      link_mode[k]       = LINK_IDLE;
      link_late[k]       = 0;
      link_second_due[k] = 1'b0;
    end
    error_plan.delete();
    error_param.delete();
    late_sent.delete();
    script_half0.delete();
    script_half1.delete();
    header_log.delete();
    header_seen.delete();
    header_order.delete();
    beat_from         = NEVER;
    plan_mode         = PLAN_QUIET;
    plan_mean         = 4.0;
    mark_every        = 8;
    mark_all          = 1'b0;
    hit_links         = '1;
    plan_channel      = 0;
    steady_hits       = CHANNELS;
    steady_from       = 0;
    steady_to         = 0;
    storm_on          = 1'b0;
    short_orbit       = 0;
    stray_bc0         = 1'b0;
    ready_mode        = READY_HIGH;
    ready_low_percent = 20;
    toggle_from       = 0;
    lag_exact         = 1'b0;
    lag_synced        = 1'b0;
    log_headers       = 1'b0;
    measure           = 1'b0;
    disable_made      = '{1'b0, 1'b0};
    header_period     = enables_made;
    clear_statistics();
  endfunction

  initial begin
    string runs [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    stream_state[0] = stream_state[0] ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    stream_state[1] = stream_state[1] ^ (64'(seed) * 64'h0000_0001_0000_0193);
    void'(draw(0));
    void'(draw(1));
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);
    clear_statistics();
    split_runs(test_name, runs);

    foreach (runs[i]) begin
      if (i > 0) begin
        fresh_world();
        $display("run %s from cycle %0d", runs[i], cycle);
      end
      case (runs[i])
        "workload":      run_workload();
        "bursts":        run_bursts();
        "alternate":     run_alternate();
        "wrap":          run_wrap();
        "idle":          run_idle();
        "dense":         run_dense();
        "resets":        run_resets();
        "config":        run_config();
        "errors":        run_errors();
        "saturate":      run_saturate();
        "reset_edges":   run_reset_edges();
        "late":          run_late();
        "late_gap":      run_late_gap();
        "burst_reserve": run_burst_reserve();
        "frame_error":   run_frame_error();
        "status_lag":    run_status_lag();
        "disable_cancel": run_disable_cancel();
        "disable_latency": run_disable_latency();
        "late_window":   run_late_window();
        default:         fail($sformatf("unknown run %s", runs[i]));
      endcase
      if (runs.size() > 1)
        $display("run %s ended at cycle %0d", runs[i], cycle);
    end

    $display("run %s ended at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  // The saturation run needs 65,535 crossings of error frames and then
  // 65,535 lock losses of two crossings each
  initial begin
    string names;
    string runs [$];
    real   limit_ns;

    limit_ns = 0.0;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    split_runs(names, runs);
    foreach (runs[i])
      limit_ns += (runs[i] == "saturate") ? 8_000_000.0 : 2_000_000.0;
    #(limit_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
