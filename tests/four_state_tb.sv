// Four-state run of tdr_top through reset, idle traffic and one token on port 0.
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES  = 200;
  localparam int DRAIN_CYCLES = 1000;
  localparam int SCORE_FLITS  = 16;
  localparam int PAYLOAD_FLITS = 32;
  localparam int EGRESS_FLITS = 8 * 33;   // k = 8 after reset, one 33-flit packet per grant

  logic clk_core = 1'b0;
  logic clk_egress = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_egress_n = 1'b0;
  logic [3:0] scan_out;

  logic [7:0]         ig_valid = '0;
  logic [7:0]         ig_ready;
  logic [127:0]       ig_data [8];
  logic [7:0]         ig_last = '0;
  logic [7:0]         eg_valid;
  logic [7:0]         eg_ready = '1;
  logic [127:0]       eg_data [8];
  logic [7:0]         eg_last;

  always #0.588 clk_core = ~clk_core;
  always #0.5 clk_egress = ~clk_egress;

  tdr_top dut (
    .clk_core        (clk_core),
    .clk_egress      (clk_egress),
    .rst_core_n      (rst_core_n),
    .rst_egress_n    (rst_egress_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .ig0_valid     (ig_valid[0]),
    .ig0_ready     (ig_ready[0]),
    .ig0_data      (ig_data[0]),
    .ig0_last      (ig_last[0]),
    .ig1_valid     (ig_valid[1]),
    .ig1_ready     (ig_ready[1]),
    .ig1_data      (ig_data[1]),
    .ig1_last      (ig_last[1]),
    .ig2_valid     (ig_valid[2]),
    .ig2_ready     (ig_ready[2]),
    .ig2_data      (ig_data[2]),
    .ig2_last      (ig_last[2]),
    .ig3_valid     (ig_valid[3]),
    .ig3_ready     (ig_ready[3]),
    .ig3_data      (ig_data[3]),
    .ig3_last      (ig_last[3]),
    .ig4_valid     (ig_valid[4]),
    .ig4_ready     (ig_ready[4]),
    .ig4_data      (ig_data[4]),
    .ig4_last      (ig_last[4]),
    .ig5_valid     (ig_valid[5]),
    .ig5_ready     (ig_ready[5]),
    .ig5_data      (ig_data[5]),
    .ig5_last      (ig_last[5]),
    .ig6_valid     (ig_valid[6]),
    .ig6_ready     (ig_ready[6]),
    .ig6_data      (ig_data[6]),
    .ig6_last      (ig_last[6]),
    .ig7_valid     (ig_valid[7]),
    .ig7_ready     (ig_ready[7]),
    .ig7_data      (ig_data[7]),
    .ig7_last      (ig_last[7]),
    .eg0_valid     (eg_valid[0]),
    .eg0_ready     (eg_ready[0]),
    .eg0_data      (eg_data[0]),
    .eg0_last      (eg_last[0]),
    .eg1_valid     (eg_valid[1]),
    .eg1_ready     (eg_ready[1]),
    .eg1_data      (eg_data[1]),
    .eg1_last      (eg_last[1]),
    .eg2_valid     (eg_valid[2]),
    .eg2_ready     (eg_ready[2]),
    .eg2_data      (eg_data[2]),
    .eg2_last      (eg_last[2]),
    .eg3_valid     (eg_valid[3]),
    .eg3_ready     (eg_ready[3]),
    .eg3_data      (eg_data[3]),
    .eg3_last      (eg_last[3]),
    .eg4_valid     (eg_valid[4]),
    .eg4_ready     (eg_ready[4]),
    .eg4_data      (eg_data[4]),
    .eg4_last      (eg_last[4]),
    .eg5_valid     (eg_valid[5]),
    .eg5_ready     (eg_ready[5]),
    .eg5_data      (eg_data[5]),
    .eg5_last      (eg_last[5]),
    .eg6_valid     (eg_valid[6]),
    .eg6_ready     (eg_ready[6]),
    .eg6_data      (eg_data[6]),
    .eg6_last      (eg_last[6]),
    .eg7_valid     (eg_valid[7]),
    .eg7_ready     (eg_ready[7]),
    .eg7_data      (eg_data[7]),
    .eg7_last      (eg_last[7])
  );

  // CONTROL AND DATA CHECK
  // Outputs are read at the rising edges of both clocks, before the edge's own updates.
  bit checking = 1'b0;
  int errors = 0;
  int egress_flits = 0;

  localparam int KINDS = 4;
  string   kind_port [KINDS] = '{"ig", "eg", "eg", "eg"};
  string   kind_field [KINDS] = '{"ready", "valid", "last", "data (valid high)"};
  int      unknown_count [KINDS][8];
  realtime unknown_first [KINDS][8];

  function automatic void unknown(input int kind, input int port);
    errors++;
    if (unknown_count[kind][port] == 0)
      unknown_first[kind][port] = $realtime;
    unknown_count[kind][port]++;
  endfunction

  always @(posedge clk_core or posedge clk_egress) begin
    if (checking) begin
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(ig_ready[n]))
          unknown(0, n);
        if ($isunknown(eg_valid[n]))
          unknown(1, n);
        if ($isunknown(eg_last[n]))
          unknown(2, n);
      end
    end
  end

  // Data may be unknown only while its valid is low.
  always @(posedge clk_egress) begin
    if (checking) begin
      for (int n = 0; n < 8; n++) begin
        if (eg_valid[n] === 1'b1 && $isunknown(eg_data[n]))
          unknown(3, n);
        if (eg_valid[n] === 1'b1 && eg_ready[n] === 1'b1)
          egress_flits++;
      end
    end
  end

  // STIMULUS
  int flit;
  int wait_cycles;
  logic [15:0] score;

  initial begin
    for (int n = 0; n < 8; n++)
      ig_data[n] = '0;

    // RESET
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
    checking = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // ONE TOKEN ON PORT 0
    // Expert e scores 1.0 plus (37e mod 128) ulps, so every score is distinct and the
    // top eight are spread over several slices.
    for (flit = 0; flit < 1 + SCORE_FLITS + PAYLOAD_FLITS; flit++) begin
      @(negedge clk_core);
      ig_valid[0] = 1'b1;
      ig_last[0] = (flit == SCORE_FLITS + PAYLOAD_FLITS);
      if (flit == 0) begin
        ig_data[0] = 128'd1;
      end else if (flit <= SCORE_FLITS) begin
        for (int j = 0; j < 8; j++) begin
          score = 16'h3f80 + 16'((37 * (8 * (flit - 1) + j)) % 128);
          ig_data[0][16 * j +: 16] = score;
        end
      end else begin
        ig_data[0] = {4{32'(flit)}};
      end
      wait_cycles = 0;
      @(posedge clk_core);
      while (ig_ready[0] !== 1'b1 && wait_cycles < IDLE_CYCLES) begin
        wait_cycles++;
        @(posedge clk_core);
      end
      if (ig_ready[0] !== 1'b1) begin
        $display("FOUR STATE ig0 did not take flit %0d within %0d cycles", flit, IDLE_CYCLES);
        errors++;
        break;
      end
    end
    @(negedge clk_core);
    ig_valid[0] = 1'b0;
    ig_last[0] = 1'b0;
    ig_data[0] = '0;

    // DRAIN
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    // RESULT
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int n = 0; n < 8; n++) begin
        if (unknown_count[kind][n] != 0)
          $display("FOUR STATE %s%0d_%s unknown at %0d edges, first at %0t ps", kind_port[kind], n,
                   kind_field[kind], unknown_count[kind][n], unknown_first[kind][n]);
      end
    end
    $display("FOUR STATE egress flits %0d of %0d", egress_flits, EGRESS_FLITS);
    if (egress_flits != EGRESS_FLITS)
      errors++;
    $display("FOUR STATE %s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
