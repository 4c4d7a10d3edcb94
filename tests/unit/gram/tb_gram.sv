// Gram array and store testbench

`timescale 1ns / 1ps

module tb_gram #(
  parameter int GRAM_COLUMNS = 4
);

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_PASSES = 64;
  localparam int MAX_PORT_CYCLES = 8192;
  localparam int DONE_TIMEOUT = 200;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Stimulus files
  // samples: {gap[7:0], terms[383:0], obs[31:0]}, gap = idle cycles ahead of the sample
  // passes: {reset[15:0], count[15:0], lead[15:0], owner[7:0], shift[7:0], entry[7:0]}
  // reset: 0 none, j resets ahead of sample j, 0x8000 + k resets k cycles after bas_last
  // ports: {reset, owner[1:0], fit we/addr/data, solve ce/we/addr/data, debug ce/we/addr/data}
  logic [423:0] samples [MAX_SAMPLES];
  logic [71:0]  passes [MAX_PASSES];
  logic [221:0] ports [MAX_PORT_CYCLES];

  // Basis stream and pass settings
  logic         bas_valid = 1'b0;
  logic         bas_first = 1'b0;
  logic         bas_last = 1'b0;
  logic [383:0] bas_terms = '0;
  logic [31:0]  bas_obs = '0;
  logic [6:0]   pass_entry = '0;
  logic [3:0]   gram_shift = '0;
  logic [1:0]   gram_owner = 2'd0;

  // Store ports
  logic         port_phase = 1'b0;
  logic         port_reset = 1'b0;
  logic         port_fit_we = 1'b0;
  logic [6:0]   port_fit_addr = '0;
  logic [63:0]  port_fit_wdata = '0;
  logic         solve_ce = 1'b0;
  logic         solve_we = 1'b0;
  logic [6:0]   solve_addr = '0;
  logic [63:0]  solve_wdata = '0;
  logic         debug_ce = 1'b0;
  logic         debug_we = 1'b0;
  logic [6:0]   debug_addr = '0;
  logic [63:0]  debug_wdata = '0;
  logic [63:0]  solve_rdata;
  logic [63:0]  debug_rdata;

  logic         fit_we;
  logic [6:0]   fit_addr;
  logic [63:0]  fit_wdata;
  logic         fit_pass_done;

  orx_gram_array #(
    .GRAM_COLUMNS (GRAM_COLUMNS)
  ) u_array (
    .clk           (clk),
    .rst           (rst),
    .bas_valid     (bas_valid),
    .bas_first     (bas_first),
    .bas_last      (bas_last),
    .bas_terms     (bas_terms),
    .bas_obs       (bas_obs),
    .pass_entry    (pass_entry),
    .gram_shift    (gram_shift),
    .fit_we        (fit_we),
    .fit_addr      (fit_addr),
    .fit_wdata     (fit_wdata),
    .fit_pass_done (fit_pass_done)
  );

  orx_gram_store u_store (
    .clk         (clk),
    .rst         (rst | port_reset),
    .gram_owner  (gram_owner),
    .fit_we      (port_phase ? port_fit_we : fit_we),
    .fit_addr    (port_phase ? port_fit_addr : fit_addr),
    .fit_wdata   (port_phase ? port_fit_wdata : fit_wdata),
    .solve_ce    (solve_ce),
    .solve_we    (solve_we),
    .solve_addr  (solve_addr),
    .solve_wdata (solve_wdata),
    .solve_rdata (solve_rdata),
    .debug_ce    (debug_ce),
    .debug_we    (debug_we),
    .debug_addr  (debug_addr),
    .debug_wdata (debug_wdata),
    .debug_rdata (debug_rdata)
  );

  // Monitor, one line per event in the log
  int          log_file;
  int          cycle = 0;
  int          pass_index = -1;
  int          last_cycle = 0;
  int          port_cycle = -1;
  int          errors = 0;
  int          done_count = 0;
  logic        read_pending = 1'b0;
  logic [6:0]  read_address = '0;

  // Judge no output before the first reset edge
  // Runs start from random register contents, so outputs are unknown until reset has acted once.
  logic        reset_acted = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_acted <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bas_valid && bas_last && !rst) begin
      last_cycle = cycle;
    end
    if (fit_we && !port_phase && reset_acted) begin
      $fdisplay(log_file, "W %0d %0d %016x %0d", pass_index, fit_addr, fit_wdata, cycle - last_cycle);
    end
    if (fit_pass_done && !port_phase && reset_acted) begin
      $fdisplay(log_file, "D %0d %0d", pass_index, cycle - last_cycle);
      done_count <= done_count + 1;
    end
    if (read_pending) begin
      $fdisplay(log_file, "R %0d %016x", read_address, debug_rdata);
    end
    read_pending <= debug_ce && !debug_we && gram_owner == 2'd0 && !port_phase;
    read_address <= debug_addr;
    if (port_phase && port_cycle >= 0) begin
      $fdisplay(log_file, "P %0d %016x %016x", port_cycle, solve_rdata, debug_rdata);
    end
  end

  // Keep the other ports busy while the array owns the macro
  task automatic random_traffic();
    if (gram_owner != 2'd1) begin
      return;
    end
    solve_ce = 1'($urandom);
    solve_we = 1'($urandom);
    solve_addr = 7'($urandom);
    solve_wdata = {$urandom, $urandom};
    debug_ce = 1'($urandom);
    debug_we = 1'($urandom);
    debug_addr = 7'($urandom);
    debug_wdata = {$urandom, $urandom};
  endtask

  task automatic quiet_ports();
    solve_ce = 1'b0;
    solve_we = 1'b0;
    debug_ce = 1'b0;
    debug_we = 1'b0;
  endtask

  // Reset mid-pass with the inputs toggling
  // The next pass's settings are applied during reset, so it can start in the first cycle after it.
  task automatic reset_pass(input int p);
    rst = 1'b1;
    pass_entry = passes[p + 1][6:0];
    gram_shift = passes[p + 1][11:8];
    for (int i = 0; i < RESET_CYCLES; i++) begin
      bas_valid = 1'($urandom);
      bas_first = 1'($urandom);
      bas_last = 1'($urandom);
      @(negedge clk);
    end
    rst = 1'b0;
    bas_valid = 1'b0;
    bas_first = 1'b0;
    bas_last = 1'b0;
    quiet_ports();
  endtask

  // Stream one pass
  task automatic run_pass(input int p);
    int count;
    int lead;
    int waited;
    int done_before;
    int reset_sample;
    int reset_delay;
    logic [423:0] sample;

    count = int'(passes[p][55:40]);
    reset_sample = passes[p][71] ? 0 : int'(passes[p][70:56]);
    reset_delay = passes[p][71] ? int'(passes[p][70:56]) : 0;
    lead = int'(passes[p][39:24]);
    gram_owner = passes[p][17:16];
    gram_shift = passes[p][11:8];
    pass_entry = passes[p][6:0];
    pass_index = p;
    done_before = done_count;

    for (int i = 0; i < lead; i++) begin
      @(negedge clk);
      random_traffic();
    end

    for (int j = 0; j < count; j++) begin
      if (reset_sample > 0 && j == reset_sample) begin
        reset_pass(p);
        return;
      end
      sample = samples[j];
      for (int g = 0; g < int'(sample[423:416]); g++) begin
        bas_valid = 1'b0;
        bas_first = 1'($urandom);
        bas_last = 1'($urandom);
        bas_terms = {12{$urandom}};
        bas_obs = $urandom;
        @(negedge clk);
        random_traffic();
      end
      bas_valid = 1'b1;
      bas_first = j == 0;
      bas_last = j == count - 1;
      bas_terms = sample[415:32];
      bas_obs = sample[31:0];
      @(negedge clk);
      random_traffic();
    end

    bas_valid = 1'b0;
    bas_first = 1'b0;
    bas_last = 1'b0;
    pass_entry = 7'($urandom);
    gram_shift = 4'($urandom);

    if (reset_delay > 0) begin
      for (int i = 1; i < reset_delay; i++) begin
        @(negedge clk);
        random_traffic();
      end
      reset_pass(p);
      return;
    end

    waited = 0;
    while (done_count == done_before && waited < DONE_TIMEOUT) begin
      @(negedge clk);
      random_traffic();
      waited++;
    end
    if (done_count == done_before) begin
      $fdisplay(log_file, "E %0d no fit_pass_done", p);
      errors++;
    end
    @(negedge clk);
    quiet_ports();
  endtask

  // Read back the entries through the debug port
  task automatic read_back();
    gram_owner = 2'd0;
    for (int a = 0; a < 90; a++) begin
      debug_ce = 1'b1;
      debug_we = 1'b0;
      debug_addr = 7'(a);
      @(negedge clk);
    end
    quiet_ports();
    repeat (2) @(negedge clk);
  endtask

  // Apply the port sequence
  task automatic run_ports(input int length);
    logic [221:0] request;

    port_phase = 1'b1;
    for (int n = 0; n < length; n++) begin
      request = ports[n];
      port_reset = request[221];
      gram_owner = request[220:219];
      port_fit_we = request[218];
      port_fit_addr = request[217:211];
      port_fit_wdata = request[210:147];
      solve_ce = request[146];
      solve_we = request[145];
      solve_addr = request[144:138];
      solve_wdata = request[137:74];
      debug_ce = request[73];
      debug_we = request[72];
      debug_addr = request[71:65];
      debug_wdata = request[64:1];
      port_cycle = n;
      @(negedge clk);
    end
    quiet_ports();
    port_reset = 1'b0;
    port_fit_we = 1'b0;
    port_cycle = length;
    @(negedge clk);
    port_cycle = -1;
    @(negedge clk);
  endtask

  int pass_count;
  int port_length;
  int seed;
  string sample_name;
  string pass_name;
  string port_name;
  string log_name;

  initial begin
    if (!$value$plusargs("samples=%s", sample_name)) begin
      $fatal(1, "missing +samples");
    end
    if (!$value$plusargs("passes=%s", pass_name)) begin
      $fatal(1, "missing +passes");
    end
    if (!$value$plusargs("pass_count=%d", pass_count)) begin
      $fatal(1, "missing +pass_count");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "missing +log");
    end
    if (!$value$plusargs("port_length=%d", port_length)) begin
      port_length = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $readmemh(sample_name, samples);
    $readmemh(pass_name, passes);
    if (port_length > 0) begin
      if (!$value$plusargs("ports=%s", port_name)) begin
        $fatal(1, "missing +ports");
      end
      $readmemh(port_name, ports);
    end
    log_file = $fopen(log_name, "w");

    // Reset with the inputs toggling
    repeat (6) begin
      @(negedge clk);
      bas_valid = 1'($urandom);
      bas_first = 1'($urandom);
      bas_last = 1'($urandom);
    end
    bas_valid = 1'b0;
    bas_first = 1'b0;
    bas_last = 1'b0;
    rst = 1'b0;
    @(negedge clk);

    for (int p = 0; p < pass_count; p++) begin
      run_pass(p);
    end
    read_back();
    if (port_length > 0) begin
      run_ports(port_length);
    end

    $fdisplay(log_file, "X %0d %0d", errors, cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
