// Crossbar source of a slice, sending staged tokens with their descriptors.
module tdr_xsrc #(
  parameter int CAND_DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // CROSSBAR SOURCE PORT
  output logic [7:0]             xs_req,
  input  logic                   xs_gnt_valid,
  input  logic [7:0]             xs_gnt_mask,
  output logic                   xs_valid,
  output logic [127:0]           xs_data,
  output logic [36:0]            xs_side,
  output logic                   xs_last,

  // TOKENS IN THE CANDIDATE STORE
  input  logic [7:0]             token_ready,
  input  logic [63:0]            token_pending,
  output logic [2:0]             token_slot,
  input  logic [18:0]            token_header,
  input  logic [CAND_DEPTH-1:0]  token_granted,
  output logic [CAND_DEPTH-1:0]  desc_rank,
  input  logic [34:0]            desc_data,
  output logic                   pass_valid,
  output logic [2:0]             pass_slot,
  output logic [7:0]             pass_mask,
  output logic                   pass_free,
  output logic [2:0]             pass_free_slot,

  // STAGING READS
  output logic                   rd_valid,
  output logic [2:0]             rd_slot,
  output logic [4:0]             rd_flit,
  input  logic [127:0]           rd_data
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

  localparam logic [1:0] SIDE_HEADER = 2'd1;
  localparam logic [1:0] SIDE_DESC   = 2'd2;

  // GRANT REGISTER
  logic       grant_valid;
  logic [7:0] grant_mask;

  always_ff @(posedge clk) begin
    if (rst)
      grant_valid <= 1'b0;
    else
      grant_valid <= xs_gnt_valid;
  end

  always_ff @(posedge clk) begin
    if (xs_gnt_valid)
      grant_mask <= xs_gnt_mask;
  end

  // OFFER
  logic [2:0] offer_slot;
  logic [7:0] offer_hot;
  logic [7:0] offer_after;         // slots after the offered one, for the round robin
  logic [7:0] offer_left;          // pending set of the offered token after this grant
  logic [7:0] candidates;
  logic [7:0] later;
  logic [7:0] pool;
  logic [7:0] pick_hot;
  logic [2:0] pick_slot;
  logic [7:0] pick_pending;
  logic       offer_load;
  logic       keep_offer;          // no other token is ready, so the offered one stays

  logic [7:0] ready_q;

  // A token is offered a cycle after it becomes ready, which keeps the store's
  // status logic out of the request path. A stale bit can only pick a token
  // with an empty pending set, which shows as a zero request.
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= '0;
    else
      ready_q <= token_ready;
  end

  assign offer_left = token_pending[8*offer_slot +: 8] & ~grant_mask;
  assign candidates = grant_valid ? (ready_q & ~offer_hot) : ready_q;
  assign keep_offer = grant_valid & (candidates == 8'd0);

  // Round robin from the slot after the one last offered
  assign later = candidates & offer_after;
  assign pool = (later != 8'd0) ? later : candidates;
  assign pick_hot = pool & ~(pool - 8'd1);

  always_comb begin
    pick_slot = '0;
    pick_pending = '0;
    for (int s = 0; s < 8; s++) begin
      if (pick_hot[s]) begin
        pick_slot = pick_slot | 3'(s);
        pick_pending = pick_pending | token_pending[8*s +: 8];
      end
    end
    if (keep_offer)
      pick_pending = offer_left;
  end

  // The request moves only in the cycle after a grant, or when it shows nothing
  assign offer_load = grant_valid | (xs_req == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      xs_req <= '0;
      offer_slot <= '0;
      offer_hot <= 8'd1;
      offer_after <= 8'hfe;
    end else if (offer_load) begin
      xs_req <= pick_pending;
      if (pick_hot != 8'd0) begin
        offer_slot <= pick_slot;
        offer_hot <= pick_hot;
        offer_after <= ~((pick_hot << 1) - 8'd1);
      end
    end
  end

  assign pass_valid = grant_valid;
  assign pass_slot = offer_slot;
  assign pass_mask = grant_mask;

  // STAGING READ
  logic       reading;
  logic [2:0] read_slot;
  logic [4:0] read_flit;
  logic       read_final;          // this pass empties the pending set

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_flit <= '0;
    end else if (grant_valid) begin
      reading <= 1'b1;
      read_flit <= 5'd1;
    end else if (reading) begin
      reading <= read_flit != 5'd31;
      read_flit <= read_flit + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      read_slot <= offer_slot;
      read_final <= offer_left == 8'd0;
    end
  end

  assign rd_valid = grant_valid | reading;
  assign rd_slot = grant_valid ? offer_slot : read_slot;
  assign rd_flit = grant_valid ? 5'd0 : read_flit;

  // The slot is freed once the read of flit 31 of the final pass is issued
  assign pass_free = reading & (read_flit == 5'd31) & read_final;
  assign pass_free_slot = read_slot;

  // DATA FROM THE STAGING MEMORY
  logic                  data_valid;
  logic [4:0]            data_flit;
  logic [CAND_DEPTH-1:0] desc_left;
  logic                  desc_due;
  logic [1:0]            side_kind;
  logic [34:0]           side_field;
  logic                  out_clk;

  always_ff @(posedge clk) begin
    if (rst)
      data_valid <= 1'b0;
    else
      data_valid <= rd_valid;
  end

  always_ff @(posedge clk) begin
    if (rd_valid)
      data_flit <= rd_flit;
  end

  assign token_slot = read_slot;
  assign desc_rank = desc_left & ~(desc_left - CAND_DEPTH'(1));
  assign desc_due = (data_flit != 5'd0) & (desc_left != '0);

  always_ff @(posedge clk) begin
    if (data_valid && data_flit == 5'd0)
      desc_left <= token_granted;
    else if (data_valid && desc_due)
      desc_left <= desc_left & ~desc_rank;
  end

  always_comb begin
    side_kind = 2'd0;
    side_field = '0;
    if (data_flit == 5'd0) begin
      side_kind = SIDE_HEADER;
      side_field = {16'd0, token_header};
    end else if (desc_due) begin
      side_kind = SIDE_DESC;
      side_field = desc_data;
    end
  end

  // OUTPUT REGISTER
  logic [1:0]  out_kind;
  logic [34:0] out_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      xs_valid <= 1'b0;
      xs_last <= 1'b0;
      out_kind <= 2'd0;
    end else begin
      xs_valid <= data_valid;
      xs_last <= data_valid & (data_flit == 5'd31);
      out_kind <= data_valid ? side_kind : 2'd0;
    end
  end

  tdr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (data_valid),
    .test_mode (test_mode),
    .clk_gated (out_clk)
  );

  always_ff @(posedge out_clk) begin
    xs_data <= rd_data;
    out_field <= side_field;
  end

  assign xs_side = {out_kind, out_field};

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!grant_valid || !reading);
      assert (!grant_valid || (grant_mask != 8'd0 && (grant_mask & ~xs_req) == 8'd0));
    end
  end

endmodule
