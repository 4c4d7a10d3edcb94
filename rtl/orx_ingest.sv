// Ingest unit
module orx_ingest (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         adc_clk,
  input  logic         tx_clk,
  input  logic         core_rst_n,
  input  logic         adc_rst_n,
  input  logic         tx_rst_n,
  input  logic         test_mode,

  input  logic [55:0]  adc_data,
  input  logic [31:0]  ref_a_data,
  input  logic [31:0]  ref_b_data,

  output logic         adc_rst_core,
  output logic         tx_rst_core,
  input  logic         capture_start,
  input  logic [15:0]  capture_delay,
  input  logic         abort,
  output logic         capture_active,
  output logic         capture_done,
  output logic         capture_aborted,
  output logic [1:0]   abort_reset,
  output logic         ingest_idle,
  output logic         overflow,

  output logic [9:0]   mem_ce,
  output logic         mem_we,
  output logic [7:0]   cap_addr,
  output logic [7:0]   refa_addr,
  output logic [7:0]   refb_addr,
  output logic [127:0] cap_wdata,
  output logic [127:0] refa_wdata,
  output logic [127:0] refb_wdata
);

  logic        adc_side_rst_n;
  logic        tx_side_rst_n;
  logic        adc_side_rst;
  logic        tx_side_rst;
  logic        adc_side_rst_core;
  logic        tx_side_rst_core;
  logic        adc_reset_pending;
  logic        tx_reset_pending;
  logic        adc_read_rst;
  logic        ref_read_rst;

  logic        run_adc;
  logic        run_tx;
  logic        busy_adc;
  logic        busy_tx;

  logic        adc_fifo_write;
  logic [55:0] adc_fifo_wdata;
  logic        adc_fifo_read;
  logic [55:0] adc_fifo_rdata;
  logic        adc_fifo_empty;
  logic        adc_fifo_overflow;

  logic        ref_fifo_write;
  logic [63:0] ref_fifo_wdata;
  logic        ref_fifo_read;
  logic [63:0] ref_fifo_rdata;
  logic        ref_fifo_empty;
  logic        ref_fifo_overflow;

  // Reset each stream side with its own or the core reset
  assign adc_side_rst_n = adc_rst_n & core_rst_n;
  assign tx_side_rst_n  = tx_rst_n & core_rst_n;

  orx_reset_sync u_adc_side_reset (
    .clk         (adc_clk),
    .rst_n_async (adc_side_rst_n),
    .test_mode   (test_mode),
    .rst         (adc_side_rst),
    .in_reset    ()
  );

  orx_reset_sync u_tx_side_reset (
    .clk         (tx_clk),
    .rst_n_async (tx_side_rst_n),
    .test_mode   (test_mode),
    .rst         (tx_side_rst),
    .in_reset    ()
  );

  // See the stream resets in the core domain
  orx_reset_sync u_adc_core_reset (
    .clk         (core_clk),
    .rst_n_async (adc_rst_n),
    .test_mode   (test_mode),
    .rst         (adc_rst_core),
    .in_reset    ()
  );

  orx_reset_sync u_tx_core_reset (
    .clk         (core_clk),
    .rst_n_async (tx_rst_n),
    .test_mode   (test_mode),
    .rst         (tx_rst_core),
    .in_reset    ()
  );

  // Hold each read side until its write side has been reset
  // A pulse shorter than the minimum can end in the core domain before the
  // slower side has even asserted its reset, and the read side would then
  // follow a stale write pointer. The read side therefore stays in reset
  // until the write side's own reset has been seen and released.
  orx_reset_sync u_adc_side_core_reset (
    .clk         (core_clk),
    .rst_n_async (~adc_side_rst),
    .test_mode   (test_mode),
    .rst         (adc_side_rst_core),
    .in_reset    ()
  );

  orx_reset_sync u_tx_side_core_reset (
    .clk         (core_clk),
    .rst_n_async (~tx_side_rst),
    .test_mode   (test_mode),
    .rst         (tx_side_rst_core),
    .in_reset    ()
  );

  always_ff @(posedge core_clk) begin
    if (core_rst | adc_rst_core) begin
      adc_reset_pending <= 1'b1;
    end else if (adc_side_rst_core) begin
      adc_reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | tx_rst_core) begin
      tx_reset_pending <= 1'b1;
    end else if (tx_side_rst_core) begin
      tx_reset_pending <= 1'b0;
    end
  end

  assign adc_read_rst = core_rst | adc_rst_core | adc_reset_pending | adc_side_rst_core;
  assign ref_read_rst = core_rst | tx_rst_core | tx_reset_pending | tx_side_rst_core;

  orx_ingest_adc u_adc (
    .adc_clk    (adc_clk),
    .adc_rst    (adc_side_rst),
    .adc_data   (adc_data),
    .run_adc    (run_adc),
    .busy_adc   (busy_adc),
    .fifo_write (adc_fifo_write),
    .fifo_wdata (adc_fifo_wdata)
  );

  orx_ingest_ref u_ref (
    .tx_clk     (tx_clk),
    .tx_rst     (tx_side_rst),
    .ref_a_data (ref_a_data),
    .ref_b_data (ref_b_data),
    .run_tx     (run_tx),
    .busy_tx    (busy_tx),
    .fifo_write (ref_fifo_write),
    .fifo_wdata (ref_fifo_wdata)
  );

  orx_async_fifo #(.WIDTH(56)) u_adc_fifo (
    .wclk     (adc_clk),
    .wrst     (adc_side_rst),
    .write    (adc_fifo_write),
    .wdata    (adc_fifo_wdata),
    .full     (),
    .rclk     (core_clk),
    .rrst     (adc_read_rst),
    .read     (adc_fifo_read),
    .rdata    (adc_fifo_rdata),
    .empty    (adc_fifo_empty),
    .overflow (adc_fifo_overflow)
  );

  orx_async_fifo #(.WIDTH(64)) u_ref_fifo (
    .wclk     (tx_clk),
    .wrst     (tx_side_rst),
    .write    (ref_fifo_write),
    .wdata    (ref_fifo_wdata),
    .full     (),
    .rclk     (core_clk),
    .rrst     (ref_read_rst),
    .read     (ref_fifo_read),
    .rdata    (ref_fifo_rdata),
    .empty    (ref_fifo_empty),
    .overflow (ref_fifo_overflow)
  );

  orx_ingest_core u_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .adc_rst_core    (adc_rst_core),
    .tx_rst_core     (tx_rst_core),
    .adc_read_rst    (adc_read_rst),
    .ref_read_rst    (ref_read_rst),
    .capture_start   (capture_start),
    .capture_delay   (capture_delay),
    .abort           (abort),
    .capture_active  (capture_active),
    .capture_done    (capture_done),
    .capture_aborted (capture_aborted),
    .abort_reset     (abort_reset),
    .ingest_idle     (ingest_idle),
    .run_adc         (run_adc),
    .run_tx          (run_tx),
    .busy_adc        (busy_adc),
    .busy_tx         (busy_tx),
    .adc_empty       (adc_fifo_empty),
    .adc_rdata       (adc_fifo_rdata),
    .adc_overflow    (adc_fifo_overflow),
    .adc_read        (adc_fifo_read),
    .ref_empty       (ref_fifo_empty),
    .ref_rdata       (ref_fifo_rdata),
    .ref_overflow    (ref_fifo_overflow),
    .ref_read        (ref_fifo_read),
    .overflow        (overflow),
    .mem_ce          (mem_ce),
    .mem_we          (mem_we),
    .cap_addr        (cap_addr),
    .refa_addr       (refa_addr),
    .refb_addr       (refb_addr),
    .cap_wdata       (cap_wdata),
    .refa_wdata      (refa_wdata),
    .refb_wdata      (refb_wdata)
  );

endmodule
