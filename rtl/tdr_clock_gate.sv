// Integrated clock gate with a test enable that opens it in scan shift.
module tdr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (clk_gated)
  );

endmodule
