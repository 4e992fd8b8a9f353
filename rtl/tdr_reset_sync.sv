// Reset synchronizer, asserting and releasing on the clock, with a local register beside the ports.
module tdr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst        // active high, synchronous to clk
);

  logic stage1;
  logic stage2;
  logic local_q;

  // Assertion is synchronized too, so that every register that reads the
  // reset acts on the same edge as the port gates.
  always_ff @(posedge clk) begin
    stage1  <= ~rst_n_async;
    stage2  <= stage1;
    local_q <= stage2;
  end

  // Scan shift drives the reset from the port, bypassing the stages
  assign rst = test_mode ? ~rst_n_async : local_q;

endmodule
