// ----------------------------------------------------------------------------
// evb_model.sv  Reference model of the event builder
// ----------------------------------------------------------------------------

package evb_model_pkg;

  localparam int LINKS     = 8;
  localparam int CHANNELS  = 6 * LINKS;
  localparam int BUNCHES   = 3564;
  localparam int SLOTS     = 256;
  localparam int HISTORY   = 8;
  localparam int CHANGES   = 4;
  localparam int THR_WORDS = (CHANNELS - 1) / 4 + 1;

  localparam bit [31:0] LATENCY_RESET = 32'h0004_4010;
  localparam bit [31:0] CTRL_MASK     = 32'h0000_0001 | (((32'd1 << LINKS) - 1) << 16);
  localparam longint    NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;

  // Largest L + LAG_LIMIT - D_k, and how far a return can take the lag
  // above LAG_LIMIT
  localparam int        WRITE_BOUND   = 228;
  localparam int        RETURN_EXCESS = 4;

  // A return takes the lag to that of the cancelled read plus RETURN_LAG,
  // and the next RETURN_READS reads are never skipped. A crossing first
  // read at boundary X is read again at X + RETURN_LAG, and boundary
  // X + CANCEL_SEEN reads nothing, so reads at X + 1 to X + 3 can be
  // cancelled with it.
  localparam int        RETURN_LAG    = 5;
  localparam int        RETURN_READS  = 8;
  localparam int        CANCEL_SEEN   = 4;

  // After a disable, an enable starts reading only once this many crossing
  // boundaries in a row have read nothing
  localparam int        STOP_BOUNDARIES = 5;

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic bit [7:0] crc8(bit [87:0] data);
    bit [7:0] crc;
    bit       feedback;

    crc = 8'h00;
    for (int i = 87; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Channels are packed channel 0 high, ten bits each
  function automatic bit [95:0] make_frame(bit marker, bit [7:0] bunch_count, bit [59:0] channels);
    bit [47:0] word0;
    bit [47:0] word1;

    word0 = {1'b1, marker, bunch_count, channels[59:30], 8'h00};
    word1 = {1'b0, channels[29:0], 9'h000, 8'h00};
    word1[7:0] = crc8({word0, word1[47:8]});
    return {word0, word1};
  endfunction

  function automatic bit frame_crc_good(bit [47:0] word0, bit [47:0] word1);
    return crc8({word0, word1[47:8]}) == word1[7:0];
  endfunction

  function automatic bit [59:0] frame_channels(bit [47:0] word0, bit [47:0] word1);
    return {word0[37:8], word1[46:17]};
  endfunction

  // ==========================================================================
  // Bunch arithmetic
  // ==========================================================================

  // Unwrapped crossing numbers count from a start well above zero, so that
  // a delay or lateness never takes them below it.
  function automatic int bunch_of(longint unwrapped);
    return int'(unwrapped % BUNCHES);
  endfunction

  function automatic bit [1:0] lap_tag(longint unwrapped);
    int       bunch;
    bit       parity;
    bit [1:0] high;

    bunch  = bunch_of(unwrapped);
    parity = (unwrapped / BUNCHES) % 2;
    high   = bunch[9:8];
    return high + {parity, 1'b0};
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  typedef enum int {
    REG_UNMAPPED,
    REG_CTRL,
    REG_LATENCY,
    REG_STATUS,
    REG_ORBIT,
    REG_DELAY,
    REG_FLOOR,
    REG_PED,
    REG_THR,
    REG_LINK_ERR0,
    REG_LINK_ERR1,
    REG_LINK_ERR2,
    REG_LINK_STATUS,
    REG_OUT_HEADERS,
    REG_OUT_WORDS,
    REG_OUT_LOSS,
    REG_OUT_FLOW
  } register_kind_t;

  typedef enum int {
    ACCESS_NONE,
    ACCESS_RW,
    ACCESS_RO,
    ACCESS_RC
  } access_t;

  function automatic register_kind_t decode(bit [11:0] address, output int index);
    int word;

    word  = address[11:2];
    index = 0;

    if (word == 0)
      return REG_CTRL;
    if (word == 1)
      return REG_LATENCY;
    if (word == 2)
      return REG_STATUS;
    if (word == 3)
      return REG_ORBIT;
    if (word >= 'h10 && word < 'h10 + LINKS) begin
      index = word - 'h10;
      return REG_DELAY;
    end
    if (word >= 'h20 && word < 'h20 + LINKS) begin
      index = word - 'h20;
      return REG_FLOOR;
    end
    if (word >= 'h40 && word < 'h40 + CHANNELS) begin
      index = word - 'h40;
      return REG_PED;
    end
    if (word >= 'h80 && word < 'h80 + THR_WORDS) begin
      index = word - 'h80;
      return REG_THR;
    end
    if (word >= 'h100 && word < 'h100 + 4 * LINKS) begin
      index = (word - 'h100) / 4;
      case ((word - 'h100) % 4)
        0:       return REG_LINK_ERR0;
        1:       return REG_LINK_ERR1;
        2:       return REG_LINK_ERR2;
        default: return REG_LINK_STATUS;
      endcase
    end
    if (word == 'h140)
      return REG_OUT_HEADERS;
    if (word == 'h141)
      return REG_OUT_WORDS;
    if (word == 'h142)
      return REG_OUT_LOSS;
    if (word == 'h143)
      return REG_OUT_FLOW;
    return REG_UNMAPPED;
  endfunction

  function automatic access_t access_of(register_kind_t kind);
    case (kind)
      REG_UNMAPPED:                               return ACCESS_NONE;
      REG_STATUS, REG_LINK_STATUS:                return ACCESS_RO;
      REG_ORBIT, REG_LINK_ERR0, REG_LINK_ERR1,
      REG_LINK_ERR2, REG_OUT_HEADERS,
      REG_OUT_WORDS, REG_OUT_LOSS, REG_OUT_FLOW:  return ACCESS_RC;
      default:                                    return ACCESS_RW;
    endcase
  endfunction

  function automatic bit [31:0] writable_mask(register_kind_t kind);
    case (kind)
      REG_CTRL:             return CTRL_MASK;
      REG_LATENCY:          return 32'h00FF_FFFF;
      REG_DELAY, REG_FLOOR: return 32'h0000_00FF;
      REG_PED, REG_THR:     return 32'hFFFF_FFFF;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  // ==========================================================================
  // Predictions
  // ==========================================================================

  typedef struct packed {
    bit        possible;
    bit        certain;
    bit [15:0] word_a;
    bit [15:0] word_b;
  } hit_candidate_t;

  typedef struct packed {
    bit [LINKS-1:0]                  can_disabled;
    bit [LINKS-1:0]                  can_stale;
    bit [LINKS-1:0]                  can_bad;
    bit [LINKS-1:0]                  can_good;
    hit_candidate_t [CHANNELS-1:0]   candidate;
  } prediction_t;

  // An entry with no content only clears the slot's written bit
  typedef struct packed {
    longint    stamp;
    bit        content;
    bit [1:0]  tag;
    bit        bad;
    bit        dropped;
    bit [59:0] channels;
  } slot_write_t;

  typedef enum int {
    CLASS_DROPPED,
    CLASS_CRC,
    CLASS_CAPID,
    CLASS_ON_TIME,
    CLASS_LATE,
    CLASS_OTHER,
    CLASS_LOCK
  } frame_class_t;

  function automatic bit prediction_can_be_empty(prediction_t p);
    for (int k = 0; k < LINKS; k++) begin
      bit must_hit;

      must_hit = 1'b0;
      for (int c = 0; c < 6; c++)
        if (p.candidate[6 * k + c].certain)
          must_hit = 1'b1;
      if (must_hit && p.can_good[k] && !(p.can_disabled[k] || p.can_stale[k] || p.can_bad[k]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit prediction_can_be_full(prediction_t p);
    for (int k = 0; k < LINKS; k++)
      if (p.can_good[k])
        for (int c = 0; c < 6; c++)
          if (p.candidate[6 * k + c].possible)
            return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Core model
  // ==========================================================================

  class evb_model;

    // Configuration as the core holds it
    bit [31:0] ctrl;
    bit [7:0]  latency;
    bit [7:0]  lag_limit;
    bit [7:0]  lock_loss;

    // LATENCY and LAG_LIMIT as reading uses them, and as the last enable
    // was checked against. Reads owed after a disable keep the values of
    // the period before, also across a write or an enable made meanwhile,
    // and the enable's values apply from the first read after it.
    bit [7:0]  read_latency;
    bit [7:0]  read_lag_limit;
    bit [7:0]  enable_latency;
    bit [7:0]  enable_lag_limit;

    // LATENCY of the write windows. From a disable it stays at the value
    // the reads used until the testbench knows that no read can come.
    bit        window_held;
    bit [7:0]  held_latency;
    bit [7:0]  delay      [LINKS];
    bit [7:0]  skip_floor [LINKS];
    bit [31:0] pedestal   [CHANNELS];
    bit [7:0]  threshold  [CHANNELS];

    // Pedestal, threshold and link enable changes whose core cycle is known
    // only to lie between the start and the end of their APB access.
    bit [31:0] pedestal_base    [CHANNELS];
    bit [7:0]  threshold_base   [CHANNELS];
    int        changes          [CHANNELS];
    longint    change_lo        [CHANNELS][CHANGES];
    longint    change_hi        [CHANNELS][CHANGES];
    bit [31:0] change_pedestal  [CHANNELS][CHANGES];
    bit [7:0]  change_threshold [CHANNELS][CHANGES];
    bit        enabled_before   [LINKS];
    longint    enable_change_lo [LINKS];
    longint    enable_change_hi [LINKS];
    int        warm_events      [LINKS];
    longint    warm_clear_lo    [LINKS][CHANGES];
    longint    warm_clear_hi    [LINKS][CHANGES];

    // Local count
    bit        running;
    longint    crossing;
    bit        phase;
    longint    last_crossing;
    longint    crossing_cycle [4096];

    // Link front ends
    bit        pending_valid    [LINKS];
    bit [47:0] pending_word     [LINKS];
    longint    pending_crossing [LINKS];
    bit        done_valid       [LINKS];
    bit [47:0] done_word0       [LINKS];
    bit [47:0] done_word1       [LINKS];
    longint    done_crossing    [LINKS];
    bit        locked           [LINKS];
    bit [1:0]  capacitor_phase  [LINKS];
    int        consecutive      [LINKS];
    longint    active_from      [LINKS];

    // Counters
    int        crc_errors     [LINKS];
    int        frame_errors   [LINKS];
    int        bx_errors      [LINKS];
    int        capid_errors   [LINKS];
    int        lock_lost      [LINKS];
    int        orbit_errors;
    int        class_count    [LINKS][7];

    // Banks and written bits as a short history of events per slot
    slot_write_t bank   [LINKS][SLOTS][HISTORY];
    longint      mark   [SLOTS];
    bit          mark_unsure [SLOTS];
    int          head   [LINKS][SLOTS];
    int          filled [LINKS][SLOTS];

    function new();
      core_reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset(longint cycle);
      ctrl      = 32'd0;
      latency   = LATENCY_RESET[7:0];
      lag_limit = LATENCY_RESET[15:8];
      lock_loss = LATENCY_RESET[23:16];
      read_latency     = latency;
      read_lag_limit   = lag_limit;
      enable_latency   = latency;
      enable_lag_limit = lag_limit;
      window_held      = 1'b0;
      held_latency     = latency;

      for (int k = 0; k < LINKS; k++) begin
        delay[k]            = 8'd0;
        skip_floor[k]       = 8'd0;
        enabled_before[k]   = 1'b0;
        enable_change_lo[k] = 0;
        enable_change_hi[k] = 0;
        warm_events[k]      = 0;
        pending_valid[k]    = 1'b0;
        done_valid[k]       = 1'b0;
        locked[k]           = 1'b0;
        capacitor_phase[k]  = 2'd0;
        consecutive[k]      = 0;
        active_from[k]      = NEVER;
        crc_errors[k]       = 0;
        frame_errors[k]     = 0;
        bx_errors[k]        = 0;
        capid_errors[k]     = 0;
        lock_lost[k]        = 0;
        for (int i = 0; i < 7; i++)
          class_count[k][i] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          head[k][s]   = 0;
          filled[k][s] = 0;
        end
      end

      for (int n = 0; n < CHANNELS; n++) begin
        pedestal[n]       = 32'd0;
        threshold[n]      = 8'd0;
        pedestal_base[n]  = 32'd0;
        threshold_base[n] = 8'd0;
        changes[n]        = 0;
      end

      for (int s = 0; s < SLOTS; s++) begin
        mark[s]        = -1;
        mark_unsure[s] = 1'b0;
      end

      orbit_errors = 0;
      running      = 1'b0;
      phase        = 1'b0;
      if (crossing < 2 * BUNCHES)
        crossing = 2 * BUNCHES;
      last_crossing = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function bit link_enabled(int k);
      return ctrl[16 + k];
    endfunction

    function bit event_builder_enabled();
      return ctrl[0];
    endfunction

    function bit bounds_broken(bit [31:0] new_ctrl, bit [7:0] new_latency, bit [7:0] new_lag_limit,
                               int link, bit [7:0] new_delay);
      if (!new_ctrl[0])
        return 1'b0;
      for (int k = 0; k < LINKS; k++) begin
        int d;

        d = (k == link) ? int'(new_delay) : int'(delay[k]);
        if (new_ctrl[16 + k]) begin
          if (int'(new_latency) < d + 4)
            return 1'b1;
          if (int'(new_latency) + int'(new_lag_limit) - d > WRITE_BOUND)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Answer with pslverr as the core would, without changing anything
    function bit write_refused(bit [11:0] address, bit [31:0] data);
      register_kind_t kind;
      int             index;
      bit [31:0]      value;

      kind  = decode(address, index);
      value = data & writable_mask(kind);

      case (access_of(kind))
        ACCESS_NONE: return 1'b1;
        ACCESS_RO:   return 1'b1;
        ACCESS_RC:   return 1'b0;
        default:     ;
      endcase

      case (kind)
        REG_CTRL:
          return bounds_broken(value, latency, lag_limit, -1, 8'd0);
        REG_LATENCY: begin
          if (event_builder_enabled())
            return 1'b1;
          if (value[23:16] == 8'd0)
            return 1'b1;
          return bounds_broken(ctrl, value[7:0], value[15:8], -1, 8'd0);
        end
        REG_DELAY: begin
          if (link_enabled(index))
            return 1'b1;
          return bounds_broken(ctrl, latency, lag_limit, index, value[7:0]);
        end
        default:
          return 1'b0;
      endcase
    endfunction

    function bit [31:0] rw_value(bit [11:0] address);
      register_kind_t kind;
      int             index;

      kind = decode(address, index);
      case (kind)
        REG_CTRL:    return ctrl;
        REG_LATENCY: return {8'd0, lock_loss, lag_limit, latency};
        REG_DELAY:   return {24'd0, delay[index]};
        REG_FLOOR:   return {24'd0, skip_floor[index]};
        REG_PED:     return pedestal[index];
        REG_THR:     return {threshold[4 * index + 3], threshold[4 * index + 2],
                             threshold[4 * index + 1], threshold[4 * index]};
        default:     return 32'd0;
      endcase
    endfunction

    // First read after an enable
    function void start_reading();
      read_latency   = enable_latency;
      read_lag_limit = enable_lag_limit;
      release_window();
    endfunction

    // Reading has stopped, so the write windows follow LATENCY again
    function void release_window();
      window_held = 1'b0;
    endfunction

    function int window_latency();
      return window_held ? int'(held_latency) : int'(latency);
    endfunction

    // Apply an accepted write whose core cycle lies between lo and hi
    function void apply_write(bit [11:0] address, bit [31:0] data, longint lo, longint hi);
      register_kind_t kind;
      int             index;
      bit [31:0]      value;

      kind  = decode(address, index);
      value = data & writable_mask(kind);

      case (kind)
        REG_CTRL: begin
          if (value[0] && !ctrl[0]) begin
            enable_latency   = latency;
            enable_lag_limit = lag_limit;
          end
          if (!value[0] && ctrl[0] && !window_held) begin
            window_held  = 1'b1;
            held_latency = latency;
          end
          for (int k = 0; k < LINKS; k++)
            if (value[16 + k] != ctrl[16 + k]) begin
              enabled_before[k]   = ctrl[16 + k];
              enable_change_lo[k] = lo;
              enable_change_hi[k] = hi;
              if (value[16 + k])
                link_enable(k, lo, hi);
              else
                link_disable(k, hi);
            end
          ctrl = value;
        end
        REG_LATENCY: begin
          latency   = value[7:0];
          lag_limit = value[15:8];
          lock_loss = value[23:16];
        end
        REG_DELAY:
          delay[index] = value[7:0];
        REG_FLOOR:
          skip_floor[index] = value[7:0];
        REG_PED: begin
          pedestal[index] = value;
          record_change(index, lo, hi);
        end
        REG_THR:
          for (int j = 0; j < 4; j++) begin
            threshold[4 * index + j] = value[8 * j +: 8];
            record_change(4 * index + j, lo, hi);
          end
        REG_ORBIT:
          orbit_errors = 0;
        REG_LINK_ERR0: begin
          crc_errors[index]   = 0;
          frame_errors[index] = 0;
        end
        REG_LINK_ERR1: begin
          bx_errors[index]    = 0;
          capid_errors[index] = 0;
        end
        REG_LINK_ERR2:
          lock_lost[index] = 0;
        default: ;
      endcase
    endfunction

    function void record_change(int n, longint lo, longint hi);
      if (changes[n] == CHANGES) begin
        pedestal_base[n]  = change_pedestal[n][0];
        threshold_base[n] = change_threshold[n][0];
        for (int i = 1; i < CHANGES; i++) begin
          change_lo[n][i - 1]        = change_lo[n][i];
          change_hi[n][i - 1]        = change_hi[n][i];
          change_pedestal[n][i - 1]  = change_pedestal[n][i];
          change_threshold[n][i - 1] = change_threshold[n][i];
        end
        changes[n]--;
      end
      change_lo[n][changes[n]]        = lo;
      change_hi[n][changes[n]]        = hi;
      change_pedestal[n][changes[n]]  = pedestal[n];
      change_threshold[n][changes[n]] = threshold[n];
      changes[n]++;
    endfunction

    function void link_enable(int k, longint lo, longint hi);
      pending_valid[k] = 1'b0;
      done_valid[k]    = 1'b0;
      locked[k]        = 1'b0;
      consecutive[k]   = 0;
      active_from[k]   = running ? crossing + 1 : NEVER;
      if (running)
        restart_warm(k, lo, hi);
      else
        warm_events[k] = 0;
    endfunction

    // Clears of the warm count, each known to lie between lo and hi
    function void restart_warm(int k, longint lo, longint hi);
      if (warm_events[k] == CHANGES) begin
        for (int i = 1; i < CHANGES; i++) begin
          warm_clear_lo[k][i - 1] = warm_clear_lo[k][i];
          warm_clear_hi[k][i - 1] = warm_clear_hi[k][i];
        end
        warm_events[k]--;
      end
      warm_clear_lo[k][warm_events[k]] = lo;
      warm_clear_hi[k][warm_events[k]] = hi;
      warm_events[k]++;
    endfunction

    // A link is warm 256 phase-0 cycles after the last clear of its count
    function void warm_at(int k, longint cycle, output bit can_warm, output bit can_cold);
      can_warm = 1'b0;
      can_cold = 1'b0;
      for (int i = warm_events[k] - 1; i >= 0; i--) begin
        if (warm_clear_lo[k][i] > cycle)
          continue;
        if (cycle >= warm_clear_lo[k][i] + 2 * 255 - 4)
          can_warm = 1'b1;
        if (cycle < warm_clear_hi[k][i] + 2 * 257 + 4)
          can_cold = 1'b1;
        if (warm_clear_hi[k][i] <= cycle)
          return;
      end
      can_cold = 1'b1;
    endfunction

    // The written bits clear at the disable. The clear is placed at the
    // latest cycle that the disable can take, and predict() lets a read
    // around it find the link stale.
    function void link_disable(int k, longint hi);
      pending_valid[k] = 1'b0;
      done_valid[k]    = 1'b0;
      locked[k]        = 1'b0;
      active_from[k]   = NEVER;
      for (int s = 0; s < SLOTS; s++)
        add_event(k, s, '{stamp: hi + 1, default: '0});
    endfunction

    // ------------------------------------------------------------------------
    // Core cycle
    // ------------------------------------------------------------------------

    function void core_step(longint cycle, bit bc0, bit [48*LINKS-1:0] words);
      if (bc0) begin
        if (!running) begin
          running  = 1'b1;
          crossing = (crossing / BUNCHES + 1) * BUNCHES;
          phase    = 1'b0;
          for (int k = 0; k < LINKS; k++)
            if (link_enabled(k)) begin
              active_from[k] = crossing;
              restart_warm(k, cycle, cycle);
            end
        end else if (!(bunch_of(crossing) == 0 && phase == 1'b0)) begin
          orbit_errors = saturate(orbit_errors);
          for (int k = 0; k < LINKS; k++)
            if (link_enabled(k))
              restart_warm(k, cycle, cycle);
          crossing = (crossing / BUNCHES + 1) * BUNCHES;
          phase    = 1'b0;
        end
      end

      if (!running)
        return;

      if (phase == 1'b0)
        crossing_cycle[crossing % 4096] = cycle;

      for (int k = 0; k < LINKS; k++)
        if (link_enabled(k) && crossing >= active_from[k])
          link_word(k, words[48 * k +: 48]);

      if (phase == 1'b0 && last_crossing >= 0)
        for (int k = 0; k < LINKS; k++)
          if (link_enabled(k) && last_crossing >= active_from[k])
            classify(k, last_crossing);

      if (phase == 1'b0)
        last_crossing = crossing;

      if (phase == 1'b1)
        crossing++;
      phase = !phase;
    endfunction

    // A framing error counts with the lock state of the crossing that the
    // abandoned frame belongs to. That is the current crossing, or at phase
    // 0 the one before, which is classified only after this word, so
    // locked[k] holds the right state in both cases.
    function void link_word(int k, bit [47:0] word);
      if (word[47]) begin
        if (pending_valid[k] && locked[k])
          frame_errors[k] = saturate(frame_errors[k]);
        pending_valid[k]    = 1'b1;
        pending_word[k]     = word;
        pending_crossing[k] = crossing;
      end else if (pending_valid[k]) begin
        done_valid[k]    = 1'b1;
        done_word0[k]    = pending_word[k];
        done_word1[k]    = word;
        done_crossing[k] = pending_crossing[k];
        pending_valid[k] = 1'b0;
      end
    endfunction

    function void write_slot(int k, longint bunch, longint stamp, bit bad, bit dropped, bit [59:0] channels);
      int          slot;
      slot_write_t entry;

      slot           = bunch_of(bunch) % SLOTS;
      entry.stamp    = stamp;
      entry.content  = 1'b1;
      entry.tag      = lap_tag(bunch);
      entry.bad      = bad;
      entry.dropped  = dropped;
      entry.channels = (bad || dropped) ? 60'd0 : channels;
      if (!bad && !dropped)
        for (int c = 0; c < 6; c++)
          if (channels[59 - 10 * c - 2 -: 8] > skip_floor[k]) begin
            mark[slot]        = bunch;
            mark_unsure[slot] = 1'b0;
          end
      add_event(k, slot, entry);
    endfunction

    function void add_event(int k, int slot, slot_write_t entry);
      head[k][slot] = (head[k][slot] + 1) % HISTORY;
      bank[k][slot][head[k][slot]] = entry;
      if (filled[k][slot] < HISTORY)
        filled[k][slot]++;
    endfunction

    // A late write clears the written bit of the expected slot. Of two
    // events with one stamp the later added is found, so a write of the
    // same slot wins over the clear.
    function void clear_written(int k, longint expected, longint stamp);
      add_event(k, bunch_of(expected) % SLOTS, '{stamp: stamp, default: '0});
    endfunction

    function int saturate(int counter);
      return (counter < 65535) ? counter + 1 : counter;
    endfunction

    // The lateness is the distance back to the nearest bunch whose bits 7:0
    // equal the bunch counter. Across the orbit wrap that is not the
    // difference of the counters modulo 256, because 3564 is not a multiple
    // of 256, and a counter from 236 up names no bunch there.
    function void classify(int k, longint x);
      bit           frame;
      bit [47:0]    word0;
      bit [47:0]    word1;
      bit [59:0]    channels;
      bit           crc_good;
      longint       expected;
      longint       stamp;
      longint       full;
      int           lateness;
      int           window;
      bit [1:0]     capid;
      bit           capid_bad;
      bit           nameless;
      frame_class_t result;

      frame = done_valid[k] && done_crossing[k] == x;
      if (frame) begin
        done_valid[k] = 1'b0;
        word0    = done_word0[k];
        word1    = done_word1[k];
        channels = frame_channels(word0, word1);
        crc_good = frame_crc_good(word0, word1);
      end

      expected = x - delay[k];
      stamp    = crossing_cycle[x % 4096] + 6;

      if (frame && !crc_good)
        crc_errors[k] = saturate(crc_errors[k]);

      if (!locked[k]) begin
        if (frame && crc_good && word0[46] && word0[45:38] == 8'd0 && bunch_of(expected) == 0) begin
          locked[k]          = 1'b1;
          capacitor_phase[k] = channels[59:58];
          consecutive[k]     = 0;
          write_slot(k, expected, stamp, 1'b0, 1'b0, channels);
          class_count[k][CLASS_LOCK]++;
        end else begin
          write_slot(k, expected, stamp, 1'b0, 1'b1, 60'd0);
          class_count[k][CLASS_DROPPED]++;
        end
        return;
      end

      if (!frame) begin
        result = CLASS_DROPPED;
        write_slot(k, expected, stamp, 1'b0, 1'b1, 60'd0);
      end else if (!crc_good) begin
        result = CLASS_CRC;
        write_slot(k, expected, stamp, 1'b1, 1'b0, 60'd0);
      end else begin
        lateness = ((bunch_of(expected) - int'(word0[45:38])) % 256 + 256) % 256;
        nameless = 1'b0;
        if (lateness > bunch_of(expected)) begin
          if (int'(word0[45:38]) >= BUNCHES % 256)
            nameless = 1'b1;
          lateness = bunch_of(expected) + BUNCHES % 256 - int'(word0[45:38]);
        end
        full      = expected - lateness;
        capid     = bunch_of(full) + capacitor_phase[k];
        capid_bad = 1'b0;
        for (int c = 0; c < 6; c++)
          if (channels[59 - 10 * c -: 2] != capid)
            capid_bad = 1'b1;
        window = window_latency() - int'(delay[k]) - 4;

        if (nameless) begin
          result = CLASS_OTHER;
          bx_errors[k] = saturate(bx_errors[k]);
          write_slot(k, expected, stamp, 1'b1, 1'b0, 60'd0);
        end else if (capid_bad) begin
          result = CLASS_CAPID;
          capid_errors[k] = saturate(capid_errors[k]);
          write_slot(k, expected, stamp, 1'b1, 1'b0, 60'd0);
        end else if (lateness == 0) begin
          result = CLASS_ON_TIME;
          write_slot(k, expected, stamp, 1'b0, 1'b0, channels);
        end else if (lateness <= window) begin
          result = CLASS_LATE;
          bx_errors[k] = saturate(bx_errors[k]);
          clear_written(k, expected, stamp);
          write_slot(k, full, stamp, 1'b0, 1'b0, channels);
        end else begin
          result = CLASS_OTHER;
          bx_errors[k] = saturate(bx_errors[k]);
          write_slot(k, expected, stamp, 1'b1, 1'b0, 60'd0);
        end
      end

      class_count[k][result]++;
      if (result == CLASS_ON_TIME) begin
        consecutive[k] = 0;
      end else begin
        consecutive[k]++;
        if (consecutive[k] >= int'(lock_loss)) begin
          locked[k]      = 1'b0;
          consecutive[k] = 0;
          lock_lost[k] = saturate(lock_lost[k]);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    // The slot map. A mark is set by a good frame with a charge above its
    // floor and cleared when the read passes the slot. A slot that the read
    // never reached keeps the mark of an earlier lap. Answers 0 clear,
    // 1 marked and 2 unknown.
    function int marked(longint bunch);
      int slot;

      slot = bunch_of(bunch) % SLOTS;
      if (mark_unsure[slot])
        return 2;
      return (mark[slot] >= 0 && mark[slot] <= bunch) ? 1 : 0;
    endfunction

    function void pass_slot(longint bunch, bit sure);
      int slot;

      slot = bunch_of(bunch) % SLOTS;
      if (mark[slot] < 0 || mark[slot] > bunch)
        return;
      if (sure) begin
        mark[slot]        = -1;
        mark_unsure[slot] = 1'b0;
      end else begin
        mark_unsure[slot] = 1'b1;
      end
    endfunction

    function longint cycle_of_crossing(longint x);
      return crossing_cycle[x % 4096];
    endfunction

    // Last event of a slot before the given cycle. A read finds the content
    // of the last write there when the written bit is still set.
    function bit slot_at(int k, longint bunch, longint cycle, output slot_write_t found);
      int     slot;
      longint best;
      bit     any;

      slot = bunch_of(bunch) % SLOTS;
      best = -1;
      any  = 1'b0;
      for (int i = 0; i < filled[k][slot]; i++) begin
        slot_write_t entry;

        entry = bank[k][slot][(head[k][slot] - i + HISTORY) % HISTORY];
        if (entry.stamp < cycle && entry.stamp > best) begin
          best  = entry.stamp;
          found = entry;
          any   = 1'b1;
        end
      end
      return any;
    endfunction

    function void channel_word(int n, bit [9:0] field, bit [31:0] ped_word, bit [7:0] thr,
                               output bit hit, output bit [15:0] word);
      bit [7:0] ped;
      bit [7:0] charge;
      bit [5:0] number;

      ped    = ped_word[8 * field[9:8] +: 8];
      charge = (field[7:0] > ped) ? field[7:0] - ped : 8'd0;
      number = n[5:0];
      hit    = charge > thr;
      word   = {number, field[9:8], charge};
    endfunction

    // A channel read in cycle c is evaluated within cycles c to c + 3.
    // Every setting in force at some point of that span is a candidate.
    function hit_candidate_t evaluate(int n, bit [9:0] field, longint cycle);
      hit_candidate_t result;
      bit             hit;
      bit [15:0]      word;
      bit             first;

      result.possible = 1'b0;
      result.certain  = 1'b1;
      result.word_a   = 16'd0;
      result.word_b   = 16'd0;
      first           = 1'b1;

      for (int i = changes[n] - 1; i >= -1; i--) begin
        bit [31:0] ped_word;
        bit [7:0]  thr;
        bit        done;

        if (i >= 0 && change_lo[n][i] > cycle + 3)
          continue;
        ped_word = (i >= 0) ? change_pedestal[n][i] : pedestal_base[n];
        thr      = (i >= 0) ? change_threshold[n][i] : threshold_base[n];
        done     = i < 0 || change_hi[n][i] < cycle;
        channel_word(n, field, ped_word, thr, hit, word);
        if (hit) begin
          if (!result.possible)
            result.word_a = word;
          result.word_b   = word;
          result.possible = 1'b1;
        end else begin
          result.certain = 1'b0;
        end
        if (done)
          break;
      end
      if (!result.possible)
        result.certain = 1'b0;
      return result;
    endfunction

    // What a read of a bunch decided in cycle (cycle - 1) can report
    function prediction_t predict(longint bunch, longint cycle);
      prediction_t p;

      p = '0;
      for (int k = 0; k < LINKS; k++) begin
        bit          can_on;
        bit          can_off;
        bit          can_warm;
        bit          can_cold;
        bit          have;
        slot_write_t entry;

        if (cycle - 1 < enable_change_lo[k]) begin
          can_on  = enabled_before[k];
          can_off = !enabled_before[k];
        end else if (cycle - 1 > enable_change_hi[k]) begin
          can_on  = link_enabled(k);
          can_off = !link_enabled(k);
        end else begin
          can_on  = enabled_before[k] || link_enabled(k);
          can_off = !enabled_before[k] || !link_enabled(k);
        end

        warm_at(k, cycle - 1, can_warm, can_cold);

        p.can_disabled[k] = can_off;
        if (!can_on)
          continue;

        // A disable that lands between the decision and the read has
        // already cleared the written bits
        if (enabled_before[k] && !link_enabled(k) && cycle >= enable_change_lo[k] &&
            cycle <= enable_change_hi[k] + 1)
          p.can_stale[k] = 1'b1;

        if (can_cold)
          p.can_stale[k] = 1'b1;
        if (!can_warm)
          continue;

        have = slot_at(k, bunch, cycle, entry);
        if (!have || !entry.content || entry.tag != lap_tag(bunch)) begin
          p.can_stale[k] = 1'b1;
          continue;
        end
        if (entry.bad || entry.dropped) begin
          p.can_bad[k] = 1'b1;
          continue;
        end

        p.can_good[k] = 1'b1;
        for (int c = 0; c < 6; c++)
          p.candidate[6 * k + c] = evaluate(6 * k + c, entry.channels[59 - 10 * c -: 10], cycle);
      end
      return p;
    endfunction

  endclass

endpackage
