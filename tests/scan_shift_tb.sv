// Shifts a pseudo-random stream through every scan chain of a netlist and measures each chain.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int WINDOW = 64;        // shortest run of matching bits that counts as a chain
  localparam int MAX_CYCLES = 65536;

  logic             clk_core = 1'b0;
  logic             clk_egress = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks at 100 MHz and in phase, as in the shift mode
  always #5 clk_core = ~clk_core;
  always #5 clk_egress = ~clk_egress;

  // Functional inputs stay unconnected, since every flop takes SI while scan_en is high.
  `DUT dut (
    .clk_core     (clk_core),
    .clk_egress   (clk_egress),
    .rst_core_n   (1'b1),
    .rst_egress_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [CHAINS-1:0] sent     [MAX_CYCLES];
  logic [CHAINS-1:0] received [MAX_CYCLES];
  logic [31:0]       lfsr     [CHAINS];

  int cycles;
  int c;
  int delay;
  int inverted;
  int found;
  int matched;
  int m;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR no valid +cycles");
      $finish;
    end
    for (c = 0; c < CHAINS; c++)
      lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));

    // SHIFT
    // scan_out is read on the falling edge before scan_in changes, so a bit driven at falling
    // edge k appears at falling edge k + length.
    for (m = 0; m < cycles; m++) begin
      @(negedge clk_core);
      received[m] = scan_out;
      for (c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[m][c] = lfsr[c][0];
      end
      scan_in = sent[m];
    end

    // MEASURE
    // The length is the first delay at which every bit from then on equals the sent bit, or
    // its complement, over at least WINDOW cycles.
    for (c = 0; c < CHAINS; c++) begin
      found = 0;
      for (delay = 1; delay <= cycles - WINDOW && !found; delay++) begin
        for (inverted = 0; inverted < 2 && !found; inverted++) begin
          matched = 1;
          for (m = delay; m < cycles && matched; m++)
            matched = (received[m][c] === (sent[m - delay][c] ^ inverted[0]));
          if (matched) begin
            found = 1;
            $display("SCAN chain %0d length %0d inverted %0d compared %0d", c, delay, inverted,
                     cycles - delay);
          end
        end
      end
      if (!found)
        $display("SCAN chain %0d no match", c);
    end
    $finish;
  end

endmodule
