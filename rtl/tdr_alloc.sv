// Capacity allocator that walks the token order one candidate per cycle.
module tdr_alloc (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // CANDIDATE QUEUES
  input  logic [7:0]       cq_valid,
  output logic [7:0]       cq_ready,
  input  logic [7:0][1:0]  cq_kind,
  input  logic [7:0][16:0] cq_data,
  input  logic [7:0]       cq_last,

  // GRANTS, DATA SHARED BY ALL SLICES
  output logic [7:0]       gr_valid,
  output logic             gr_grant,
  output logic             gr_last,
  output logic [3:0]       gr_rank,
  output logic [11:0]      gr_slot,
  output logic [15:0]      gr_token,
  output logic [1:0]       gr_batch,

  // TOKEN STORE CREDITS
  input  logic [7:0]       xd_credit,
  input  logic [7:0][1:0]  xd_credit_batch
);

  localparam logic [1:0] KIND_CANDIDATES = 2'd0;
  localparam logic [1:0] KIND_CONFIG     = 2'd2;

  // WALK STATE
  logic [7:0]        walk_hot;          // slice whose entry is next in token order
  logic [7:0]        walk_next_hot;
  logic              in_list;           // a candidate list of walk_hot is being walked
  logic [15:0]       token_index;
  logic [1:0]        batch;
  logic [3:0]        grant_total;
  logic [7:0]        dest_set;          // slices the current token already reaches

  // CONFIGURATION
  logic [11:0]       capacity;
  logic [2:0]        k_minus_1;
  logic              drop;

  // DECODE REGISTER
  logic              decode_valid;
  logic [127:0]      decode_onehot;
  logic [2:0]        decode_dest;
  logic              decode_last;
  logic [3:0]        decode_rank;

  // COUNTS
  logic [11:0]       count [128];
  logic [11:0]       count_selected;
  logic [11:0]       count_next;
  logic              count_clear;

  // BATCH LIVENESS
  logic [9:0]        live [4];
  logic              live_add;
  logic [7:0]        credit_q;
  logic [7:0][1:0]   credit_batch_q;
  logic              live_busy;

  // QUEUE HEADS
  logic [7:0]        queue_valid;
  logic [7:0]        queue_pop;
  logic [7:0]        discard;
  logic [7:0]        discard_pop;
  logic [7:0]        head_valid;
  logic [7:0][6:0]   head_expert;
  logic [7:0]        head_candidate;
  logic [7:0]        head_last;
  logic              head0_config;
  logic [16:0]       head0_fields;

  for (genvar s = 0; s < 8; s++) begin : gen_queue
    if (s == 0) begin : gen_config_slice
      logic [19:0] head_data;

      tdr_alloc_queue #(
        .WIDTH (20)
      ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .in_valid   (cq_valid[s]),
        .in_ready   (cq_ready[s]),
        .in_data    ({cq_last[s], cq_kind[s], cq_data[s]}),
        .pop        (queue_pop[s]),
        .head_valid (queue_valid[s]),
        .head_data  (head_data)
      );

      assign head_expert[s] = head_data[6:0];
      assign head_candidate[s]   = (head_data[18:17] == KIND_CANDIDATES);
      assign head_last[s]   = head_data[19];
      assign head0_config   = (head_data[18:17] == KIND_CONFIG);
      assign head0_fields   = head_data[16:0];
    end else begin : gen_token_slice
      logic [8:0] head_data;

      // Only the expert and a bubble flag are kept, because these slices never send configuration
      tdr_alloc_queue #(
        .WIDTH (9)
      ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .in_valid   (cq_valid[s]),
        .in_ready   (cq_ready[s]),
        .in_data    ({cq_last[s], cq_kind[s] != KIND_CANDIDATES, cq_data[s][6:0]}),
        .pop        (queue_pop[s]),
        .head_valid (queue_valid[s]),
        .head_data  (head_data)
      );

      assign head_expert[s] = head_data[6:0];
      assign head_candidate[s]   = ~head_data[7];
      assign head_last[s]   = head_data[8];
    end
  end

  assign head_valid  = queue_valid & ~discard;
  assign discard_pop = queue_valid & discard;

  // HEADS OF THIS SLICE AND THE NEXT
  logic        this_valid;
  logic        this_candidate;
  logic        this_last;
  logic [6:0]  this_expert;
  logic        this_config;
  logic        next_valid;
  logic        next_candidate;
  logic        next_last;
  logic [6:0]  next_expert;

  assign walk_next_hot = {walk_hot[6:0], walk_hot[7]};

  always_comb begin
    this_valid     = 1'b0;
    this_candidate = 1'b0;
    this_last      = 1'b0;
    this_expert    = 7'd0;
    next_valid     = 1'b0;
    next_candidate = 1'b0;
    next_last      = 1'b0;
    next_expert    = 7'd0;
    for (int s = 0; s < 8; s++) begin
      this_valid     = this_valid | (walk_hot[s] & head_valid[s]);
      this_candidate = this_candidate | (walk_hot[s] & head_candidate[s]);
      this_last      = this_last | (walk_hot[s] & head_last[s]);
      this_expert    = this_expert | (head_expert[s] & {7{walk_hot[s]}});
      next_valid     = next_valid | (walk_next_hot[s] & head_valid[s]);
      next_candidate = next_candidate | (walk_next_hot[s] & head_candidate[s]);
      next_last      = next_last | (walk_next_hot[s] & head_last[s]);
      next_expert    = next_expert | (head_expert[s] & {7{walk_next_hot[s]}});
    end
  end

  assign this_config = walk_hot[0] & head_valid[0] & head0_config;

  // COUNT SELECT
  // A balanced AND-OR tree keeps the select at seven OR levels from the one-hot register.
  for (genvar level = 0; level <= 7; level++) begin : gen_select
    logic [11:0] node [1 << (7 - level)];

    for (genvar n = 0; n < (1 << (7 - level)); n++) begin : gen_node
      if (level == 0) begin : gen_leaf
        assign node[n] = count[n] & {12{decode_onehot[n]}};
      end else begin : gen_or
        assign node[n] = gen_select[level - 1].node[2 * n] | gen_select[level - 1].node[2 * n + 1];
      end
    end
  end

  assign count_selected = gen_select[7].node[0];

  // ALLOCATOR STEP
  logic has_room;
  logic granted;
  logic end_fixed;
  logic k_reached;
  logic step_end;

  assign has_room   = (count_selected < capacity);
  assign count_next = count_selected + 12'd1;
  assign granted    = decode_valid & has_room;

  // Both end terms come from registers, so only has_room is on the loop
  assign end_fixed = drop ? (decode_rank == {1'b0, k_minus_1}) : decode_last;
  assign k_reached = ~drop & (grant_total == {1'b0, k_minus_1});
  assign step_end  = decode_valid & (end_fixed | (has_room & k_reached));

  // NEXT CANDIDATE
  logic this_load;
  logic next_load;
  logic decode_load;
  logic config_wait;
  logic config_take;
  logic bubble_take;
  logic batch_apply;
  logic pop_this;
  logic pop_next;

  assign this_load   = this_valid & (in_list | this_candidate);
  assign next_load   = next_valid & next_candidate;
  assign decode_load = step_end ? next_load : this_load;

  assign config_wait = ~in_list & this_config & head0_fields[16] & live_busy;
  assign config_take = ~in_list & this_config & ~config_wait;
  assign bubble_take = ~in_list & this_valid & ~this_candidate & ~this_config;
  assign batch_apply = config_take & head0_fields[16];

  assign pop_this  = ~step_end & this_valid & ~config_wait;
  assign pop_next  = step_end & next_load;
  assign queue_pop = (walk_hot & {8{pop_this}}) | (walk_next_hot & {8{pop_next}}) | discard_pop;

  // WALK
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_hot     <= 8'b0000_0001;
      in_list      <= 1'b0;
      decode_valid <= 1'b0;
      grant_total  <= 4'd0;
      dest_set     <= 8'd0;
      live_add     <= 1'b0;
      discard      <= 8'd0;
    end else begin
      if (step_end || bubble_take) begin
        walk_hot <= walk_next_hot;
      end
      in_list      <= step_end ? next_load : (in_list | (this_valid & this_candidate));
      decode_valid <= decode_load;
      grant_total  <= step_end ? 4'd0 : grant_total + 4'(granted);
      dest_set     <= step_end ? 8'd0 : (dest_set | (granted ? (8'd1 << decode_dest) : 8'd0));
      live_add     <= granted & ~dest_set[decode_dest];
      for (int s = 0; s < 8; s++) begin
        if (step_end && walk_hot[s] && !decode_last) begin
          discard[s] <= 1'b1;
        end else if (discard_pop[s] && head_last[s]) begin
          discard[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_rank <= (step_end || !in_list) ? 4'd0 : decode_rank + 4'd1;
    end
  end

  // DECODE REGISTER BANK
  logic decode_clk;

  tdr_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (this_valid | next_valid),
    .test_mode (test_mode),
    .clk_gated (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_onehot <= step_end ? (128'd1 << next_expert) : (128'd1 << this_expert);
    decode_dest   <= step_end ? next_expert[6:4] : this_expert[6:4];
    decode_last   <= step_end ? next_last : this_last;
  end

  // EXPERT COUNTS
  // A batch start clears the counts one cycle after it is taken, which keeps the
  // queue head decode off the 1,536 count registers. No step reads a count in that
  // cycle, because a configuration entry never loads the decode register.
  logic batch_clear;

  always_ff @(posedge clk) begin
    batch_clear <= ~rst & batch_apply;
  end

  assign count_clear = rst | batch_clear;

  for (genvar e = 0; e < 128; e++) begin : gen_count
    logic        count_clk;
    logic [11:0] value;

    tdr_clock_gate u_count_gate (
      .clk       (clk),
      .enable    ((decode_onehot[e] & granted) | count_clear),
      .test_mode (test_mode),
      .clk_gated (count_clk)
    );

    always_ff @(posedge count_clk) begin
      value <= count_clear ? 12'd0 : count_next;
    end

    assign count[e] = value;
  end

  // CONFIGURATION AND TOKEN INDEX
  logic config_clk;
  logic token_clk;

  tdr_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (rst | config_take),
    .test_mode (test_mode),
    .clk_gated (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      capacity  <= 12'd4095;
      k_minus_1 <= 3'd7;
      drop      <= 1'b0;
    end else begin
      capacity  <= head0_fields[11:0];
      k_minus_1 <= head0_fields[14:12];
      drop      <= head0_fields[15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batch <= 2'd0;
    end else if (batch_apply) begin
      batch <= batch + 2'd1;
    end
  end

  tdr_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (rst | batch_apply | step_end | bubble_take),
    .test_mode (test_mode),
    .clk_gated (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (rst || batch_apply) begin
      token_index <= 16'd0;
    end else begin
      token_index <= token_index + 16'd1;
    end
  end

  // GRANT REGISTER
  logic grant_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      gr_valid <= 8'd0;
    end else begin
      gr_valid <= walk_hot & {8{granted | step_end}};
    end
  end

  tdr_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (decode_valid),
    .test_mode (test_mode),
    .clk_gated (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    gr_grant <= has_room;
    gr_last  <= step_end;
    gr_rank  <= decode_rank;
    gr_slot  <= count_selected;
    gr_token <= token_index;
    gr_batch <= batch;
  end

  // LIVE DELIVERIES PER BATCH
  // A batch start may reuse a batch number only when no delivery of its
  // previous use is left, so the count rises by one for each new destination
  // slice of a token and falls by each credit returned for that batch.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 8'd0;
    end else begin
      credit_q <= xd_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_batch_q <= xd_credit_batch;
  end

  logic [3:0][3:0] released;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      released[b] = 4'd0;
      for (int s = 0; s < 8; s++) begin
        released[b] = released[b] + 4'(credit_q[s] && credit_batch_q[s] == 2'(b));
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_live
    always_ff @(posedge clk) begin
      if (rst) begin
        live[b] <= 10'd0;
      end else begin
        live[b] <= live[b] + 10'(live_add && batch == 2'(b)) - 10'(released[b]);
      end
    end
  end

  assign live_busy = (live[batch + 2'd1] != 10'd0);

  // CHECKS
  // Cleared at power-up in simulation, so that registers that start at random before the
  // first reset trip no check, and in test mode, where scan and the open clock gates load
  // every register. The checks return at the next reset with test_mode at 0. They have no
  // load, so synthesis drops them.
  logic armed_q = 1'b0;
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (test_mode)
      armed_q <= 1'b0;
    else if (rst)
      armed_q <= 1'b1;
  end

  assign checks_armed = armed_q & ~test_mode;

  logic [2:0][7:0] latency_probe;
  logic [7:0]      probe_now;

  for (genvar s = 0; s < 8; s++) begin : gen_probe
    assign probe_now[s] = walk_hot[s] & ~in_list & ~queue_valid[s] & ~discard[s]
                        & cq_valid[s] & cq_ready[s] & (cq_kind[s] == KIND_CANDIDATES)
                        & (count[cq_data[s][6:0]] < capacity);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_probe <= '0;
    end else begin
      latency_probe <= {latency_probe[1:0], probe_now};
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_slice_check
    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        // A beat taken from a slice that the walk waits for is granted on gr three cycles later
        first_grant_latency: assert (!latency_probe[2][s] || (gr_valid[s] && gr_grant && gr_rank == 4'd0));
        if (cq_valid[s] && cq_ready[s]) begin
          single_beat_entries: assert (cq_kind[s] == KIND_CANDIDATES || cq_last[s]);
          config_on_slice0_only: assert (s == 0 || cq_kind[s] != KIND_CONFIG);
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_batch_check
    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        credits_match_deliveries: assert (10'(released[b]) <= live[b] + 10'(live_add && batch == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      one_slice_per_step: assert (walk_hot != 8'd0 && (walk_hot & (walk_hot - 8'd1)) == 8'd0);
      no_step_while_clearing: assert (!(batch_clear && decode_valid));
    end
  end

endmodule
