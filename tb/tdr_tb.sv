// Top-level self-checking testbench of tdr_top.
module tdr_tb;

  import tdr_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_core = 1.176;
  real  period_egress = 1.0;
  logic clk_core = 1'b0;
  logic clk_egress = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_egress_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0;

  // PORTS
  logic             ig_valid [PORTS];
  logic             ig_ready [PORTS];
  logic [127:0]     ig_data [PORTS];
  logic             ig_last [PORTS];
  logic             eg_valid [PORTS];
  logic             eg_ready [PORTS];
  logic [127:0]     eg_data [PORTS];
  logic             eg_last [PORTS];
  logic             eg_ready_wish [PORTS];
  logic [PORTS-1:0] ready_block = '0;  // the sequence holds these egress ports off
  logic [3:0]       scan_out;

  logic core_closed;
  logic core_reopening;
  logic egress_closed;

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  real   time_limit = 0.0;
  bit    running = 1'b0;
  int    batch_starts = 0;
  real   workload_end = -1.0;  // last egress flit of the measured traffic
  int    workload_tokens = 0;

  // SCORE BUILDING
  logic [15:0] scores [EXPERTS];
  int          picked [EXPERTS];

  // Both clocks have their edges on even picoseconds, so bench events placed an odd number of picoseconds
  // after an edge never meet an edge of the other clock.
  initial begin
    void'($value$plusargs("period_ns=%f", period_core));
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #(period_egress / 2.0) clk_egress = ~clk_egress;
  end

  // ASSERTIONS AFTER THE RESET SYNCHRONIZERS FILL
  // Both resets are held from time 0 for at least 20 core cycles. The design's own checks arm on
  // their reset, but a reset synchronizer that powers up at random can pass one spurious reset
  // edge and arm them while registers still hold their power-up values (slice 4 of run 30's
  // final netlist with seed 1, at 3 ns). The design's assertions start after eight edges of each
  // clock, when every synchronizer holds the reset.
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge clk_core);
    repeat (8) @(posedge clk_egress);
    $asserton(0, dut);
  end

  // DESIGN
  tdr_top dut (
    .clk_core     (clk_core),
    .clk_egress   (clk_egress),
    .rst_core_n   (rst_core_n),
    .rst_egress_n (rst_egress_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ig0_valid (ig_valid[0]),
    .ig0_ready (ig_ready[0]),
    .ig0_data  (ig_data[0]),
    .ig0_last  (ig_last[0]),
    .ig1_valid (ig_valid[1]),
    .ig1_ready (ig_ready[1]),
    .ig1_data  (ig_data[1]),
    .ig1_last  (ig_last[1]),
    .ig2_valid (ig_valid[2]),
    .ig2_ready (ig_ready[2]),
    .ig2_data  (ig_data[2]),
    .ig2_last  (ig_last[2]),
    .ig3_valid (ig_valid[3]),
    .ig3_ready (ig_ready[3]),
    .ig3_data  (ig_data[3]),
    .ig3_last  (ig_last[3]),
    .ig4_valid (ig_valid[4]),
    .ig4_ready (ig_ready[4]),
    .ig4_data  (ig_data[4]),
    .ig4_last  (ig_last[4]),
    .ig5_valid (ig_valid[5]),
    .ig5_ready (ig_ready[5]),
    .ig5_data  (ig_data[5]),
    .ig5_last  (ig_last[5]),
    .ig6_valid (ig_valid[6]),
    .ig6_ready (ig_ready[6]),
    .ig6_data  (ig_data[6]),
    .ig6_last  (ig_last[6]),
    .ig7_valid (ig_valid[7]),
    .ig7_ready (ig_ready[7]),
    .ig7_data  (ig_data[7]),
    .ig7_last  (ig_last[7]),
    .eg0_valid (eg_valid[0]),
    .eg0_ready (eg_ready[0]),
    .eg0_data  (eg_data[0]),
    .eg0_last  (eg_last[0]),
    .eg1_valid (eg_valid[1]),
    .eg1_ready (eg_ready[1]),
    .eg1_data  (eg_data[1]),
    .eg1_last  (eg_last[1]),
    .eg2_valid (eg_valid[2]),
    .eg2_ready (eg_ready[2]),
    .eg2_data  (eg_data[2]),
    .eg2_last  (eg_last[2]),
    .eg3_valid (eg_valid[3]),
    .eg3_ready (eg_ready[3]),
    .eg3_data  (eg_data[3]),
    .eg3_last  (eg_last[3]),
    .eg4_valid (eg_valid[4]),
    .eg4_ready (eg_ready[4]),
    .eg4_data  (eg_data[4]),
    .eg4_last  (eg_last[4]),
    .eg5_valid (eg_valid[5]),
    .eg5_ready (eg_ready[5]),
    .eg5_data  (eg_data[5]),
    .eg5_last  (eg_last[5]),
    .eg6_valid (eg_valid[6]),
    .eg6_ready (eg_ready[6]),
    .eg6_data  (eg_data[6]),
    .eg6_last  (eg_last[6]),
    .eg7_valid (eg_valid[7]),
    .eg7_ready (eg_ready[7]),
    .eg7_data  (eg_data[7]),
    .eg7_last  (eg_last[7])
  );

  // PORT MODELS
  tdr_tb_reset_track u_core_track (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .closed    (core_closed),
    .reopening (core_reopening)
  );

  // Either reset stops the egress side, and each goes through its own three-stage synchronizer
  tdr_tb_reset_track u_egress_track (
    .clk       (clk_egress),
    .rst_n     (rst_core_n & rst_egress_n),
    .test_mode (test_mode),
    .closed    (egress_closed),
    .reopening ()
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tdr_tb_ingress #(.PORT(p)) u_ingress (
      .clk       (clk_core),
      .closed    (core_closed),
      .reopening (core_reopening),
      .ready     (ig_ready[p]),
      .valid     (ig_valid[p]),
      .data      (ig_data[p]),
      .last      (ig_last[p])
    );

    tdr_tb_egress #(.PORT(p)) u_egress (
      .clk        (clk_egress),
      .closed     (egress_closed),
      .valid      (eg_valid[p]),
      .data       (eg_data[p]),
      .last       (eg_last[p]),
      .ready      (eg_ready[p]),
      .ready_wish (eg_ready_wish[p])
    );

    assign eg_ready[p] = eg_ready_wish[p] & ~ready_block[p];
  end

  // WATCHDOGS
  always @(posedge clk_core) begin
    if (running) begin
      if ($realtime > time_limit)
        fail_run("time limit of the run reached");
      else if ($realtime - state.last_activity > 5000.0 * period_core)
        fail_run("no transfer on any port for 5000 cycles");
      else if (state.error_count > ERROR_LIMIT)
        fail_run("error limit reached");
    end
  end

  // VERDICT
  task automatic end_run();
    real   cycles;
    int    tokens;
    string figure;
    if (test_name == "workload" || test_name == "stress") begin
      tokens = workload_tokens > 0 ? workload_tokens : state.tokens_built;
      if (state.first_ingress_time < 0.0)
        cycles = $realtime / period_core;
      else if (workload_end < state.first_ingress_time)
        cycles = ($realtime - state.first_ingress_time) / period_core;
      else
        cycles = (workload_end - state.first_ingress_time) / period_core;
      figure = test_name == "stress" ? "stress_cycles_per_token" : "cycles_per_token";
      $display("tokens %0d, core cycles %0.1f", tokens, cycles);
      $display("FIGURE %s %0.3f", figure, cycles / real'(tokens > 0 ? tokens : 1));
    end
    $display("packets checked %0d, cut by a reset %0d", state.received, state.eg_cut_packets);
    if (state.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", state.error_count);
    $finish;
  endtask

  task automatic fail_run(string reason);
    state.report_error(reason);
    state.report_missing(8);
    for (int p = 0; p < PORTS; p++)
      if (state.stream[p].size() != 0)
        $display("ig%0d still holds %0d flits", p, state.stream[p].size());
    end_run();
  endtask

  // SCORES
  // Each random field is drawn in a statement of its own, because the order in which one expression calls the
  // generator is up to the compiler and would make a seed's stimulus depend on the build.
  function automatic logic [15:0] low_score();
    logic [15:0] value;
    if ($urandom_range(15) == 0)
      return $urandom_range(1) ? 16'h8000 : 16'h0000;
    value[15] = 1'($urandom);
    value[14:7] = 8'($urandom_range(126, 100));
    value[6:0] = 7'($urandom);
    return value;
  endfunction

  function automatic logic [15:0] high_score();
    logic [15:0] value;
    value[15] = 1'b0;
    value[14:7] = 8'($urandom_range(130, 127));
    value[6:0] = 7'($urandom);
    return value;
  endfunction

  function automatic logic [15:0] awkward_score();
    case ($urandom_range(13))
      0:       return 16'h0000;
      1:       return 16'h8000;
      2:       return 16'h7f80;
      3:       return 16'hff80;
      4:       return 16'h7fc0;
      5:       return 16'hff81;
      6:       return 16'h3f80;
      7:       return 16'hbf80;
      8:       return 16'h3fc0;
      9:       return 16'h0001;
      10:      return 16'h8001;
      11:      return 16'h7f7f;
      12:      return 16'hff7f;
      default: return 16'($urandom);
    endcase
  endfunction

  // picked[0 .. count-1] become distinct experts from first to first + span - 1
  function automatic void pick_experts(int count, int first = 0, int span = EXPERTS);
    for (int i = 0; i < span; i++)
      picked[i] = first + i;
    for (int i = 0; i < count; i++) begin
      int j;
      int swap;
      j = i + $urandom_range(span - 1 - i);
      swap = picked[i];
      picked[i] = picked[j];
      picked[j] = swap;
    end
  endfunction

  function automatic void fill_low();
    for (int e = 0; e < EXPERTS; e++)
      scores[e] = low_score();
  endfunction

  // every score from 2.0 up to 4.0
  function automatic void fill_binade();
    for (int e = 0; e < EXPERTS; e++)
      scores[e] = {8'h40, 1'b0, 7'($urandom)};
  endfunction

  function automatic logic [15:0] zero_score();
    case ($urandom_range(9))
      0, 1, 2, 3: return 16'h0000;
      4, 5, 6, 7: return 16'h8000;
      8:          return 16'h8001;
      default:    return 16'h0001;
    endcase
  endfunction

  function automatic logic [15:0] nan_score();
    case ($urandom_range(63))
      60:      return 16'hff80;
      61:      return 16'hff7f;
      62:      return 16'h8000;
      63:      return 16'h0000;
      default: begin
        logic [15:0] value;
        value[15] = 1'($urandom);
        value[14:7] = 8'hff;
        value[6:0] = 7'($urandom_range(127, 1));
        return value;
      end
    endcase
  endfunction

  // The candidate list ends among ties: zeros of both signs, NaNs under the last numbers, or a crowd of
  // infinities and maximum values.
  function automatic void fill_awkward();
    int crowd;
    int mode;
    mode = $urandom_range(2);
    for (int e = 0; e < EXPERTS; e++)
      case (mode)
        0:       scores[e] = zero_score();
        1:       scores[e] = nan_score();
        default: scores[e] = awkward_score();
      endcase
    crowd = $urandom_range(11);
    pick_experts(crowd);
    for (int i = 0; i < crowd; i++)
      scores[picked[i]] = awkward_score();
  endfunction

  // eight distinct experts above the rest, spread over the block or within one slice
  function automatic void fill_top8(int slice = -1);
    fill_low();
    if (slice < 0)
      pick_experts(8);
    else
      pick_experts(8, 16 * slice, 16);
    for (int i = 0; i < 8; i++)
      scores[picked[i]] = high_score();
  endfunction

  // A group of 16 tokens shares out all 128 experts, eight to a token, with random scores. The bench checks its own
  // draw on the ranked lists.
  function automatic void put_spread_group();
    int order [EXPERTS];
    int holders [EXPERTS];
    int candidate [CAND_DEPTH];

    pick_experts(EXPERTS);
    order = picked;
    for (int e = 0; e < EXPERTS; e++)
      holders[e] = 0;
    for (int n = 0; n < 16; n++) begin
      fill_low();
      for (int i = 0; i < 8; i++)
        scores[order[8 * n + i]] = high_score();
      state.rank_scores(scores, candidate);
      for (int r = 0; r < 8; r++)
        holders[candidate[r]]++;
      state.put_token(scores);
    end
    for (int e = 0; e < EXPERTS; e++)
      if (holders[e] != 1)
        state.report_error($sformatf("workload draw: expert %0d is in the top 8 of %0d tokens of its group", e, holders[e]));
  endfunction

  function automatic void put_mixed_token(int flits = TOKEN_FLITS);
    if ($urandom_range(2) == 0)
      fill_awkward();
    else
      fill_top8();
    state.put_token(scores, flits);
  endfunction

  function automatic void put_random_config(int port, int flits = 1);
    int new_capacity;
    int new_k;
    bit new_drop;
    bit batch_start;
    case ($urandom_range(7))
      0:       new_capacity = 0;
      1:       new_capacity = 1;
      2:       new_capacity = 2;
      3:       new_capacity = 3;
      4:       new_capacity = 6;
      5:       new_capacity = 4095;
      default: new_capacity = $urandom_range(4095);
    endcase
    batch_start = port == 0 && batch_starts < 3 && $urandom_range(3) == 0;
    if (batch_start)
      batch_starts++;
    new_k = $urandom_range(8, 1);
    new_drop = 1'($urandom);
    state.put_config(port, new_capacity, new_k, new_drop, batch_start, flits);
  endfunction

  // SEQUENCE HELPERS
  task automatic start_traffic(real limit_ns);
    state.install_streams();
    state.install_expectations();
    time_limit = limit_ns;
    repeat (20) @(posedge clk_core);
    #0.301;
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
    state.last_activity = $realtime;
    running = 1'b1;
  endtask

  task automatic wait_received(int count);
    while (state.received < count)
      @(posedge clk_core);
  endtask

  task automatic drain();
    while (!state.streams_empty() || state.outstanding_total() != 0)
      @(posedge clk_core);

    // Room for a stray or repeated packet to show. A packet ends about 80 cycles after the transfer that carries
    // its descriptor starts.
    repeat (200) @(posedge clk_core);
    for (int p = 0; p < PORTS; p++)
      if (state.eg_count[p] != 0)
        state.report_error($sformatf("eg%0d stopped inside a packet after %0d flits", p, state.eg_count[p]));
  endtask

  function automatic bit ingress_mid_transfer();
    for (int p = 0; p < PORTS; p++)
      if (ig_valid[p] && ig_ready[p] && state.ingress_in_packet[p])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit egress_mid_transfer();
    for (int p = 0; p < PORTS; p++)
      if (eg_valid[p] && eg_ready[p] && state.eg_count[p] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Drops rst_core_n just after an edge at which some ingress port is inside a packet with valid and ready high
  // and some egress port is sending, then builds the traffic that follows.
  task automatic core_reset_mid_traffic(int rounds, int new_k);
    int tries;
    tries = 0;
    do begin
      @(posedge clk_core);
      #0.301;
      tries++;
    end while (!(ingress_mid_transfer() && egress_mid_transfer()) && tries < 4000);
    if (tries >= 4000)
      state.report_error("no cycle with both ports busy to place the core reset");
    rst_core_n = 1'b0;
    $display("rst_core_n asserted at %s after %0d packets", state.now_text(), state.received);

    // upstream restarts at round 0 with the reset configuration
    state.phase_begin();
    if (new_k != 8)
      state.put_config(0, 4095, new_k, 1'b0, 1'b0);
    for (int r = 0; r < rounds; r++)
      for (int p = 0; p < PORTS; p++)
        put_mixed_token();
    state.install_restart();

    // everything in flight is lost once the egress side is in reset
    @(posedge clk_egress iff egress_closed);
    state.clear_expectations();
    state.install_expectations();

    // the packet cut by a core reset is lost, not resent
    #0.101;
    for (int p = 0; p < PORTS; p++)
      state.eg_resend_due[p] = 1'b0;

    repeat (24) @(posedge clk_core);
    #0.301;
    rst_core_n = 1'b1;
  endtask

  // With scan_en low, test_mode only bypasses the reset synchronizers and opens the clock gates. A flit held on
  // every egress port must stay offered when test_mode rises, although its data may change, and each reset port must
  // close its ports by the next edge. The block goes back to func mode in reset and restarts with new traffic.
  task automatic test_mode_resets(int rounds);
    logic [PORTS-1:0] shown;
    int waited;

    // a held flit on every egress port
    for (int p = 0; p < PORTS; p++) begin
      fill_top8(p);
      state.put_token(scores);
    end
    ready_block = '1;
    install_built();
    waited = 0;
    do begin
      @(posedge clk_egress);
      #0.101;
      waited++;
      for (int p = 0; p < PORTS; p++)
        shown[p] = eg_valid[p];
    end while (shown != '1 && waited < 4000);
    if (shown != '1)
      state.report_error($sformatf("only eg ports %08b show a flit while held", shown));

    @(posedge clk_core);
    #0.301;
    state.eg_data_free = 1'b1;
    test_mode = 1'b1;
    repeat (40) @(posedge clk_egress);
    #0.101;
    for (int p = 0; p < PORTS; p++)
      if (!eg_valid[p])
        state.report_error($sformatf("eg%0d dropped its waiting flit when test_mode rose", p));

    // each reset acts at the next edge of its clock
    rst_egress_n = 1'b0;
    @(posedge clk_egress);
    #0.101;
    for (int p = 0; p < PORTS; p++)
      if (eg_valid[p])
        state.report_error($sformatf("eg%0d_valid still high an edge after rst_egress_n fell in test mode", p));
    @(posedge clk_core);
    #0.301;
    rst_core_n = 1'b0;
    $display("rst_core_n asserted in test mode at %s", state.now_text());
    @(posedge clk_core);
    #0.301;
    for (int p = 0; p < PORTS; p++)
      if (ig_ready[p])
        state.report_error($sformatf("ig%0d_ready still high an edge after rst_core_n fell in test mode", p));
    repeat (4) @(posedge clk_core);
    #0.301;
    test_mode = 1'b0;

    // the core reset emptied the block, held packets included
    state.phase_begin();
    for (int r = 0; r < rounds; r++)
      for (int p = 0; p < PORTS; p++)
        put_mixed_token();
    state.install_restart();
    state.clear_expectations();
    state.install_expectations();
    #0.101;
    for (int p = 0; p < PORTS; p++)
      state.eg_resend_due[p] = 1'b0;
    state.eg_data_free = 1'b0;
    ready_block = '0;

    repeat (20) @(posedge clk_core);
    #0.301;
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
  endtask

  task automatic egress_reset_mid_traffic();
    int tries;
    int cut_before;
    tries = 0;
    do begin
      @(posedge clk_egress);
      #(0.101 + 0.1 * $urandom_range(8));
      tries++;
    end while (!egress_mid_transfer() && tries < 4000);
    if (tries >= 4000)
      state.report_error("no busy egress cycle to place the egress reset");
    rst_egress_n = 1'b0;
    cut_before = state.eg_cut_packets;
    $display("rst_egress_n asserted at %s after %0d packets", state.now_text(), state.received);
    repeat (24) @(posedge clk_core);
    #0.301;
    if (state.eg_cut_packets == cut_before)
      state.report_error("the egress reset cut no packet");
    rst_egress_n = 1'b1;
  endtask

  // The last flit of a packet is held back with ready low, then taken at a chosen egress edge around the reset:
  // 0 is the edge before rst_egress_n falls, 1 to 3 the edges that follow, and at 4 the port must already be closed.
  task automatic egress_reset_at_last(int offset);
    int port;
    int packets_before;
    int tries;

    // a port inside a packet
    port = -1;
    tries = 0;
    while (port < 0 && tries < 4000) begin
      @(posedge clk_egress);
      #0.101;
      tries++;
      for (int p = 0; p < PORTS; p++)
        if (port < 0 && state.eg_count[p] != 0 && state.eg_count[p] < 32)
          port = p;
    end
    if (port < 0) begin
      state.report_error("no egress port inside a packet");
      return;
    end

    // hold off the last flit
    while (state.eg_count[port] != 32) begin
      @(posedge clk_egress);
      #0.101;
    end
    ready_block[port] = 1'b1;
    do begin
      @(posedge clk_egress);
      #0.101;
    end while (!eg_valid[port]);
    if (!eg_last[port])
      state.report_error($sformatf("eg%0d flit 33 shown without eg_last", port));
    packets_before = state.eg_packets[port];

    if (offset == 0) begin
      ready_block[port] = 1'b0;
      @(posedge clk_egress);
      #0.101;
      rst_egress_n = 1'b0;
    end else begin
      rst_egress_n = 1'b0;
      repeat (offset - 1) begin
        @(posedge clk_egress);
        #0.101;
      end
      ready_block[port] = 1'b0;
    end
    repeat (5) @(posedge clk_egress);
    #0.101;

    // up to the third edge the port is still open, so the packet is complete and must not come again
    if (offset <= 3 && state.eg_packets[port] != packets_before + 1)
      state.report_error($sformatf("eg%0d last flit offered at edge %0d of the egress reset was not taken", port, offset));
    if (offset == 4 && state.eg_packets[port] != packets_before)
      state.report_error($sformatf("eg%0d took a flit at the fourth edge of the egress reset", port));
    $display("rst_egress_n asserted with the last flit of eg%0d at edge %0d", port, offset);

    repeat (24) @(posedge clk_core);
    #0.301;
    rst_egress_n = 1'b1;
  endtask

  // Packets stream back to back with eg_ready high, and rst_egress_n falls so that eg_last completes at the edge
  // where the local reset register asserts (lag 0) or one or two edges before it. A packet flow with a gap in it
  // misses the alignment, so the task tries again on a later packet.
  task automatic egress_reset_after_last(int lag);
    int port;
    int done_edge;
    int next_flits;
    bit placed;

    placed = 1'b0;
    for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
      port = -1;
      for (int tries = 0; tries < 4000 && port < 0; tries++) begin
        @(posedge clk_egress);
        #0.101;
        for (int p = 0; p < PORTS; p++)
          if (port < 0 && state.eg_count[p] == 30 + lag && eg_valid[p] && eg_ready[p])
            port = p;
      end
      if (port < 0) begin
        state.report_error("no egress port streaming to place the egress reset");
        return;
      end

      rst_egress_n = 1'b0;
      done_edge = 0;
      for (int edge_index = 1; edge_index <= 3; edge_index++) begin
        @(posedge clk_egress);
        #0.101;
        if (done_edge == 0 && state.eg_count[port] < 30)
          done_edge = edge_index;
      end
      next_flits = state.eg_count[port];
      placed = done_edge == 3 - lag && next_flits == lag;
      $display("rst_egress_n with eg%0d: eg_last at edge %0d of 3, %0d flits of the next packet taken",
               port, done_edge, next_flits);

      repeat (24) @(posedge clk_core);
      #0.301;
      rst_egress_n = 1'b1;
      if (!placed)
        repeat (200) @(posedge clk_core);
    end
    if (!placed)
      state.report_error($sformatf("could not place the egress reset %0d edges after an eg_last", lag));
  endtask

  // One port is held with eg_ready low until the egress FIFO behind it is full, and rst_egress_n cuts its packet.
  // eg_ready is high again before the restart, so the first flit shown is taken at once.
  task automatic egress_reset_full_fifo();
    int port;
    int cut_before;

    port = -1;
    for (int tries = 0; tries < 4000 && port < 0; tries++) begin
      @(posedge clk_egress);
      #0.101;
      for (int p = 0; p < PORTS; p++)
        if (port < 0 && state.eg_count[p] >= 2 && state.eg_count[p] <= 28)
          port = p;
    end
    if (port < 0) begin
      state.report_error("no egress port inside a packet");
      return;
    end

    ready_block[port] = 1'b1;
    repeat (100) @(posedge clk_egress);
    #0.101;
    if (!eg_valid[port])
      state.report_error($sformatf("eg%0d shows no flit after 100 cycles held", port));
    cut_before = state.eg_cut_packets;
    rst_egress_n = 1'b0;
    $display("rst_egress_n asserted with eg%0d held after %0d flits", port, state.eg_count[port]);

    repeat (24) @(posedge clk_core);
    #0.301;
    if (state.eg_cut_packets == cut_before)
      state.report_error($sformatf("eg%0d packet was not cut by the egress reset", port));
    ready_block[port] = 1'b0;
    rst_egress_n = 1'b1;

    // first access
    do begin
      @(posedge clk_egress);
      #0.101;
    end while (!eg_valid[port]);
    if (!eg_ready[port])
      state.report_error($sformatf("eg%0d first flit after the restart met eg_ready low", port));
  endtask

  // Two pulses of the minimum length, the second falling a few egress cycles after the first is released
  task automatic egress_reset_pair(int gap);
    int tries;
    real released;
    tries = 0;
    do begin
      @(posedge clk_egress);
      #0.101;
      tries++;
    end while (!egress_mid_transfer() && tries < 4000);

    for (int pulse = 0; pulse < 2; pulse++) begin
      @(posedge clk_core);
      #0.301;
      rst_egress_n = 1'b0;
      repeat (16) @(posedge clk_core);
      #0.301;
      rst_egress_n = 1'b1;
      if (pulse == 0) begin
        released = $realtime;
        repeat (gap) @(posedge clk_egress);
        #0.101;
      end else
        $display("rst_egress_n pulsed twice, high for %0.3f ns in between, at %s",
                 $realtime - released - 16.0 * period_core, state.now_text());
    end
  endtask

  // XBAR REPLAY HELPERS
  // a high score on one expert of each given slice, two experts when both are the same slice
  function automatic void fill_slices(int first, int second);
    fill_low();
    if (first == second) begin
      pick_experts(2, 16 * first, 16);
      scores[picked[0]] = high_score();
      scores[picked[1]] = high_score();
    end else begin
      int expert;
      expert = 16 * first + $urandom_range(15);
      scores[expert] = high_score();
      expert = 16 * second + $urandom_range(15);
      scores[expert] = high_score();
    end
  endfunction

  function automatic int slice_outside(logic [PORTS-1:0] mask);
    int slice;
    do
      slice = $urandom_range(PORTS - 1);
    while (mask[slice]);
    return slice;
  endfunction

  function automatic int built_outside(logic [PORTS-1:0] mask);
    int total;
    total = 0;
    foreach (state.build_expect[i])
      if (!mask[int'(state.build_expect[i].head[6:0]) / 16])
        total++;
    return total;
  endfunction

  function automatic void install_built();
    state.install_streams();
    state.install_expectations();
  endfunction

  task automatic wait_delivered();
    while (!state.streams_empty() || state.outstanding_total() != 0)
      @(posedge clk_core);

    // room for the last credits to return
    repeat (100) @(posedge clk_core);
    #0.301;
  endtask

  // With the masked egress ports held, exactly 16 tokens for each of them are followed by tokens for the other
  // slices. Those can only arrive if every held slice took all 16 tokens into its token store, because a source
  // keeps offering a token that waits for a credit.
  task automatic check_token_store(logic [PORTS-1:0] mask, int outside, int start);
    int waited;
    waited = 0;
    while (state.received - start < outside && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (state.received - start < outside)
      state.report_error($sformatf("with eg ports %08b held, %0d of %0d packets for the other slices arrived",
                                   mask, state.received - start, outside));
    for (int p = 0; p < PORTS; p++)
      if (mask[p] && state.eg_count[p] != 0)
        state.report_error($sformatf("eg%0d took a flit while held", p));
  endtask

  // Four batch starts in a row bring the batch number back to the one in use, and the last of them waits until no
  // token of that batch is left in the block. The round behind them is delivered only if every token-store slot
  // and credit of the run came back.
  task automatic cycle_batches();
    int waited;
    for (int i = 0; i < 4; i++)
      state.put_config(0, 4095, 8, 1'b0, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      fill_top8();
      state.put_token(scores);
    end
    install_built();

    waited = 0;
    while ((!state.streams_empty() || state.outstanding_total() != 0) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 4000)
      state.report_error("the round after four batch starts was not delivered, so a token of the run is still held");
  endtask

  // With every egress port held, each slice gets 16 tokens that win eight of its experts, so its token store is
  // full and 128 descriptors wait in its queues, most of them behind an earlier one of the same expert. Paired
  // tokens go to the same slice two by two in token order.
  task automatic fill_queues(int offset, bit paired);
    for (int n = 0; n < 16 * PORTS; n++) begin
      fill_top8(((paired ? n / 2 : n + n / PORTS) + offset) % PORTS);
      state.put_token(scores);
    end
    ready_block = '1;
    install_built();
    while (!state.streams_empty())
      @(posedge clk_core);

    // room for the last transfers out of staging
    repeat (200) @(posedge clk_core);
    #0.301;
    ready_block = '0;
  endtask

  // TESTS
  task automatic test_workload();
    state.phase_begin();
    for (int g = 0; g < 32; g++)
      put_spread_group();
    start_traffic(200000.0);
    drain();
    workload_end = state.last_egress_time;
    workload_tokens = state.tokens_built;
    cycle_batches();
    drain();
  endtask

  // Each token's top 8 drawn alone, uniformly, so descriptors cluster on some slices for a while
  task automatic test_stress();
    state.phase_begin();
    for (int r = 0; r < 64; r++)
      for (int p = 0; p < PORTS; p++) begin
        fill_top8();
        state.put_token(scores);
      end
    start_traffic(200000.0);
    drain();
    workload_end = state.last_egress_time;
    workload_tokens = state.tokens_built;
  endtask

  // The same packets under reroute and then under drop, after a batch start. The random generator is seeded again
  // for the second pass.
  task automatic test_capacity();
    state.phase_begin();
    put_capacity(1'b0);
    start_traffic(60000.0);
    drain();

    void'($urandom(seed));
    put_capacity(1'b1);
    install_built();
    drain();
  endtask

  // One expert, ranked first in every token, fills early
  function automatic void put_capacity(bit drop_policy);
    int hot;
    int pool [14];

    state.spare_grants = 0;
    state.short_walks = 0;
    state.empty_tokens = 0;
    hot = $urandom_range(EXPERTS - 1);
    if (drop_policy)
      $display("capacity under drop, expert %0d full first", hot);
    else
      $display("capacity under reroute, expert %0d full first", hot);
    state.put_config(0, 2, 3, drop_policy, drop_policy);
    for (int r = 0; r < 5; r++)
      for (int p = 0; p < PORTS; p++) begin
        fill_low();
        pick_experts(12);
        for (int i = 0; i < 12; i++)
          scores[picked[i]] = high_score();
        scores[hot] = 16'h4380;  // 256.0, above every other score
        state.put_token(scores);
      end

    // a small pool fills up, so walks reach the end of the list and some tokens win nothing
    pick_experts(14);
    for (int i = 0; i < 14; i++)
      pool[i] = picked[i];
    state.put_config(0, 2, 8, drop_policy, 1'b0);
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < PORTS; p++) begin
        fill_low();
        for (int i = 0; i < 14; i++)
          scores[pool[i]] = high_score();
        state.put_token(scores);
      end

    if (drop_policy ? (state.short_walks == 0 || state.spare_grants != 0) : (state.spare_grants == 0 || state.empty_tokens == 0))
      state.report_error("stimulus does not separate the two policies");
    walk_to_last_rank();
  endfunction

  // Each candidate of the second token but its last is full, so its walk reaches the last rank. Both tokens keep
  // their scores within a few binades above 2.0, and the token before it on the same port ends its own list on a
  // tie above every score of the second.
  function automatic void walk_to_last_rank();
    int port;
    int wanted [CAND_DEPTH];

    port = $urandom_range(PORTS - 1, 1);
    pick_experts(CAND_DEPTH + 12);
    for (int r = 0; r < CAND_DEPTH; r++)
      wanted[r] = picked[r];
    state.put_config(0, 1, 1, 1'b0, 1'b1);

    // one grant for each of the first CAND_DEPTH - 1
    for (int r = 0; r < CAND_DEPTH - 1; r++) begin
      fill_low();
      scores[wanted[r]] = high_score();
      state.put_token(scores);
    end
    while (state.position % PORTS != port)
      state.put_bubble();

    fill_binade();
    for (int i = 0; i < 12; i++)
      scores[picked[CAND_DEPTH + i]] = 16'h4100;
    state.put_token(scores);
    for (int p = port + 1; p < PORTS + port; p++)
      state.put_bubble();

    // 7.97 falling by one unit a rank
    fill_binade();
    for (int r = 0; r < CAND_DEPTH; r++)
      scores[wanted[r]] = 16'h40ff - 16'(r);
    state.put_token(scores);
    while (state.position % PORTS != 0)
      state.put_bubble();
  endfunction

  // FIRST GRANT LATENCY
  // The source's last score flit is held back until its slice is idle, while the port of the next place is stopped
  // by bubbles that wait for the walk. That port takes its next flit once the walk of the source's token has ended.
  localparam int GRANT_ROUNDS = 12;

  task automatic check_first_grant(int source, int new_k);
    int    first;
    int    observer;
    flit_t held [$];
    int    split;
    int    flits_before [2];
    real   taken [2];
    bit    seen [2];
    int    port [2];
    int    cycles;
    int    waited;

    observer = (source + 1) % PORTS;
    port[0] = source;
    port[1] = observer;

    // the walk has passed every earlier place once the ports have been idle for a while
    while (!state.streams_empty())
      @(posedge clk_core);
    repeat (60) @(posedge clk_core);
    first = state.position;
    flits_before[1] = state.port_flits[observer];
    if (new_k != state.k) begin
      state.put_config(0, 4095, new_k, 1'b0, 1'b0);
      if (observer == 0)
        flits_before[1]++;
    end
    for (int p = 0; p < source; p++)
      state.put_bubble();
    split = state.build_stream[source].size() + 16;
    fill_top8();
    state.put_token(scores);
    while (state.position % PORTS != 0 || state.position < first + PORTS * (GRANT_ROUNDS + source / (PORTS - 1)))
      state.put_bubble();
    held = state.build_stream[source][split:$];
    state.build_stream[source] = state.build_stream[source][0:split-1];
    if (observer < source)
      flits_before[1]++;
    install_built();

    // the top-k takes a score flit every second cycle
    while (state.stream[source].size() != 0)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    #0.301;
    if (ig_ready[observer] || state.port_flits[observer] - flits_before[1] != GRANT_HELD_BUBBLES)
      state.report_error($sformatf("ig%0d took %0d bubbles while the walk waited for ig%0d, expected %0d", observer,
                                   state.port_flits[observer] - flits_before[1], source, GRANT_HELD_BUBBLES));

    for (int i = 0; i < 2; i++) begin
      flits_before[i] = state.port_flits[port[i]];
      seen[i] = 1'b0;
    end
    foreach (held[i])
      state.stream[source].push_back(held[i]);
    waited = 0;
    while (!(seen[0] && seen[1]) && waited < 200) begin
      @(posedge clk_core);
      #0.301;
      waited++;
      for (int i = 0; i < 2; i++)
        if (!seen[i] && state.port_flits[port[i]] != flits_before[i]) begin
          seen[i] = 1'b1;
          taken[i] = state.port_time[port[i]];
        end
    end

    if (!(seen[0] && seen[1])) begin
      state.report_error($sformatf("the held score flit of ig%0d or the next flit of ig%0d was not taken", source, observer));
      return;
    end
    cycles = int'((taken[1] - taken[0]) / period_core);
    $display("k = %0d: ig%0d took its next flit %0d cycles after the last score flit of ig%0d", new_k, observer, cycles,
             source);
    if (cycles != GRANT_TO_NEXT_PORT + new_k)
      state.report_error($sformatf("ig%0d took its next flit %0d cycles after the last score flit of ig%0d, expected %0d",
                                   observer, cycles, source, GRANT_TO_NEXT_PORT + new_k));
  endtask

  task automatic test_config_stream();
    state.phase_begin();
    start_traffic(80000.0);
    for (int source = 0; source < PORTS; source++)
      check_first_grant(source, 8);
    check_first_grant($urandom_range(PORTS - 1), 1);

    state.put_config(0, 5, 4, 1'b0, 1'b0, 2);
    for (int r = 0; r < 12; r++) begin
      if ($urandom_range(9) < 4)
        repeat ($urandom_range(2, 1))
          put_random_config(0, $urandom_range(3, 1));
      for (int p = 0; p < PORTS; p++) begin
        if (p != 0 && $urandom_range(9) == 0)
          put_random_config(p, $urandom_range(2, 1));
        if ($urandom_range(9) == 0)
          state.put_bubble();
        else
          put_mixed_token();
      end
    end
    put_random_config(0);
    install_built();
    drain();
  endtask

  task automatic test_backpressure();
    state.ingress_gap_percent = 35;
    state.eg_ready_percent = 60;
    state.eg_stall_permille = 4;
    state.eg_stall_max = 300;
    state.phase_begin();
    for (int r = 0; r < 12; r++)
      for (int p = 0; p < PORTS; p++)
        put_mixed_token();
    start_traffic(80000.0);
    drain();
  endtask

  task automatic test_core_reset();
    state.phase_begin();
    state.put_config(0, 3, 5, 1'b1, 1'b1);
    for (int r = 0; r < 10; r++)
      for (int p = 0; p < PORTS; p++)
        put_mixed_token();
    start_traffic(80000.0);

    wait_received(20);
    core_reset_mid_traffic(6, 8);
    wait_received(state.received + 12);
    core_reset_mid_traffic(4, 3);
    drain();

    test_mode_resets(1);
    drain();
  endtask

  // SCAN AND TEST MODE
  localparam real SHIFT_PERIOD = 10.0;  // both clocks while scan_en is high
  localparam int  SHIFT_CYCLES = 400;

  // Saturated traffic is cut by test mode, first with scan_en low while the ports transfer, then by shift at the scan
  // clock with random chain data, then by scan_en low again with flits offered. The design's own checks stay on
  // throughout, while the egress monitors and the scoreboard rest. Back in func mode both resets are applied, and a
  // short stretch of traffic is checked as usual.
  task automatic test_scan_checks();
    real core_period;
    real egress_period;

    state.phase_begin();
    for (int r = 0; r < 12; r++)
      for (int p = 0; p < PORTS; p++)
        put_mixed_token();
    start_traffic(60000.0);
    repeat (1000) @(posedge clk_core);
    #0.301;
    if (state.received == 0)
      state.report_error("no packet delivered before test mode");
    $display("test mode entered at %s after %0d packets", state.now_text(), state.received);

    // TEST MODE WITH PORTS BUSY
    state.eg_paused = 1'b1;
    test_mode = 1'b1;
    repeat (200) @(posedge clk_core);
    #0.301;

    // SHIFT
    state.ingress_stopped = 1'b1;
    core_period = period_core;
    egress_period = period_egress;
    period_core = SHIFT_PERIOD;
    period_egress = SHIFT_PERIOD;
    repeat (4) @(posedge clk_core);
    #0.301;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      scan_in = 4'($urandom);
      @(posedge clk_core);
      #0.301;
    end
    scan_en = 1'b0;
    repeat (4) @(posedge clk_core);
    #0.301;

    // TEST MODE AT SPEED, FLITS OFFERED
    period_core = core_period;
    period_egress = egress_period;
    state.ingress_stopped = 1'b0;
    repeat (100) @(posedge clk_core);
    #0.301;

    // FUNC MODE, THEN BOTH RESETS
    test_mode = 1'b0;
    repeat (8) @(posedge clk_core);
    #0.301;
    rst_core_n = 1'b0;
    rst_egress_n = 1'b0;
    $display("resets applied in func mode at %s", state.now_text());
    state.phase_begin();
    for (int r = 0; r < 3; r++)
      for (int p = 0; p < PORTS; p++)
        put_mixed_token();
    state.install_restart();

    // the monitors start again with the egress side in reset
    @(posedge clk_egress iff egress_closed);
    #0.101;
    state.clear_expectations();
    state.install_expectations();
    state.eg_paused = 1'b0;

    repeat (24) @(posedge clk_core);
    #0.301;
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
    drain();
  endtask

  task automatic test_egress_reset();
    int start;
    state.phase_begin();
    for (int r = 0; r < 20; r++)
      for (int p = 0; p < PORTS; p++) begin
        fill_top8();
        state.put_token(scores);
      end
    start_traffic(80000.0);
    for (int i = 0; i < 3; i++) begin
      wait_received(150 + 250 * i);
      egress_reset_mid_traffic();
    end

    wait_received(800);
    egress_reset_full_fifo();

    // second pulse at several points of the first restart
    for (int i = 0; i < 4; i++) begin
      wait_received(880 + 80 * i);
      egress_reset_pair(1 << i);
    end
    drain();
    cycle_batches();
    drain();

    // LAST FLIT AROUND THE RESET
    start = state.received;
    for (int r = 0; r < 16; r++)
      for (int p = 0; p < PORTS; p++) begin
        fill_top8();
        state.put_token(scores);
      end
    install_built();
    for (int offset = 0; offset <= 4; offset++) begin
      wait_received(start + 60 + 120 * offset);
      egress_reset_at_last(offset);
    end

    // the same with packets flowing back to back
    for (int lag = 0; lag <= 2; lag++) begin
      wait_received(start + 640 + 100 * lag);
      egress_reset_after_last(lag);
    end
    drain();
    cycle_batches();
    drain();
  endtask

  // Every length class, with the extra flits of short packets full of random data
  task automatic test_malformed();
    state.ingress_gap_percent = 30;
    state.eg_ready_percent = 70;
    state.eg_stall_permille = 3;
    state.eg_stall_max = 100;
    state.phase_begin();
    for (int r = 0; r < 10; r++) begin
      if ($urandom_range(5) == 0)
        put_random_config(0, $urandom_range(3, 1));
      for (int p = 0; p < PORTS; p++) begin
        if (p != 0 && $urandom_range(19) == 0)
          put_random_config(p, $urandom_range(3, 1));
        case ($urandom_range(19))
          0, 1, 2:  put_mixed_token($urandom_range(16, 1));
          3, 4:     put_mixed_token(17);
          5, 6, 7:  put_mixed_token($urandom_range(48, 18));
          8, 9, 10: put_mixed_token($urandom_range(70, 50));
          11:       state.put_bubble($urandom_range(3, 1), 1'b0);
          12:       state.put_bubble($urandom_range(3, 1), 1'b1);
          default:  put_mixed_token();
        endcase
      end
    end
    start_traffic(80000.0);
    drain();

    state.ingress_gap_percent = 0;
    state.eg_ready_percent = 100;
    state.eg_stall_permille = 0;
    state.put_config(0, 4095, 1, 1'b0, 1'b1);
    for (int offset = -6; offset <= 6; offset += 6)
      pad_during_transfer(offset);
    drain();
  endtask

  // A token with 16 payload flits is padded while the crossbar source of its slice reads the staging memory, which
  // stalls the write port. The source's previous token waits for its walk behind a token on the port below that the
  // bench holds back, and the last flit of the short token is held so that its padding starts a few cycles before
  // that transfer. The offset moves the padding against the transfer.
  localparam int PAD_LEAD = 38;  // cycles from the early token's first flit to the short token's last

  task automatic pad_during_transfer(int offset);
    int source;
    int early;
    flit_t held_early [$];
    flit_t held_last;

    source = $urandom_range(PORTS - 1, 1);
    early = source - 1;
    for (int p = 0; p < PORTS; p++) begin
      if (p == early || p == source) begin
        fill_top8();
        state.put_token(scores);
      end else
        state.put_bubble();
    end
    for (int p = 0; p < PORTS; p++) begin
      if (p == source) begin
        fill_top8();
        state.put_token(scores, 33);
      end else
        state.put_bubble();
    end

    held_early = state.build_stream[early];
    state.build_stream[early].delete();
    held_last = state.build_stream[source].pop_back();
    install_built();
    while (!state.streams_empty())
      @(posedge clk_core);
    repeat (10) @(posedge clk_core);
    #0.301;

    // the transfer starts about 46 cycles after the early token's first flit, the padding 4 after the last flit
    state.stream[early] = held_early;
    repeat (PAD_LEAD + offset) @(posedge clk_core);
    #0.301;
    state.stream[source].push_back(held_last);
    $display("ig%0d padding against the held token of ig%0d, offset %0d, at %s", source, early, offset, state.now_text());
    while (state.outstanding_total() != 0)
      @(posedge clk_core);
  endtask

  // Tokens that each win eight experts of one slice, two of them back to back on the same slice first, then full
  // token stores and descriptor queues on every slice
  task automatic test_one_slice();
    int target;
    state.phase_begin();
    target = $urandom_range(PORTS - 1);
    for (int r = 0; r < 3; r++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (r == 0 && p >= 2)
          fill_top8();
        else
          fill_top8(r == 2 ? $urandom_range(PORTS - 1) : target);
        state.put_token(scores);
      end
      if (r == 0)
        target = $urandom_range(PORTS - 1);
    end
    start_traffic(60000.0);
    drain();

    // full queues, twice in a new order
    fill_queues($urandom_range(PORTS - 1), 1'b0);
    drain();
    fill_queues($urandom_range(PORTS - 1), 1'b1);
    drain();
    cycle_batches();
    drain();
  endtask

  // Batch starts arrive while the egress is held, so tokens of the old batch still wait in staging, and the
  // fifth start reuses batch number 0 while batch 0 may still be live.
  task automatic test_batch_mix();
    state.phase_begin();
    state.put_config(0, 4095, 2, 1'b0, 1'b0);
    for (int r = 0; r < 12; r++) begin
      if (r % 2 == 1)
        state.put_config(0, 4095, 2, 1'b0, 1'b1);
      for (int p = 0; p < PORTS; p++)
        put_mixed_token();
    end
    ready_block = '1;
    start_traffic(80000.0);
    repeat (1500) @(posedge clk_core);
    #0.301;
    ready_block = '0;
    state.eg_ready_percent = 50;
    drain();
  endtask

  // Crossbar replay. The held slice has its egress port held off, and the source slice sends the tokens that go
  // out in two passes. k is 2, so a token names at most two slices.
  task automatic test_xbar_replay();
    int held;
    int source;
    int placed;
    int outside;
    int start;
    int taken_before;
    int split;
    bit [24:0] first_pass [$];
    logic [PORTS-1:0] mask;

    held = $urandom_range(PORTS - 1);
    mask = '0;
    mask[held] = 1'b1;
    source = slice_outside(mask);
    $display("held slice %0d, replay source %0d", held, source);

    // FILL THE HELD TOKEN STORE
    state.phase_begin();
    state.put_config(0, 4095, 2, 1'b0, 1'b0);
    placed = 0;
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < PORTS; p++) begin
        if (p != source && placed < 16) begin
          fill_slices(held, held);
          placed++;
        end else
          fill_slices(slice_outside(mask), slice_outside(mask));
        state.put_token(scores);
      end
    outside = built_outside(mask);
    ready_block = mask;
    start_traffic(60000.0);
    check_token_store(mask, outside, 0);

    // SPLIT PASSES WITH NO CREDIT
    // The source gets tokens that name the held slice and one other, with tokens for other slices right behind,
    // so a staging slot freed after the first pass would be written before the second pass reads it.
    for (int r = 0; r < 10; r++)
      for (int p = 0; p < PORTS; p++) begin
        if (p == source && r % 2 == 0) begin
          fill_slices(slice_outside(mask), held);
          state.put_token(scores);
          foreach (state.build_expect[i])
            if (i >= state.build_expect.size() - 2 && !mask[int'(state.build_expect[i].head[6:0]) / 16])
              first_pass.push_back(state.key_of(state.build_expect[i].head));
        end else begin
          fill_slices(slice_outside(mask), slice_outside(mask));
          state.put_token(scores);
        end
      end
    install_built();
    repeat (1500) @(posedge clk_core);
    #0.301;

    // A first pass that arrived while the held slice had no credit proves the split, and two of them prove that
    // the source switched tokens in between.
    split = 0;
    foreach (first_pass[i])
      if (!state.key_map.exists(first_pass[i]))
        split++;
    $display("%0d of %0d split tokens had their first pass before eg%0d was released", split, first_pass.size(), held);
    if (split == 0)
      state.report_error("no token went out in two passes");
    ready_block = '0;

    // SPLIT PASSES BEHIND A BUSY DESTINATION
    // Every other source sends to the held slice as well, one descriptor a token so that its egress keeps up and
    // the slice is mostly busy receiving rather than out of credit.
    for (int r = 0; r < 6; r++)
      for (int p = 0; p < PORTS; p++) begin
        fill_slices(slice_outside(mask), held);
        state.put_token(scores);
      end
    install_built();
    wait_delivered();

    // TOKEN STORE FULL, INGRESS STALLED
    state.put_config(0, 4095, 1, 1'b0, 1'b0);
    for (int r = 0; r < 12; r++)
      for (int p = 0; p < PORTS; p++) begin
        fill_slices(held, held);
        state.put_token(scores);
      end
    ready_block = mask;
    start = state.received;
    taken_before = state.ingress_packets;
    install_built();
    repeat (200) @(posedge clk_core);
    while ($realtime - state.last_ingress_time < 600.0 * period_core)
      @(posedge clk_core);
    $display("ingress idle after %0d packets with eg%0d held", state.ingress_packets - taken_before, held);
    if (state.streams_empty())
      state.report_error($sformatf("the ingress took every token for slice %0d while eg%0d was held", held, held));
    if (state.ingress_packets - taken_before < 16 + 1 + PORTS)
      state.report_error($sformatf("the ingress stalled after %0d packets", state.ingress_packets - taken_before));
    if (state.received != start)
      state.report_error($sformatf("eg%0d delivered while held", held));
    #0.301;
    ready_block = '0;
    wait_delivered();

    // EVERY TOKEN STORE AFTER THE REPLAYS
    for (int half = 0; half < 2; half++) begin
      mask = half == 0 ? 8'h0f : 8'hf0;
      for (int i = 0; i < 64; i++) begin
        int slice;
        slice = 4 * half + i % 4;
        fill_slices(slice, slice);
        state.put_token(scores);
      end
      for (int p = 0; p < PORTS; p++) begin
        int slice;
        slice = slice_outside(mask);
        fill_slices(slice, slice);
        state.put_token(scores);
      end
      outside = built_outside(mask);
      ready_block = mask;
      start = state.received;
      install_built();
      check_token_store(mask, outside, start);
      ready_block = '0;
      wait_delivered();
    end
    drain();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_core));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_core);

    for (int p = 0; p < PORTS; p++) begin
      state.stream[p].delete();
      state.restart_pending[p] = 1'b0;
      state.ingress_in_packet[p] = 1'b0;
      state.port_flits[p] = 0;
    end

    case (test_name)
      "workload":          test_workload();
      "stress":            test_stress();
      "capacity":          test_capacity();
      "config_stream":     test_config_stream();
      "backpressure":      test_backpressure();
      "core_reset":        test_core_reset();
      "scan_checks":       test_scan_checks();
      "egress_reset":      test_egress_reset();
      "malformed":         test_malformed();
      "one_slice":         test_one_slice();
      "batch_mix":         test_batch_mix();
      "xbar_replay":       test_xbar_replay();
      default:             state.report_error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
