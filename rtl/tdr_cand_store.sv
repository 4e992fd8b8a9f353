// Candidate lists and grant results of the staged tokens, with the candidate queue port.
module tdr_cand_store #(
  parameter int CAND_DEPTH = 12
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  // PACKET ENTRIES AND PAYLOAD STATUS FROM THE INGRESS
  input  logic                      entry_valid,
  output logic                      entry_ready,
  input  logic [1:0]                entry_kind,
  input  logic [16:0]               entry_data,
  input  logic                      payload_done,
  input  logic [2:0]                payload_slot,
  input  logic                      payload_error,

  // RANKED LIST FROM THE TOP-K
  input  logic                      list_done,
  input  logic [CAND_DEPTH*7-1:0]   list_expert,
  input  logic [CAND_DEPTH*16-1:0]  list_score,

  // CANDIDATE QUEUE
  output logic                      cq_valid,
  input  logic                      cq_ready,
  output logic [1:0]                cq_kind,
  output logic [16:0]               cq_data,
  output logic                      cq_last,

  // GRANT RESULTS
  input  logic                      gr_valid,
  input  logic                      gr_grant,
  input  logic                      gr_last,
  input  logic [3:0]                gr_rank,
  input  logic [11:0]               gr_slot,
  input  logic [15:0]               gr_token,
  input  logic [1:0]                gr_batch,

  // TOKENS FOR THE CROSSBAR SOURCE
  output logic [7:0]                token_ready,
  output logic [63:0]               token_pending,     // slot s in bits 8s+7:8s
  input  logic [2:0]                token_slot,
  output logic [18:0]               token_header,
  output logic [CAND_DEPTH-1:0]     token_granted,
  input  logic [CAND_DEPTH-1:0]     desc_rank,         // one-hot
  output logic [34:0]               desc_data,
  input  logic                      pass_valid,
  input  logic [2:0]                pass_slot,
  input  logic [7:0]                pass_mask,
  input  logic                      pass_free,
  input  logic [2:0]                pass_free_slot,

  // FREED STAGING SLOTS
  output logic [7:0]                release_mask
);

  // CHECK ARMING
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

  localparam logic [1:0] ENTRY_CANDIDATES = 2'd0;
  localparam int         QUEUE = 4;

  // ORDER QUEUE
  logic [QUEUE-1:0][1:0]  queue_kind;
  logic [QUEUE-1:0][16:0] queue_data;
  logic [1:0]             queue_wr;
  logic [1:0]             queue_rd;
  logic [2:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   commit;
  logic [2:0]             commit_slot;

  assign entry_ready = queue_count != 3'(QUEUE);
  assign queue_push = entry_valid & entry_ready;
  assign commit = queue_push & (entry_kind == ENTRY_CANDIDATES);
  assign commit_slot = entry_data[2:0];

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic        entry_clk;
    logic [1:0]  kind_q;
    logic [16:0] data_q;

    tdr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push & (queue_wr == 2'(e))),
      .test_mode (test_mode),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= entry_kind;
      data_q <= entry_data;
    end

    assign queue_kind[e] = kind_q;
    assign queue_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      queue_wr <= queue_wr + 2'(queue_push);
      queue_rd <= queue_rd + 2'(queue_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // The list that completes next always belongs to the last committed token
  logic [2:0] list_slot;

  always_ff @(posedge clk) begin
    if (commit)
      list_slot <= commit_slot;
  end

  // GRANT REGISTER
  logic        grant_valid;
  logic        grant_grant;
  logic        grant_last;
  logic [3:0]  grant_rank;
  logic [11:0] grant_number;
  logic [15:0] grant_token;
  logic [1:0]  grant_batch;
  logic        grant_clk;

  always_ff @(posedge clk) begin
    if (rst)
      grant_valid <= 1'b0;
    else
      grant_valid <= gr_valid;
  end

  tdr_clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (gr_valid),
    .test_mode (test_mode),
    .clk_gated (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_grant <= gr_grant;
    grant_last <= gr_last;
    grant_rank <= gr_rank;
    grant_number <= gr_slot;
    grant_token <= gr_token;
    grant_batch <= gr_batch;
  end

  // Results come back in the order of the committed tokens
  logic [7:0][2:0] walk_queue;
  logic [2:0]      walk_wr;
  logic [2:0]      walk_rd;
  logic [2:0]      grant_slot;

  for (genvar e = 0; e < 8; e++) begin : g_walk
    logic [2:0] slot_q;

    always_ff @(posedge clk) begin
      if (commit && walk_wr == 3'(e))
        slot_q <= commit_slot;
    end

    assign walk_queue[e] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_wr <= '0;
      walk_rd <= '0;
    end else begin
      walk_wr <= walk_wr + 3'(commit);
      walk_rd <= walk_rd + 3'(grant_valid & grant_last);
    end
  end

  assign grant_slot = walk_queue[walk_rd];

  // PER-SLOT STORE
  logic [2:0]                   head_slot;
  logic [3:0]                   beat_index;       // rank of the next cq beat
  logic [7:0]                   busy;
  logic [7:0]                   listed;
  logic [7:0][6:0]              slot_beat_expert;
  logic [7:0][18:0]             slot_header;
  logic [7:0][CAND_DEPTH-1:0]   slot_granted;
  logic [7:0][34:0]             slot_desc;
  logic [7:0][7:0]              slot_pending;
  logic [7:0]                   slot_drop;
  logic                         entry_sent;       // last beat of the head list loaded into cq

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic                              busy_q;
    logic                              listed_q;
    logic                              walked_q;
    logic                              paid_q;
    logic                              granted_any_q;
    logic                              sent_q;
    logic                              error_q;
    logic [7:0]                        pending_q;
    logic [CAND_DEPTH*7-1:0]           expert_q;
    logic [CAND_DEPTH*16-1:0]          score_q;
    logic [CAND_DEPTH-1:0]             granted_q;
    logic [CAND_DEPTH-1:0][11:0]       number_q;
    logic [15:0]                       token_q;
    logic [1:0]                        batch_q;
    logic                              is_commit;
    logic                              is_list;
    logic                              is_grant;
    logic                              is_payload;
    logic                              is_pass;
    logic                              is_release;
    logic                              is_sent;
    logic [2:0]                        grant_group;
    logic [7:0]                        grant_dest;
    logic                              list_clk;
    logic                              header_clk;

    assign is_commit = commit & (commit_slot == 3'(s));
    assign is_list = list_done & (list_slot == 3'(s));
    assign is_grant = grant_valid & (grant_slot == 3'(s));
    assign is_payload = payload_done & (payload_slot == 3'(s));
    assign is_pass = pass_valid & (pass_slot == 3'(s));
    assign is_release = release_mask[s];
    assign is_sent = entry_sent & (head_slot == 3'(s));

    // STATUS
    always_ff @(posedge clk) begin
      if (rst) begin
        busy_q <= 1'b0;
        listed_q <= 1'b0;
        walked_q <= 1'b0;
        paid_q <= 1'b0;
        granted_any_q <= 1'b0;
        sent_q <= 1'b0;
      end else if (is_commit) begin
        busy_q <= 1'b1;
        listed_q <= 1'b0;
        walked_q <= 1'b0;
        paid_q <= 1'b0;
        granted_any_q <= 1'b0;
        sent_q <= 1'b0;
      end else begin
        busy_q <= busy_q & ~is_release;
        listed_q <= listed_q | is_list;
        walked_q <= walked_q | (is_grant & grant_last);
        paid_q <= paid_q | is_payload;
        granted_any_q <= granted_any_q | (is_grant & grant_grant);
        sent_q <= sent_q | is_sent;
      end
    end

    always_ff @(posedge clk) begin
      if (is_payload)
        error_q <= payload_error;
    end

    // Destinations are collected as grants arrive and removed as passes start
    assign grant_group = expert_q[7*grant_rank + 4 +: 3];
    assign grant_dest = (is_grant & grant_grant) ? (8'd1 << grant_group) : 8'd0;

    always_ff @(posedge clk) begin
      if (is_commit)
        pending_q <= '0;
      else if (is_pass)
        pending_q <= pending_q & ~pass_mask;
      else
        pending_q <= pending_q | grant_dest;
    end

    // LIST BANK
    tdr_clock_gate u_list_gate (
      .clk       (clk),
      .enable    (is_list),
      .test_mode (test_mode),
      .clk_gated (list_clk)
    );

    always_ff @(posedge list_clk) begin
      expert_q <= list_expert;
      score_q <= list_score;
    end

    // GRANT BANKS
    tdr_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (is_grant),
      .test_mode (test_mode),
      .clk_gated (header_clk)
    );

    always_ff @(posedge header_clk) begin
      token_q <= grant_token;
      batch_q <= grant_batch;
    end

    // A new list clears the granted bits of every rank. Beats that grant
    // nothing leave the banks alone.
    for (genvar r = 0; r < CAND_DEPTH; r++) begin : g_rank
      logic        rank_clk;
      logic        granted_bit;
      logic [11:0] number;

      tdr_clock_gate u_rank_gate (
        .clk       (clk),
        .enable    (is_list | (is_grant & grant_grant & (grant_rank == 4'(r)))),
        .test_mode (test_mode),
        .clk_gated (rank_clk)
      );

      always_ff @(posedge rank_clk) begin
        granted_bit <= ~is_list;
        number <= grant_number;
      end

      assign granted_q[r] = granted_bit;
      assign number_q[r] = number;
    end

    // READ PORTS
    always_comb begin
      slot_desc[s] = '0;
      for (int r = 0; r < CAND_DEPTH; r++) begin
        if (desc_rank[r])
          slot_desc[s] = slot_desc[s] | {score_q[16*r +: 16], number_q[r], expert_q[7*r +: 7]};
      end
    end

    assign slot_beat_expert[s] = expert_q[7*beat_index +: 7];
    assign slot_header[s] = {error_q, batch_q, token_q};
    assign slot_granted[s] = granted_q;
    assign slot_pending[s] = pending_q;
    // The cq beats read the list bank until the last one, so the slot is
    // held until its entry has left even when the walk ended early.
    assign slot_drop[s] = busy_q & walked_q & paid_q & sent_q & ~granted_any_q;
    assign busy[s] = busy_q;
    assign listed[s] = listed_q;
    assign token_ready[s] = busy_q & walked_q & paid_q & sent_q & (|pending_q);
    assign release_mask[s] = slot_drop[s] | (pass_free & (pass_free_slot == 3'(s)));
  end

  assign token_pending = slot_pending;
  assign token_header = slot_header[token_slot];
  assign token_granted = slot_granted[token_slot];
  assign desc_data = slot_desc[token_slot];

  // CANDIDATE QUEUE OUTPUT
  logic [1:0]  head_kind;
  logic [16:0] head_data;
  logic        head_present;
  logic        head_is_list;
  logic        beat_valid;
  logic [16:0] beat_data;
  logic        beat_last;
  logic        cq_advance;
  logic        cq_clk;

  assign head_kind = queue_kind[queue_rd];
  assign head_data = queue_data[queue_rd];
  assign head_present = queue_count != 3'd0;
  assign head_slot = head_data[2:0];
  assign head_is_list = head_present & (head_kind == ENTRY_CANDIDATES);

  // The first beat is taken straight from the top-k in the cycle its list completes
  always_comb begin
    beat_valid = head_present;
    beat_data = head_data;
    beat_last = 1'b1;
    if (head_is_list) begin
      beat_valid = listed[head_slot] | (list_done & (list_slot == head_slot));
      beat_data = {10'd0, listed[head_slot] ? slot_beat_expert[head_slot] : list_expert[6:0]};
      beat_last = beat_index == 4'(CAND_DEPTH - 1);
    end
  end

  assign cq_advance = ~cq_valid | cq_ready;
  assign queue_pop = cq_advance & beat_valid & beat_last;
  assign entry_sent = queue_pop & head_is_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_valid <= 1'b0;
      cq_kind <= '0;
      cq_last <= 1'b0;
      beat_index <= '0;
    end else if (cq_advance) begin
      cq_valid <= beat_valid;
      if (beat_valid) begin
        cq_kind <= head_kind;
        cq_last <= beat_last;
        beat_index <= beat_last ? 4'd0 : beat_index + 4'd1;
      end
    end
  end

  tdr_clock_gate u_cq_gate (
    .clk       (clk),
    .enable    (cq_advance & beat_valid),
    .test_mode (test_mode),
    .clk_gated (cq_clk)
  );

  always_ff @(posedge cq_clk) begin
    cq_data <= beat_data;
  end

  // CHECKS
  logic       first_beat_due;
  logic [6:0] first_beat_expert;

  // First-grant latency: a list that completes with nothing older ahead of it
  // is on cq in the next cycle.
  always_ff @(posedge clk) begin
    first_beat_due <= ~rst & list_done & head_is_list & (head_slot == list_slot) & (beat_index == 4'd0) & cq_advance;
    first_beat_expert <= list_expert[6:0];
    if (checks_armed && !rst && first_beat_due)
      assert (cq_valid && cq_kind == ENTRY_CANDIDATES && cq_data[6:0] == first_beat_expert);
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!commit || !busy[commit_slot]);
      assert (!grant_valid || busy[grant_slot]);
      assert (!list_done || busy[list_slot]);
      assert (!list_done || !listed[list_slot]);
    end
  end

endmodule
