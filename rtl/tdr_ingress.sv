// Ingress port of a slice with its skid register and packet parser.
module tdr_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [2:0]   slice_id,

  // INGRESS PORT
  input  logic         ig_valid,
  output logic         ig_ready,
  input  logic [127:0] ig_data,
  input  logic         ig_last,

  // SCORE FLITS TO THE TOP-K
  output logic         score_valid,
  input  logic         score_ready,
  output logic [127:0] score_data,
  output logic [3:0]   score_flit,

  // STAGING SLOTS AND PAYLOAD WRITES
  input  logic         slot_avail,
  input  logic [2:0]   slot_next,
  output logic         slot_take,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [2:0]   wr_slot,
  output logic [4:0]   wr_flit,
  output logic [127:0] wr_data,

  // PACKET ENTRIES AND PAYLOAD STATUS TO THE CANDIDATE STORE
  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [1:0]   entry_kind,       // cq_kind encoding
  output logic [16:0]  entry_data,
  output logic         payload_done,
  output logic [2:0]   payload_slot,
  output logic         payload_error
);

  localparam logic [1:0] KIND_TOKEN  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [1:0] ENTRY_CANDIDATES = 2'd0;
  localparam logic [1:0] ENTRY_BUBBLE     = 2'd1;
  localparam logic [1:0] ENTRY_CONFIG     = 2'd2;

  typedef enum logic [2:0] {
    PARSE_CONTROL,
    PARSE_SCORES,
    PARSE_PAYLOAD,
    PARSE_PAD,
    PARSE_DISCARD
  } parse_state_t;

  // SKID REGISTER
  logic         ig_ready_q;
  logic         accept;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         head_take;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  assign ig_ready = ig_ready_q & ~rst;
  assign accept = ig_valid & ig_ready;
  assign head_free = ~head_valid | head_take;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~head_free;
  assign skid_valid_next = skid_valid ? ~head_free : skid_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      ig_ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ig_ready_q <= ~skid_valid_next;
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  tdr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .clk_gated (head_clk)
  );

  tdr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .clk_gated (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : ig_data;
    head_last <= skid_valid ? skid_last : ig_last;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= ig_data;
    skid_last <= ig_last;
  end

  // PARSER
  parse_state_t state;
  logic [4:0]   count;                   // score flit, then payload flit
  logic [2:0]   slot;
  logic [1:0]   kind;
  logic         config_here;
  logic         last_score;
  logic         short_token;
  logic         commit_ready;
  logic         write_done;

  assign kind = head_data[1:0];
  assign config_here = slice_id == 3'd0;
  assign last_score = count[3:0] == 4'd15;
  assign short_token = head_last & ~last_score;
  assign commit_ready = score_ready & entry_ready & slot_avail;
  assign write_done = wr_valid & wr_ready & (count == 5'd31);

  always_comb begin
    head_take = 1'b0;
    score_valid = 1'b0;
    entry_valid = 1'b0;
    entry_kind = ENTRY_BUBBLE;
    entry_data = '0;
    slot_take = 1'b0;
    wr_valid = 1'b0;

    case (state)
      PARSE_CONTROL: begin
        if (kind == KIND_TOKEN && !head_last) begin
          head_take = head_valid;
        end else if (kind == KIND_CONFIG) begin
          entry_valid = head_valid & config_here;
          entry_kind = ENTRY_CONFIG;
          entry_data = {head_data[20], head_data[19], head_data[18:16], head_data[15:4]};
          head_take = head_valid & (entry_ready | ~config_here);
        end else begin
          entry_valid = head_valid;
          head_take = head_valid & entry_ready;
        end
      end

      PARSE_SCORES: begin
        if (short_token) begin
          entry_valid = head_valid;
          head_take = head_valid & entry_ready;
        end else if (last_score) begin
          score_valid = head_valid & entry_ready & slot_avail;
          entry_valid = head_valid & score_ready & slot_avail;
          entry_kind = ENTRY_CANDIDATES;
          entry_data = {14'd0, slot_next};
          slot_take = head_valid & commit_ready;
          head_take = head_valid & commit_ready;
        end else begin
          score_valid = head_valid;
          head_take = head_valid & score_ready;
        end
      end

      PARSE_PAYLOAD: begin
        wr_valid = head_valid;
        head_take = head_valid & wr_ready;
      end

      PARSE_PAD: begin
        wr_valid = 1'b1;
      end

      PARSE_DISCARD: begin
        head_take = head_valid;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_CONTROL;
      count <= '0;
    end else begin
      case (state)
        PARSE_CONTROL: begin
          count <= '0;
          if (head_take && !head_last && kind == KIND_TOKEN)
            state <= PARSE_SCORES;
          else if (head_take && !head_last)
            state <= PARSE_DISCARD;
        end

        PARSE_SCORES: begin
          if (head_take) begin
            if (short_token) begin
              state <= PARSE_CONTROL;
            end else if (last_score) begin
              count <= '0;
              if (head_last)
                state <= PARSE_PAD;
              else
                state <= PARSE_PAYLOAD;
            end else begin
              count <= count + 5'd1;
            end
          end
        end

        PARSE_PAYLOAD: begin
          if (head_take) begin
            count <= count + 5'd1;
            if (count == 5'd31 && head_last)
              state <= PARSE_CONTROL;
            else if (count == 5'd31)
              state <= PARSE_DISCARD;
            else if (head_last)
              state <= PARSE_PAD;
          end
        end

        PARSE_PAD: begin
          if (wr_ready) begin
            count <= count + 5'd1;
            if (count == 5'd31)
              state <= PARSE_CONTROL;
          end
        end

        PARSE_DISCARD: begin
          if (head_take && head_last)
            state <= PARSE_CONTROL;
        end

        default: begin
          state <= PARSE_CONTROL;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take)
      slot <= slot_next;
  end

  // OUTPUTS
  assign score_data = head_data;
  assign score_flit = count[3:0];
  assign wr_slot = slot;
  assign wr_flit = count;
  assign wr_data = (state == PARSE_PAD) ? '0 : head_data;

  // A long payload is flagged at flit 31, which is the last flit written
  assign payload_done = write_done;
  assign payload_slot = slot;
  assign payload_error = (state == PARSE_PAD) | ~head_last;

endmodule
