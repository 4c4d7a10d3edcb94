// Register file, crossings and sequencer
module orx_control #(
  parameter int GRAM_COLUMNS = 4,
  parameter int LAG_BITS = 12
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               test_mode,
  output logic               core_rst,
  output logic               engine_rst,
  output logic               engine_flush,

  input  logic [11:0]        paddr,
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [31:0]        pwdata,
  output logic [31:0]        prdata,
  output logic               pready,
  output logic               pslverr,
  output logic               irq,

  output logic [15:0]        capture_delay,
  output logic [3:0]         kp_shift,
  output logic [3:0]         ki_shift,
  output logic               track_enable,
  output logic [3:0]         gram_shift,

  input  logic               adc_rst_core,
  input  logic               tx_rst_core,
  output logic               capture_start,
  output logic               capture_abort,
  input  logic               capture_done,
  input  logic               ingest_idle,

  output logic               pass_start,
  output logic               pass_kind,
  output logic               pass_band,
  output logic signed [LAG_BITS-1:0] pass_lag_t,
  output logic signed [LAG_BITS-1:0] pass_lag_o,
  output logic [6:0]         pass_entry,
  output logic               pass_invert,
  output logic [31:0]        pass_freq,
  input  logic               pass_busy,
  input  logic               align_done,
  input  logic               align_band,
  input  logic signed [LAG_BITS-1:0] align_lag,
  input  logic [15:0]        align_phase,
  input  logic               align_edge,
  input  logic               fit_pass_done,
  output logic [15:0]        theta0,

  output logic               solve_start,
  output logic [30:0]        solve_diag_load,
  output logic [15:0]        solve_theta_o,
  input  logic               solve_done,
  input  logic               solve_fail,
  input  logic               event_count,

  output logic [2:0]         bank_owner,
  output logic [2:0]         bank_owner_next,
  output logic [1:0]         gram_owner,
  output logic               gate_stream,
  output logic               gate_track,
  output logic               gate_gram,
  output logic               gate_solve,

  output logic [9:0]         debug_bank_ce,
  output logic               debug_bank_we,
  output logic [7:0]         debug_bank_addr,
  output logic [127:0]       debug_bank_wdata,
  input  logic [127:0]       bank_rdata [10],
  output logic               debug_gram_ce,
  output logic               debug_gram_we,
  output logic [6:0]         debug_gram_addr,
  output logic [63:0]        debug_gram_wdata,
  input  logic [63:0]        debug_gram_rdata
);

  // resets
  logic p_rst;
  logic p_rst_asserted;
  logic core_rst_pclk;
  logic core_rst_asserted_pclk;
  logic p_rst_core;
  logic pclk_channel_rst;
  logic core_channel_rst;

  orx_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .in_reset    ()
  );

  orx_reset_sync u_pclk_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst         (p_rst),
    .in_reset    (p_rst_asserted)
  );

  orx_reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst_pclk),
    .in_reset    (core_rst_asserted_pclk)
  );

  orx_reset_sync u_pclk_reset_core (
    .clk         (core_clk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst         (p_rst_core),
    .in_reset    ()
  );

  // Both halves of every pclk and core handshake clear on either reset.
  assign pclk_channel_rst = p_rst | core_rst_pclk;
  assign core_channel_rst = core_rst | p_rst_core;
  assign engine_rst = core_rst | engine_flush;

  // register file and crossing
  logic         p_command_send;
  logic         p_command_ready;
  logic [4:0]   p_command_actions;
  logic [136:0] p_commit_settings;
  logic         p_debug_send;
  logic         p_debug_ready;
  logic [1:0]   p_debug_command;
  logic [11:0]  p_debug_address;
  logic [127:0] p_debug_write_data;
  logic         p_response_valid;
  logic         p_response_error;
  logic [127:0] p_response_data;
  logic         p_status_valid;
  logic [2*LAG_BITS+41:0] p_status_message;
  logic [15:0]  p_capture_count_gray;

  logic         command_valid;
  logic [4:0]   command_actions;
  logic [136:0] commit_settings;
  logic         debug_valid;
  logic [1:0]   debug_command;
  logic [11:0]  debug_address;
  logic [127:0] debug_write_data;
  logic         response_send;
  logic         response_ready;
  logic         response_error;
  logic [127:0] response_data;
  logic         status_send;
  logic         status_ready;
  logic [2*LAG_BITS+41:0] status_message;
  logic [15:0]  capture_count_gray;

  orx_apb_regs #(
    .GRAM_COLUMNS (GRAM_COLUMNS),
    .LAG_BITS     (LAG_BITS)
  ) u_apb_regs (
    .clk              (pclk),
    .rst               (p_rst),
    .rst_asserted      (p_rst_asserted),
    .core_in_reset     (core_rst_pclk),
    .core_rst_asserted (core_rst_asserted_pclk),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .command_send     (p_command_send),
    .command_ready    (p_command_ready),
    .command_actions  (p_command_actions),
    .commit_settings  (p_commit_settings),
    .debug_send       (p_debug_send),
    .debug_ready      (p_debug_ready),
    .debug_command    (p_debug_command),
    .debug_address    (p_debug_address),
    .debug_write_data (p_debug_write_data),
    .response_valid   (p_response_valid),
    .response_error   (p_response_error),
    .response_data    (p_response_data),
    .status_valid       (p_status_valid),
    .status_message     (p_status_message),
    .capture_count_gray (p_capture_count_gray)
  );

  orx_apb_bridge #(
    .STATUS_WIDTH (2 * LAG_BITS + 42)
  ) u_apb_bridge (
    .pclk               (pclk),
    .pclk_rst           (pclk_channel_rst),
    .core_clk           (core_clk),
    .core_rst           (core_channel_rst),
    .p_command_send     (p_command_send),
    .p_command_ready    (p_command_ready),
    .p_command_actions  (p_command_actions),
    .p_commit_settings  (p_commit_settings),
    .c_command_valid    (command_valid),
    .c_command_actions  (command_actions),
    .c_commit_settings  (commit_settings),
    .p_debug_send       (p_debug_send),
    .p_debug_ready      (p_debug_ready),
    .p_debug_command    (p_debug_command),
    .p_debug_address    (p_debug_address),
    .p_debug_write_data (p_debug_write_data),
    .c_debug_valid      (debug_valid),
    .c_debug_command    (debug_command),
    .c_debug_address    (debug_address),
    .c_debug_write_data (debug_write_data),
    .c_response_send    (response_send),
    .c_response_ready   (response_ready),
    .c_response_error   (response_error),
    .c_response_data    (response_data),
    .p_response_valid   (p_response_valid),
    .p_response_error   (p_response_error),
    .p_response_data    (p_response_data),
    .c_status_send      (status_send),
    .c_status_ready     (status_ready),
    .c_status_message   (status_message),
    .p_status_valid     (p_status_valid),
    .p_status_message   (p_status_message)
  );

  // settings
  logic [31:0] nco_a;
  logic [31:0] nco_b;
  logic        invert_a;
  logic        invert_b;
  logic        target;
  logic [9:0]  nominal;
  logic [30:0] diag_load;
  logic        settings_load;
  logic        commit;

  // Commits arrive with the command that carries them.
  assign commit = command_valid & command_actions[4];

  orx_settings u_settings (
    .clk           (core_clk),
    .rst           (core_rst),
    .commit        (commit),
    .commit_data   (commit_settings),
    .load          (settings_load),
    .nco_a         (nco_a),
    .nco_b         (nco_b),
    .invert_a      (invert_a),
    .invert_b      (invert_b),
    .target        (target),
    .nominal       (nominal),
    .capture_delay (capture_delay),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .track_enable  (track_enable),
    .gram_shift    (gram_shift),
    .diag_load     (diag_load)
  );

  // sequencer
  logic               debug_active;
  logic               engine_idle;
  logic               busy;
  logic [2:0]         phase;
  logic               cont_active;
  logic               event_done;
  logic               event_align_edge;
  logic               event_solve_fail;
  logic               event_abort;
  logic               event_results;
  logic signed [LAG_BITS-1:0] lag_a;
  logic signed [LAG_BITS-1:0] lag_b;
  logic [15:0]        phase_a;
  logic [15:0]        phase_b;

  orx_sequencer #(
    .GRAM_COLUMNS (GRAM_COLUMNS),
    .LAG_BITS     (LAG_BITS)
  ) u_sequencer (
    .clk              (core_clk),
    .rst              (core_rst),
    .command_valid    (command_valid),
    .command_actions  (command_actions),
    .debug_active     (debug_active),
    .engine_idle      (engine_idle),
    .adc_reset        (adc_rst_core),
    .tx_reset         (tx_rst_core),
    .settings_load    (settings_load),
    .nco_a            (nco_a),
    .nco_b            (nco_b),
    .invert_a         (invert_a),
    .invert_b         (invert_b),
    .target           (target),
    .nominal          (nominal),
    .diag_load        (diag_load),
    .capture_start    (capture_start),
    .capture_abort    (capture_abort),
    .capture_done     (capture_done),
    .ingest_idle      (ingest_idle),
    .pass_start       (pass_start),
    .pass_kind        (pass_kind),
    .pass_band        (pass_band),
    .pass_lag_t       (pass_lag_t),
    .pass_lag_o       (pass_lag_o),
    .pass_entry       (pass_entry),
    .pass_invert      (pass_invert),
    .pass_freq        (pass_freq),
    .pass_busy        (pass_busy),
    .align_done       (align_done),
    .align_band       (align_band),
    .align_lag        (align_lag),
    .align_phase      (align_phase),
    .align_edge       (align_edge),
    .fit_pass_done    (fit_pass_done),
    .theta0           (theta0),
    .solve_start      (solve_start),
    .solve_diag_load  (solve_diag_load),
    .solve_theta_o    (solve_theta_o),
    .solve_done       (solve_done),
    .solve_fail       (solve_fail),
    .engine_flush     (engine_flush),
    .bank_owner       (bank_owner),
    .bank_owner_next  (bank_owner_next),
    .gram_owner       (gram_owner),
    .gate_stream      (gate_stream),
    .gate_track       (gate_track),
    .gate_gram        (gate_gram),
    .gate_solve       (gate_solve),
    .busy             (busy),
    .phase            (phase),
    .cont_active      (cont_active),
    .event_done       (event_done),
    .event_align_edge (event_align_edge),
    .event_solve_fail (event_solve_fail),
    .event_abort      (event_abort),
    .event_results    (event_results),
    .lag_a            (lag_a),
    .lag_b            (lag_b),
    .phase_a          (phase_a),
    .phase_b          (phase_b)
  );

  orx_status_report #(
    .LAG_BITS (LAG_BITS)
  ) u_status_report (
    .clk              (core_clk),
    .rst              (core_channel_rst),
    .busy             (busy),
    .phase            (phase),
    .cont_active      (cont_active),
    .event_done       (event_done),
    .event_align_edge (event_align_edge),
    .event_solve_fail (event_solve_fail),
    .event_abort      (event_abort),
    .event_results    (event_results),
    .lag_a            (lag_a),
    .lag_b            (lag_b),
    .phase_a          (phase_a),
    .phase_b          (phase_b),
    .ready            (status_ready),
    .send             (status_send),
    .message          (status_message)
  );

  // coefficient set count
  // Clear the count on presetn only, so a set whose coef_last beat was
  // accepted just before a core reset is still counted. The Gray copy
  // crosses into pclk through a plain two-flop synchronizer.
  orx_capture_counter u_capture_counter (
    .clk        (core_clk),
    .rst        (p_rst_core),
    .count      (event_count),
    .count_gray (capture_count_gray)
  );

  orx_sync #(.WIDTH(16)) u_capture_count_sync (
    .clk (pclk),
    .rst (p_rst),
    .d   (capture_count_gray),
    .q   (p_capture_count_gray)
  );

  // debug window

  orx_debug_window u_debug_window (
    .clk             (core_clk),
    .rst             (core_channel_rst),
    .request_valid   (debug_valid),
    .request_command (debug_command),
    .request_address (debug_address),
    .request_data    (debug_write_data),
    .engine_idle     (engine_idle),
    .active          (debug_active),
    .bank_ce         (debug_bank_ce),
    .bank_we         (debug_bank_we),
    .bank_addr       (debug_bank_addr),
    .bank_wdata      (debug_bank_wdata),
    .bank_rdata      (bank_rdata),
    .gram_ce         (debug_gram_ce),
    .gram_we         (debug_gram_we),
    .gram_addr       (debug_gram_addr),
    .gram_wdata      (debug_gram_wdata),
    .gram_rdata      (debug_gram_rdata),
    .response_ready  (response_ready),
    .response_send   (response_send),
    .response_error  (response_error),
    .response_data   (response_data)
  );

endmodule
