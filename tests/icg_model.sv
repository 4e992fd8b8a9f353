// Behavioural model of the kit's clock gate for the project's own simulations and proofs.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
