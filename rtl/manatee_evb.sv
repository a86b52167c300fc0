// ----------------------------------------------------------------------------
// manatee_evb.sv  Link error-recovery and reorder unit, top level
// ----------------------------------------------------------------------------

module manatee_evb #(
  parameter int LINKS = 8
) (
  // core
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bc0,
  input  logic [48*LINKS-1:0]   link_data,
  output logic [63:0]           out_data,
  output logic                  out_valid,
  input  logic                  out_ready,

  // APB
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each internal reset also crosses to the other domain as a level
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  logic apb_rst_n;
  // verilator lint_on SYNCASYNCNET

  reset_sync u_reset_sync_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_rst_n)
  );

  // Chains are stitched in after synthesis
  assign scan_out = 4'b0;

  // --------------------------------------------------------------------------
  // Bunch counter
  // --------------------------------------------------------------------------

  logic        running;
  logic [11:0] bunch;
  logic        phase;
  logic        parity;
  logic        bc0_error;

  bunch_counter u_bunch_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc0       (bc0),
    .running   (running),
    .bunch     (bunch),
    .phase     (phase),
    .parity    (parity),
    .bc0_error (bc0_error)
  );

  // --------------------------------------------------------------------------
  // Registers and APB crossing
  // --------------------------------------------------------------------------

  logic                 eb_enable;
  logic [LINKS-1:0]     link_enable;
  logic [7:0]           latency;
  logic [7:0]           lag_limit;
  logic [7:0]           read_latency;
  logic [7:0]           read_lag_limit;
  logic [7:0]           lock_loss;
  logic [8*LINKS-1:0]   delay;
  logic [8*LINKS-1:0]   floor;
  logic [32*LINKS-1:0]  settings_rdata;

  logic                 request;
  logic                 request_write;
  logic [11:2]          request_address;
  logic [31:0]          request_wdata;
  logic                 core_ready;
  logic                 core_busy;
  logic                 access_valid;
  logic                 answer_valid;
  logic                 access_write;
  logic [11:2]          access_address;
  logic [31:0]          access_wdata;
  logic [31:0]          access_rdata;
  logic                 access_error;

  // The request fields are held stable on the APB side until the answer
  // returns, and the handshake registers them into the core domain. Only
  // the result registers of config_regs cross back.
  apb_slave u_apb_slave (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .core_rdata      (access_rdata),
    .core_error      (access_error),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata)
  );

  cdc_handshake u_cdc_handshake (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_request    (request),
    .apb_write      (request_write),
    .apb_address    (request_address),
    .apb_wdata      (request_wdata),
    .apb_ready      (core_ready),
    .apb_busy       (core_busy),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .answer_valid   (answer_valid)
  );

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------

  logic [LINKS-1:0]     locked;
  logic [LINKS-1:0]     crc_error;
  logic [LINKS-1:0]     frame_error;
  logic [LINKS-1:0]     bx_error;
  logic [LINKS-1:0]     capid_error;
  logic [LINKS-1:0]     lock_lost;
  logic [LINKS-1:0]     mark_valid;
  logic [8*LINKS-1:0]   mark_slot;

  logic [LINKS-1:0]     read_csb;
  logic [9*LINKS-1:0]   read_address;
  logic                 capture_valid;
  logic                 capture_half;
  logic [1:0]           expected_tag;
  logic [LINKS-1:0]     link_warm;
  logic [LINKS-1:0]     link_active;

  logic [3*LINKS-1:0]   candidate_valid;
  logic [48*LINKS-1:0]  candidate_hits;
  logic [LINKS-1:0]     link_stale;
  logic [LINKS-1:0]     link_bad;

  logic settings_write;

  assign settings_write = access_valid & access_write;

  for (genvar k = 0; k < LINKS; k++) begin : link
    logic        link_clk;
    logic [3:0]  enable_history;
    logic        result_valid;
    logic [7:0]  result_slot;
    logic [7:0]  result_expected_slot;
    logic        slot_written;
    logic [1:0]  result_tag;
    logic        result_bad;
    logic        result_dropped;
    logic [59:0] result_channels;
    logic        result_mark;
    logic        write_csb;
    logic        write_web;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [191:0] pedestals;
    logic [47:0] thresholds;

    // The link clock runs for four cycles after LINK_EN falls, so that the
    // front end sees the disable and the writer finishes its last word. It
    // also runs during reset, as the configuration register clocks do.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable_history <= '0;
      end else begin
        enable_history <= {enable_history[2:0], link_enable[k]};
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!core_rst_n | link_enable[k] | (|enable_history)),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    link_front_end #(.LINK(k)) u_front_end (
      .clk                  (link_clk),
      .rst_n                (core_rst_n),
      .enable               (link_enable[k]),
      .link_word            (link_data[48*k +: 48]),
      .running              (running),
      .bunch                (bunch),
      .phase                (phase),
      .parity               (parity),
      .delay                (delay[8*k +: 8]),
      .latency              (read_latency),
      .lock_loss            (lock_loss),
      .floor                (floor[8*k +: 8]),
      .result_valid         (result_valid),
      .result_slot          (result_slot),
      .result_expected_slot (result_expected_slot),
      .result_tag           (result_tag),
      .result_bad           (result_bad),
      .result_dropped       (result_dropped),
      .result_channels      (result_channels),
      .result_mark          (result_mark),
      .crc_error            (crc_error[k]),
      .frame_error          (frame_error[k]),
      .bx_error             (bx_error[k]),
      .capid_error          (capid_error[k]),
      .lock_lost            (lock_lost[k]),
      .locked               (locked[k])
    );

    bank_writer u_writer (
      .clk                  (link_clk),
      .rst_n                (core_rst_n),
      .enable               (link_enable[k]),
      .running              (running),
      .phase                (phase),
      .result_valid         (result_valid),
      .result_slot          (result_slot),
      .result_expected_slot (result_expected_slot),
      .result_tag           (result_tag),
      .result_bad           (result_bad),
      .result_dropped       (result_dropped),
      .result_channels      (result_channels),
      .result_mark          (result_mark),
      .write_csb            (write_csb),
      .write_web            (write_web),
      .write_address        (write_address),
      .write_data           (write_data),
      .mark_valid           (mark_valid[k]),
      .mark_slot            (mark_slot[8*k +: 8]),
      .read_slot            (read_address[9*k + 1 +: 8]),
      .slot_written         (slot_written)
    );

    bank_ram u_bank (
      .clk           (clk),
      .write_csb     (write_csb),
      .write_web     (write_web),
      .write_address (write_address),
      .write_data    (write_data),
      .read_csb      (read_csb[k]),
      .read_address  (read_address[9*k +: 9]),
      .read_data     (read_data)
    );

    link_settings #(.LINK(k)) u_settings (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .write_strobe (settings_write),
      .read_strobe  (access_valid),
      .word         (access_address),
      .access_wdata (access_wdata),
      .read_value   (settings_rdata[32*k +: 32]),
      .pedestals    (pedestals),
      .thresholds   (thresholds)
    );

    bank_reader #(.LINK(k)) u_reader (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .read_data       (read_data),
      .slot_written    (slot_written),
      .capture_valid   (capture_valid),
      .capture_half    (capture_half),
      .expected_tag    (expected_tag),
      .link_warm       (link_warm[k]),
      .link_active     (link_active[k]),
      .pedestals       (pedestals),
      .thresholds      (thresholds),
      .candidate_valid (candidate_valid[3*k +: 3]),
      .candidate_hits  (candidate_hits[48*k +: 48]),
      .link_stale      (link_stale[k]),
      .link_bad        (link_bad[k])
    );
  end

  // --------------------------------------------------------------------------
  // Event builder
  // --------------------------------------------------------------------------

  logic              pause_request;
  logic              compactor_empty;
  logic              half_valid;
  logic              half_index;
  logic [11:0]       half_bunch;
  logic [7:0]        half_lag;
  logic              half_restart;
  logic              half_epoch;
  logic              rewind;
  logic [7:0]        rewind_lag;
  logic [7:0]        lag;
  logic [7:0]        lag_highest;
  logic              reading;
  logic              pause_event;
  logic              skip_event;
  logic              header_event;
  logic              word_event;
  logic              truncated_event;
  logic              lost_event;

  read_control #(.LINKS(LINKS)) u_read_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .running         (running),
    .bunch           (bunch),
    .phase           (phase),
    .parity          (parity),
    .eb_enable       (eb_enable),
    .link_enable     (link_enable),
    .latency         (latency),
    .lag_limit       (lag_limit),
    .pause_request   (pause_request),
    .compactor_empty (compactor_empty),
    .rewind          (rewind),
    .rewind_lag      (rewind_lag),
    .mark_valid      (mark_valid),
    .mark_slot       (mark_slot),
    .bc0_error       (bc0_error),
    .read_csb        (read_csb),
    .read_address    (read_address),
    .capture_valid   (capture_valid),
    .capture_half    (capture_half),
    .expected_tag    (expected_tag),
    .link_warm       (link_warm),
    .link_active     (link_active),
    .half_valid      (half_valid),
    .half_index      (half_index),
    .half_bunch      (half_bunch),
    .half_lag        (half_lag),
    .half_restart    (half_restart),
    .half_epoch      (half_epoch),
    .lag             (lag),
    .lag_highest     (lag_highest),
    .read_latency    (read_latency),
    .read_lag_limit  (read_lag_limit),
    .reading         (reading),
    .pause_event     (pause_event),
    .skip_event      (skip_event)
  );

  hit_compactor #(.LINKS(LINKS)) u_hit_compactor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .candidate_valid (candidate_valid),
    .candidate_hits  (candidate_hits),
    .half_valid      (half_valid),
    .half_index      (half_index),
    .half_bunch      (half_bunch),
    .half_lag        (half_lag),
    .half_restart    (half_restart),
    .half_epoch      (half_epoch),
    .link_stale      (link_stale),
    .link_bad        (link_bad),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .pause_request   (pause_request),
    .lag_limit       (read_lag_limit),
    .rewind          (rewind),
    .rewind_lag      (rewind_lag),
    .empty           (compactor_empty),
    .header_event    (header_event),
    .word_event      (word_event),
    .truncated_event (truncated_event),
    .lost_event      (lost_event)
  );

  config_regs #(.LINKS(LINKS)) u_config_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .access_valid    (access_valid),
    .answer_valid    (answer_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .eb_enable       (eb_enable),
    .link_enable     (link_enable),
    .latency         (latency),
    .lag_limit       (lag_limit),
    .lock_loss       (lock_loss),
    .delay           (delay),
    .floor           (floor),
    .settings_rdata  (settings_rdata),
    .lag             (lag),
    .lag_highest     (lag_highest),
    .running         (running),
    .reading         (reading),
    .compactor_empty (compactor_empty),
    .locked          (locked),
    .link_warm       (link_warm),
    .bc0_error       (bc0_error),
    .crc_error       (crc_error),
    .frame_error     (frame_error),
    .bx_error        (bx_error),
    .capid_error     (capid_error),
    .lock_lost       (lock_lost),
    .header_event    (header_event),
    .word_event      (word_event),
    .truncated_event (truncated_event),
    .lost_event      (lost_event),
    .pause_event     (pause_event),
    .skip_event      (skip_event)
  );

endmodule
