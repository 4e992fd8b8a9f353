// Mirror of a port's reset synchronizer, telling the bench at which edges the logic behind the port is in reset.
module tdr_tb_reset_track (
  input  logic clk,
  input  logic rst_n,
  output logic closed,     // the logic behind the port is in reset at this edge
  output logic reopening   // last edge in reset
);

  logic stage1 = 1'b0;
  logic stage2 = 1'b0;
  logic local_q = 1'b0;

  always @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    local_q <= stage2;
  end

  assign closed = local_q;
  assign reopening = local_q & ~stage2;

endmodule
