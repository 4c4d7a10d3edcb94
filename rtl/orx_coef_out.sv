// Coefficient output register slice

module orx_coef_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic [63:0] coef_data,
  output logic        coef_valid,
  output logic        coef_last,
  input  logic        coef_ready,
  output logic        last_accepted
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        output_free;

  // a spare entry keeps in_ready off the coef_ready path
  assign in_ready = !spare_valid;
  assign output_free = coef_ready || !coef_valid;

  // Flag an accepted coef_last beat
  // The flag has no reset, because a beat can still transfer at the edge where a reset or a flush
  // clears the output, and that set is whole.
  always_ff @(posedge clk) begin
    last_accepted <= coef_valid && coef_ready && coef_last;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      coef_valid <= 1'b0;
      coef_last <= 1'b0;
      coef_data <= 64'd0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      spare_data <= 64'd0;
    end else begin
      // the spare entry takes each beat offered while it is empty, so that its data flops load on
      // in_valid and in_ready alone and coef_ready reaches only the output register and
      // spare_valid; the entry is read only while spare_valid is set
      if (in_valid && in_ready) begin
        spare_data <= in_data;
        spare_last <= in_last;
      end

      // refill the output from the spare entry first
      if (output_free) begin
        if (spare_valid) begin
          coef_valid <= 1'b1;
          coef_data <= spare_data;
          coef_last <= spare_last;
          spare_valid <= 1'b0;
        end else begin
          coef_valid <= in_valid;
          coef_data <= in_valid ? in_data : coef_data;
          coef_last <= in_valid && in_last;
        end
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
      end
    end
  end

endmodule
