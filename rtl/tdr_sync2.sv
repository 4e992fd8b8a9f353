// Two-stage synchronizer for a single level signal.
module tdr_sync2 (
  input  logic clk,
  input  logic rst,       // synchronous, active high
  input  logic d_async,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      q      <= 1'b0;
    end else begin
      stage1 <= d_async;
      q      <= stage1;
    end
  end

endmodule
