// Reset synchronizer
module orx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst,
  output logic in_reset
);

  logic [STAGES-1:0] release_chain;
  logic              rst_early;
  logic              rst_late;

  // Clear asynchronously, release through STAGES flops
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_chain <= '0;
    end else begin
      release_chain <= {release_chain[STAGES-2:0], 1'b1};
    end
  end

  // Retime both edges
  // The assertion edge also passes through these plain flops, so a reset
  // never reaches synchronous-reset flops or clock-gate enables mid-cycle.
  always_ff @(posedge clk) begin
    rst_early <= ~release_chain[STAGES-1];
    rst_late  <= rst_early;
  end

  // Bypass for scan
  assign rst = test_mode ? ~rst_n_async : rst_late;

  // Flag the reset from its assertion
  // in_reset rises with the pin, through the asynchronous clear, and falls with rst. It may only
  // gate outputs and request pulses that the synchronized reset clears two edges later anyway.
  assign in_reset = test_mode ? ~rst_n_async : ~release_chain[STAGES-1] | rst_late;

endmodule
