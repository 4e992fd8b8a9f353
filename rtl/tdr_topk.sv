// Streaming top-k sort of the 128 BF16 gating scores of a token.
module tdr_topk #(
  parameter int CAND_DEPTH = 12
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,

  // SCORE FLITS FROM THE INGRESS
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [127:0]               in_scores,
  input  logic [3:0]                 in_flit,

  // RANKED LIST, RANK 0 IN THE LOW BITS
  output logic                       list_done,    // the list register holds a complete list
  output logic [CAND_DEPTH*7-1:0]    list_expert,
  output logic [CAND_DEPTH*16-1:0]   list_score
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

  localparam int GROUP = 4;

  // Numbers map to an unsigned key that orders like the value. Negative zero
  // takes the key of positive zero and every NaN takes key 0, below -inf. The
  // two class bits are kept beside each stored score, so the merge builds its
  // keys in one gate level.
  function automatic logic is_nan(input logic [14:0] magnitude);
    is_nan = (&magnitude[14:7]) & (|magnitude[6:0]);
  endfunction

  function automatic logic is_negative(input logic [15:0] score);
    is_negative = score[15] & (|score[14:0]);
  endfunction

  function automatic logic [15:0] rank_key(input logic [15:0] score, input logic nan, input logic negative);
    if (nan)
      rank_key = 16'h0000;
    else if (negative)
      rank_key = ~score;
    else
      rank_key = {1'b1, score[14:0]};
  endfunction

  // FLIT REGISTER
  logic         flit_full;
  logic         flit_upper;                     // upper four scores are sorted next
  logic [127:0] flit_scores;
  logic [3:0]   flit_index;
  logic         flit_load;
  logic         flit_clk;

  assign in_ready = ~flit_full | flit_upper;
  assign flit_load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_full <= 1'b0;
      flit_upper <= 1'b0;
    end else if (flit_load) begin
      flit_full <= 1'b1;
      flit_upper <= 1'b0;
    end else if (flit_full) begin
      flit_full <= ~flit_upper;
      flit_upper <= 1'b1;
    end
  end

  tdr_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (flit_load),
    .test_mode (test_mode),
    .clk_gated (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_scores <= in_scores;
    flit_index <= in_flit;
  end

  // SORT FOUR SCORES
  logic [GROUP-1:0][15:0]      half_score;
  logic [GROUP-1:0]            half_nan;
  logic [GROUP-1:0]            half_negative;
  logic [GROUP-1:0][15:0]      half_key;
  logic [GROUP-1:0][GROUP-1:0] beaten;        // [a][b]: score b ranks above score a
  logic [GROUP-1:0][1:0]       half_rank;
  logic [GROUP-1:0][15:0]      sorted_score;
  logic [GROUP-1:0][1:0]       sorted_local;
  logic [GROUP-1:0]            sorted_nan;
  logic [GROUP-1:0]            sorted_negative;

  for (genvar a = 0; a < GROUP; a++) begin : g_half
    assign half_score[a] = flit_upper ? flit_scores[64 + 16*a +: 16] : flit_scores[16*a +: 16];
    assign half_nan[a] = is_nan(half_score[a][14:0]);
    assign half_negative[a] = is_negative(half_score[a]);
    assign half_key[a] = rank_key(half_score[a], half_nan[a], half_negative[a]);
  end

  // Equal keys keep their order, so the earlier score wins a tie
  for (genvar a = 0; a < GROUP; a++) begin : g_beaten_row
    for (genvar b = 0; b < GROUP; b++) begin : g_beaten
      if (b < a) begin : g_earlier
        assign beaten[a][b] = half_key[b] >= half_key[a];
      end else if (b > a) begin : g_later
        assign beaten[a][b] = half_key[b] > half_key[a];
      end else begin : g_self
        assign beaten[a][b] = 1'b0;
      end
    end
  end

  for (genvar a = 0; a < GROUP; a++) begin : g_rank
    assign half_rank[a] = 2'({1'b0, beaten[a][0]} + {1'b0, beaten[a][1]} + {1'b0, beaten[a][2]} + {1'b0, beaten[a][3]});
  end

  for (genvar p = 0; p < GROUP; p++) begin : g_sorted
    logic [GROUP-1:0] pick;
    for (genvar a = 0; a < GROUP; a++) begin : g_pick
      assign pick[a] = half_rank[a] == 2'(p);
    end
    assign sorted_score[p] = ({16{pick[0]}} & half_score[0]) | ({16{pick[1]}} & half_score[1])
                           | ({16{pick[2]}} & half_score[2]) | ({16{pick[3]}} & half_score[3]);
    assign sorted_local[p] = {pick[2] | pick[3], pick[1] | pick[3]};
    assign sorted_nan[p] = |(pick & half_nan);
    assign sorted_negative[p] = |(pick & half_negative);
  end

  // GROUP REGISTER
  logic                   group_valid;
  logic                   group_first;
  logic                   group_upper;
  logic [3:0]             group_flit;
  logic [GROUP-1:0][15:0] group_score;
  logic [GROUP-1:0][1:0]  group_local;
  logic [GROUP-1:0]       group_nan;
  logic [GROUP-1:0]       group_negative;
  logic                   group_clk;

  always_ff @(posedge clk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= flit_full;
  end

  tdr_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (flit_full),
    .test_mode (test_mode),
    .clk_gated (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_first <= (flit_index == 4'd0) & ~flit_upper;
    group_upper <= flit_upper;
    group_flit <= flit_index;
    group_score <= sorted_score;
    group_local <= sorted_local;
    group_nan <= sorted_nan;
    group_negative <= sorted_negative;
  end

  // MERGE INTO THE LIST
  logic [CAND_DEPTH-1:0][15:0]      list_score_q;
  logic [CAND_DEPTH-1:0][6:0]       list_expert_q;
  logic [CAND_DEPTH-1:0]            list_valid_q;
  logic [CAND_DEPTH-1:0]            list_nan_q;
  logic [CAND_DEPTH-1:0]            list_negative_q;
  logic [CAND_DEPTH-1:0]            old_valid;
  logic [CAND_DEPTH-1:0][15:0]      old_key;
  logic [GROUP-1:0][15:0]           new_key;
  logic [GROUP-1:0][6:0]            new_expert;
  logic [CAND_DEPTH-1:0][GROUP-1:0] above;       // [i][j]: new score j ranks above list entry i
  logic [CAND_DEPTH-1:0][GROUP:0]   take_old;    // [p][m]: position p takes list entry p-m
  logic [CAND_DEPTH-1:0][GROUP-1:0] take_new;    // [p][j]: position p takes new score j
  logic [CAND_DEPTH-1:0][15:0]      merged_score;
  logic [CAND_DEPTH-1:0][6:0]       merged_expert;
  logic [CAND_DEPTH-1:0]            merged_valid;
  logic [CAND_DEPTH-1:0]            merged_nan;
  logic [CAND_DEPTH-1:0]            merged_negative;
  logic                             list_clk;

  for (genvar j = 0; j < GROUP; j++) begin : g_new
    assign new_key[j] = rank_key(group_score[j], group_nan[j], group_negative[j]);
    assign new_expert[j] = {group_flit, group_upper, group_local[j]};
  end

  // Every new score has a higher expert index than the list, so the list wins ties
  for (genvar i = 0; i < CAND_DEPTH; i++) begin : g_old
    assign old_valid[i] = list_valid_q[i] & ~group_first;
    assign old_key[i] = rank_key(list_score_q[i], list_nan_q[i], list_negative_q[i]);
    for (genvar j = 0; j < GROUP; j++) begin : g_above
      assign above[i][j] = ~old_valid[i] | (new_key[j] > old_key[i]);
    end
  end

  // Both inputs are sorted, so each column of above is a thermometer code and
  // position p takes exactly one of list[p-m] or new[j].
  for (genvar p = 0; p < CAND_DEPTH; p++) begin : g_position
    logic [GROUP:0][15:0]  old_score_term;
    logic [GROUP:0][6:0]   old_expert_term;
    logic [GROUP:0]        old_valid_term;
    logic [GROUP:0]        old_nan_term;
    logic [GROUP:0]        old_negative_term;
    logic [GROUP-1:0][15:0] new_score_term;
    logic [GROUP-1:0][6:0]  new_expert_term;
    logic [2*GROUP:0]       sources;

    for (genvar m = 0; m <= GROUP; m++) begin : g_old_source
      if (m > p) begin : g_none
        assign take_old[p][m] = 1'b0;
        assign old_score_term[m] = '0;
        assign old_expert_term[m] = '0;
        assign old_valid_term[m] = 1'b0;
        assign old_nan_term[m] = 1'b0;
        assign old_negative_term[m] = 1'b0;
      end else begin : g_source
        if (m == 0) begin : g_stay
          assign take_old[p][m] = ~above[p][0];
        end else if (m == GROUP) begin : g_all_above
          assign take_old[p][m] = above[p-m][GROUP-1];
        end else begin : g_some_above
          assign take_old[p][m] = above[p-m][m-1] & ~above[p-m][m];
        end
        assign old_score_term[m] = {16{take_old[p][m]}} & list_score_q[p-m];
        assign old_expert_term[m] = {7{take_old[p][m]}} & list_expert_q[p-m];
        assign old_valid_term[m] = take_old[p][m] & old_valid[p-m];
        assign old_nan_term[m] = take_old[p][m] & list_nan_q[p-m];
        assign old_negative_term[m] = take_old[p][m] & list_negative_q[p-m];
      end
    end

    for (genvar j = 0; j < GROUP; j++) begin : g_new_source
      if (j > p) begin : g_none
        assign take_new[p][j] = 1'b0;
      end else if (j == p) begin : g_top
        assign take_new[p][j] = above[0][j];
      end else begin : g_inside
        assign take_new[p][j] = ~above[p-j-1][j] & above[p-j][j];
      end
      assign new_score_term[j] = {16{take_new[p][j]}} & group_score[j];
      assign new_expert_term[j] = {7{take_new[p][j]}} & new_expert[j];
    end

    always_comb begin
      merged_score[p] = '0;
      merged_expert[p] = '0;
      for (int m = 0; m <= GROUP; m++) begin
        merged_score[p] = merged_score[p] | old_score_term[m];
        merged_expert[p] = merged_expert[p] | old_expert_term[m];
      end
      for (int j = 0; j < GROUP; j++) begin
        merged_score[p] = merged_score[p] | new_score_term[j];
        merged_expert[p] = merged_expert[p] | new_expert_term[j];
      end
    end

    assign merged_valid[p] = (|old_valid_term) | (|take_new[p]);
    assign merged_nan[p] = (|old_nan_term) | (|(take_new[p] & group_nan));
    assign merged_negative[p] = (|old_negative_term) | (|(take_new[p] & group_negative));
    assign sources = {take_old[p], take_new[p]};

    always_ff @(posedge clk) begin
      if (checks_armed && !rst && group_valid)
        assert (sources != 0 && (sources & (sources - 1)) == 0);
    end
  end

  tdr_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (group_valid),
    .test_mode (test_mode),
    .clk_gated (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_score_q <= merged_score;
    list_expert_q <= merged_expert;
    list_valid_q <= merged_valid;
    list_nan_q <= merged_nan;
    list_negative_q <= merged_negative;
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (rst)
      list_done <= 1'b0;
    else
      list_done <= group_valid & group_upper & (group_flit == 4'd15);
  end

  assign list_expert = list_expert_q;
  assign list_score = list_score_q;

endmodule
