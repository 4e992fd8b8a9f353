// Slice bench that plays the allocator and the crossbar scheduler at the cq, gr and xs ports of one slice.
module tdr_slice_tb;

  import tdr_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_core = 1.176;
  real  period_egress = 1.0;
  logic clk_core = 1'b0;
  logic clk_egress = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_egress_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_core));
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #(period_egress / 2.0) clk_egress = ~clk_egress;
  end

  // The design's checks start once every reset synchronizer holds the reset, as in the top bench
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge clk_core);
    repeat (8) @(posedge clk_egress);
    $asserton(0, dut);
  end

  // SLICE PORTS
  logic         ig_valid;
  logic         ig_ready;
  logic [127:0] ig_data;
  logic         ig_last;
  logic         eg_valid;
  logic [127:0] eg_data;
  logic         eg_last;
  logic         cq_valid;
  logic         cq_ready = 1'b0;
  logic [1:0]   cq_kind;
  logic [16:0]  cq_data;
  logic         cq_last;
  logic         gr_valid = 1'b0;
  logic         gr_grant = 1'b0;
  logic         gr_last = 1'b0;
  logic [3:0]   gr_rank = '0;
  logic [11:0]  gr_slot = '0;
  logic [15:0]  gr_token = '0;
  logic [1:0]   gr_batch = '0;
  logic [7:0]   xs_req;
  logic         xs_gnt_valid = 1'b0;
  logic [7:0]   xs_gnt_mask = '0;
  logic         xs_valid;
  logic [127:0] xs_data;
  logic [36:0]  xs_side;
  logic         xs_last;
  logic         xd_credit;
  logic [1:0]   xd_credit_batch;
  logic [3:0]   scan_out;
  logic         core_closed;
  logic         core_reopening;

  tdr_slice dut (
    .clk_core        (clk_core),
    .clk_egress      (clk_egress),
    .rst_core_n      (rst_core_n),
    .rst_egress_n    (rst_egress_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .slice_id        (3'd0),
    .ig_valid        (ig_valid),
    .ig_ready        (ig_ready),
    .ig_data         (ig_data),
    .ig_last         (ig_last),
    .eg_valid        (eg_valid),
    .eg_ready        (1'b1),
    .eg_data         (eg_data),
    .eg_last         (eg_last),
    .cq_valid        (cq_valid),
    .cq_ready        (cq_ready),
    .cq_kind         (cq_kind),
    .cq_data         (cq_data),
    .cq_last         (cq_last),
    .gr_valid        (gr_valid),
    .gr_grant        (gr_grant),
    .gr_last         (gr_last),
    .gr_rank         (gr_rank),
    .gr_slot         (gr_slot),
    .gr_token        (gr_token),
    .gr_batch        (gr_batch),
    .xs_req          (xs_req),
    .xs_gnt_valid    (xs_gnt_valid),
    .xs_gnt_mask     (xs_gnt_mask),
    .xs_valid        (xs_valid),
    .xs_data         (xs_data),
    .xs_side         (xs_side),
    .xs_last         (xs_last),
    .xd_valid        (1'b0),
    .xd_data         ('0),
    .xd_side         ('0),
    .xd_last         (1'b0),
    .xd_credit       (xd_credit),
    .xd_credit_batch (xd_credit_batch)
  );

  // INGRESS
  tdr_tb_reset_track u_core_track (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .closed    (core_closed),
    .reopening (core_reopening)
  );

  tdr_tb_ingress #(.PORT(0)) u_ingress (
    .clk       (clk_core),
    .closed    (core_closed),
    .reopening (core_reopening),
    .ready     (ig_ready),
    .valid     (ig_valid),
    .data      (ig_data),
    .last      (ig_last)
  );

  // RUN CONTROL
  string test_name = "cq_stall";
  int    seed = 1;
  real   time_limit = 60000.0;
  bit    running = 1'b0;
  int    cycle = 0;

  // EXPECTED CQ ENTRIES
  typedef struct {
    logic [1:0]  kind;
    int          beats;
    logic [16:0] data [CAND_DEPTH];
    int          token;
  } entry_t;

  entry_t entries [$];
  int     entries_built = 0;
  int     entries_seen = 0;
  int     token_count = 0;

  // expected crossbar transfers by token index
  logic [127:0] payload [$];           // flit i of token n at 32n + i
  logic [15:0]  score [$];             // expert e of token n at 128n + e
  logic [34:0]  granted_of [int][$];   // descriptor sideband of each grant
  int           transfers_due = 0;

  // STALLS
  // A stall holds cq_ready low once the beat of the given rank of the given entry has been taken
  int stall_entry [$];
  int stall_rank [$];
  int stall_cycles [$];

  // STIMULUS
  function automatic void put_token(input logic [15:0] scores [EXPERTS]);
    logic [127:0] control;
    logic [127:0] data;
    int candidate [CAND_DEPTH];
    entry_t entry;

    control = state.random_flit();
    control[1:0] = 2'd1;
    state.push_flit(0, control, 1'b0);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 8; j++)
        data[16*j +: 16] = scores[8*i + j];
      state.push_flit(0, data, 1'b0);
    end
    for (int i = 0; i < PAYLOAD_FLITS; i++) begin
      data = state.random_flit();
      state.push_flit(0, data, i == PAYLOAD_FLITS - 1);
      payload.push_back(data);
    end
    for (int e = 0; e < EXPERTS; e++)
      score.push_back(scores[e]);

    state.rank_scores(scores, candidate);
    entry.kind = 2'd0;
    entry.beats = CAND_DEPTH;
    for (int r = 0; r < CAND_DEPTH; r++)
      entry.data[r] = 17'(candidate[r]);
    entry.token = token_count;
    entries.push_back(entry);
    entries_built++;
    token_count++;
  endfunction

  function automatic void put_config(int capacity, int k, bit drop);
    entry_t entry;
    state.put_config(0, capacity, k, drop, 1'b0);
    entry.kind = 2'd2;
    entry.beats = 1;
    entry.data[0] = {1'b0, drop, 3'(k - 1), 12'(capacity)};
    entry.token = -1;
    entries.push_back(entry);
    entries_built++;
  endfunction

  function automatic void put_random_tokens(int count);
    logic [15:0] scores [EXPERTS];
    for (int n = 0; n < count; n++) begin
      for (int e = 0; e < EXPERTS; e++)
        scores[e] = 16'($urandom);
      put_token(scores);
    end
  endfunction

  function automatic void stall_at(int entry, int rank, int cycles);
    stall_entry.push_back(entry);
    stall_rank.push_back(rank);
    stall_cycles.push_back(cycles);
  endfunction

  // ALLOCATOR MODEL
  // The walk takes one candidate per cycle as its beat is taken and answers on gr three cycles later. Beats after
  // the end of a walk are still checked against the list, since the port rule holds for every beat.
  localparam int GRANT_DELAY = 3;

  int capacity = 4095;
  int k = 8;
  bit drop = 1'b0;
  int count [EXPERTS];
  int beat = 0;              // rank of the next beat of the head entry
  bit walking = 1'b0;
  int grants = 0;
  int stall = 0;

  typedef struct packed {
    int          due;
    logic        grant;
    logic        last;
    logic [3:0]  rank;
    logic [11:0] slot;
    logic [15:0] token;
  } grant_t;

  grant_t grant_pipe [$];

  // previous edge, for the valid/ready rule
  bit          cq_waiting = 1'b0;
  logic [1:0]  cq_kind_held;
  logic [16:0] cq_data_held;
  logic        cq_last_held;

  task automatic walk_step(int token, int rank, int expert);
    grant_t item;
    bit granted;
    bit ended;
    granted = count[expert] < capacity;
    if (granted)
      grants++;
    ended = drop ? rank == k - 1 : (grants == k || rank == CAND_DEPTH - 1);
    if (granted || ended) begin
      item.due = cycle + GRANT_DELAY;
      item.grant = granted;
      item.last = ended;
      item.rank = 4'(rank);
      item.slot = 12'(count[expert]);
      item.token = 16'(token);
      grant_pipe.push_back(item);
    end
    if (granted) begin
      granted_of[token].push_back({score[EXPERTS * token + expert], 12'(count[expert]), 7'(expert)});
      count[expert]++;
    end
    if (ended) begin
      walking = 1'b0;
      if (grants != 0)
        transfers_due++;
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    if (running) begin
      // valid/ready rule on cq
      if (cq_waiting && !(cq_valid && cq_kind == cq_kind_held && cq_data == cq_data_held && cq_last == cq_last_held))
        state.report_error($sformatf("cq changed or withdrew a beat before it was taken: %0d %05h %0d, held %0d %05h %0d",
                                     cq_kind, cq_data, cq_last, cq_kind_held, cq_data_held, cq_last_held));

      // beat taken
      if (cq_valid && cq_ready) begin
        state.last_activity = $realtime;
        if (entries.size() == 0) begin
          state.report_error($sformatf("cq beat with no entry due: kind %0d data %05h", cq_kind, cq_data));
        end else begin
          entry_t entry;
          entry = entries[0];
          if (cq_kind != entry.kind || cq_data != entry.data[beat] || cq_last != (beat == entry.beats - 1))
            state.report_error($sformatf("cq entry %0d beat %0d is kind %0d data %05h last %0d, expected kind %0d data %05h last %0d",
                                         entries_seen, beat, cq_kind, cq_data, cq_last, entry.kind, entry.data[beat],
                                         beat == entry.beats - 1));

          // walk
          if (entry.kind == 2'd2) begin
            capacity = int'(entry.data[0][11:0]);
            k = int'(entry.data[0][14:12]) + 1;
            drop = entry.data[0][15];
          end else begin
            if (beat == 0) begin
              walking = 1'b1;
              grants = 0;
            end
            if (walking)
              walk_step(entry.token, beat, int'(entry.data[beat][6:0]));
          end

          // stall after a chosen beat
          if (stall_entry.size() != 0 && stall_entry[0] == entries_seen && stall_rank[0] == beat) begin
            stall = stall_cycles[0];
            $display("cq_ready held low for %0d cycles after rank %0d of entry %0d at %s", stall, beat, entries_seen,
                     state.now_text());
            void'(stall_entry.pop_front());
            void'(stall_rank.pop_front());
            void'(stall_cycles.pop_front());
          end

          if (beat == entry.beats - 1) begin
            void'(entries.pop_front());
            entries_seen++;
            beat = 0;
          end else begin
            beat++;
          end
        end
      end
      cq_waiting = cq_valid && !cq_ready;
      cq_kind_held = cq_kind;
      cq_data_held = cq_data;
      cq_last_held = cq_last;

      // grants
      gr_valid <= 1'b0;
      if (grant_pipe.size() != 0 && grant_pipe[0].due <= cycle) begin
        grant_t item;
        item = grant_pipe.pop_front();
        gr_valid <= 1'b1;
        gr_grant <= item.grant;
        gr_last <= item.last;
        gr_rank <= item.rank;
        gr_slot <= item.slot;
        gr_token <= item.token;
        gr_batch <= 2'd0;
      end

      // ready
      if (stall != 0) begin
        stall--;
        cq_ready <= 1'b0;
      end else begin
        cq_ready <= 1'b1;
      end
    end
  end

  // CROSSBAR SCHEDULER AND TRANSFER CHECK
  // Every destination is always free, so a source is granted its whole request 32 cycles apart
  int           since_grant = 32;
  int           flit_index = 0;
  int           transfer_token;
  int           transfers_seen = 0;
  logic [127:0] flits [PAYLOAD_FLITS];
  logic [36:0]  sides [PAYLOAD_FLITS];

  task automatic check_transfer();
    int token;
    logic [34:0] descriptors [$];
    if (sides[0][36:35] != 2'd1) begin
      state.report_error($sformatf("xs flit 0 is not a header: side %010h", sides[0]));
      return;
    end
    token = int'(sides[0][15:0]);
    if (!granted_of.exists(token)) begin
      state.report_error($sformatf("xs transfer of token %0d, which has no grant", token));
      return;
    end
    descriptors = granted_of[token];
    for (int i = 1; i < PAYLOAD_FLITS; i++) begin
      logic [36:0] wanted;
      wanted = '0;
      if (i <= descriptors.size())
        wanted = {2'd2, descriptors[i-1]};
      if (sides[i] != wanted)
        state.report_error($sformatf("xs flit %0d of token %0d has side %010h, expected %010h", i, token, sides[i], wanted));
    end
    for (int i = 0; i < PAYLOAD_FLITS; i++)
      if (flits[i] != payload[PAYLOAD_FLITS * token + i]) begin
        state.report_error($sformatf("xs payload flit %0d of token %0d is %032h, expected %032h", i, token, flits[i],
                                     payload[PAYLOAD_FLITS * token + i]));
        break;
      end
    granted_of.delete(token);
    transfers_seen++;
  endtask

  always @(posedge clk_core) begin
    if (running) begin
      if (xs_valid) begin
        flits[flit_index] = xs_data;
        sides[flit_index] = xs_side;
        state.last_activity = $realtime;
        if (xs_last != (flit_index == PAYLOAD_FLITS - 1))
          state.report_error($sformatf("xs_last %0d on flit %0d of a transfer", xs_last, flit_index));
        if (flit_index == PAYLOAD_FLITS - 1) begin
          check_transfer();
          flit_index = 0;
        end else
          flit_index++;
      end
      if (eg_valid)
        state.report_error("eg_valid high although no transfer reached the slice");

      since_grant++;
      xs_gnt_valid <= 1'b0;
      if (xs_req != 8'd0 && since_grant >= 32) begin
        xs_gnt_valid <= 1'b1;
        xs_gnt_mask <= xs_req;
        since_grant = 0;
      end
    end
  end

  // WATCHDOGS
  always @(posedge clk_core) begin
    if (running) begin
      if ($realtime > time_limit)
        fail_run("time limit of the run reached");
      else if ($realtime - state.last_activity > 2000.0 * period_core)
        fail_run("no cq beat or crossbar flit for 2000 cycles");
      else if (state.error_count > ERROR_LIMIT)
        fail_run("error limit reached");
    end
  end

  task automatic end_run();
    $display("cq entries checked %0d of %0d, transfers checked %0d", entries_seen, entries_built, transfers_seen);
    if (state.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", state.error_count);
    $finish;
  endtask

  task automatic fail_run(string reason);
    state.report_error(reason);
    end_run();
  endtask

  task automatic wait_done();
    while (entries.size() != 0 || grant_pipe.size() != 0 || transfers_seen != transfers_due || xs_req != 8'd0
           || flit_index != 0)
      @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    if (entries.size() != 0 || transfers_seen != transfers_due)
      state.report_error($sformatf("%0d cq entries and %0d transfers still due", entries.size(),
                                   transfers_due - transfers_seen));
  endtask

  // TESTS
  // Walks that end before the last rank, after one beat under drop with capacity 0 and at the first grant under
  // reroute. cq_ready stalls after an early rank of some entries, while the payload completes and the token leaves
  // staging, so later tokens are staged meanwhile. Every beat must still carry the token's own list.
  task automatic test_cq_stall();
    for (int e = 0; e < EXPERTS; e++)
      count[e] = 0;

    // DROP, CAPACITY 0
    put_config(0, 1, 1'b1);
    put_random_tokens(12);
    stall_at(3, 1, 300);
    stall_at(7, 1, 300);
    stall_at(10, 4, 200);

    // REROUTE, WALK ENDS AT THE FIRST GRANT
    put_config(4095, 1, 1'b0);
    put_random_tokens(12);
    stall_at(16, 1, 300);
    stall_at(20, 1, 300);
    stall_at(23, 6, 200);

    state.install_streams();
    repeat (20) @(posedge clk_core);
    #0.301;
    rst_core_n = 1'b1;
    rst_egress_n = 1'b1;
    state.last_activity = $realtime;
    running = 1'b1;
    wait_done();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("slice test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_core);
    state.phase_begin();

    case (test_name)
      "cq_stall": test_cq_stall();
      default:    state.report_error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
