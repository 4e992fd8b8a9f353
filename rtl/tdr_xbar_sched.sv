// Crossbar scheduler with busy counters, token-store credits and rotating source priority.
module tdr_xbar_sched (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,

  input  logic [7:0][7:0] req,              // pending destinations per source, registered at the input
  input  logic [7:0]      credit_return,    // registered xd_credit per destination

  output logic [7:0]      gnt_valid,
  output logic [7:0][7:0] gnt_mask,

  output logic [7:0]      select_load,      // per destination: the select register takes select_source
  output logic [7:0][7:0] select_source     // one-hot
);

  localparam logic [4:0] TRANSFER_LAST = 5'd31;

  // The select register loads when the busy count reaches this value, which is
  // the cycle before flit 0 of the transfer sits in the crossbar input register.
  localparam logic [4:0] SELECT_COUNT = 5'd28;

  // STATE
  logic [7:0][4:0] dest_count;              // cycles until the destination may be granted again
  logic [7:0][4:0] credit;
  logic [7:0]      higher;                  // sources after the first one granted last time
  logic [7:0][7:0] dest_source;             // one-hot source of the last grant per destination

  // ELIGIBILITY
  // A source is busy exactly while a destination of its last grant is, since
  // every grant holds at least one destination for the same 32 cycles.
  logic [7:0] dest_busy;
  logic [7:0] dest_open;
  logic [7:0] source_idle;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      dest_busy[d] = (dest_count[d] != 5'd0);
      dest_open[d] = ~dest_busy[d] & (credit[d] != 5'd0);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_source
    logic [7:0] held;

    for (genvar d = 0; d < 8; d++) begin : gen_held
      assign held[d] = dest_busy[d] & dest_source[d][s];
    end

    assign source_idle[s] = ~|held;
  end

  // ARBITERS, ONE PER DESTINATION
  // All arbiters share one priority order, so a source takes every open
  // destination it asks for that no source ahead of it asks for.
  logic [7:0]      dest_grant;
  logic [7:0][7:0] winner;

  for (genvar d = 0; d < 8; d++) begin : gen_arbiter
    logic [7:0] request;
    logic [7:0] masked;
    logic [7:0] pool;

    for (genvar s = 0; s < 8; s++) begin : gen_request
      assign request[s] = req[s][d] & source_idle[s];
    end

    assign masked = request & higher;
    assign pool   = (masked != 8'd0) ? masked : request;

    assign winner[d]     = pool & ~(pool - 8'd1);
    assign dest_grant[d] = (request != 8'd0) & dest_open[d];
  end

  // GRANTS PER SOURCE
  logic [7:0][7:0] mask_next;
  logic [7:0]      source_grant;

  for (genvar s = 0; s < 8; s++) begin : gen_mask
    for (genvar d = 0; d < 8; d++) begin : gen_bit
      assign mask_next[s][d] = dest_grant[d] & winner[d][s];
    end

    assign source_grant[s] = |mask_next[s];
  end

  // PRIORITY
  // The first source granted in priority order goes to the back.
  logic [7:0] granted_ahead;
  logic [7:0] first_pool;
  logic [7:0] first_granted;

  assign granted_ahead = source_grant & higher;
  assign first_pool    = (granted_ahead != 8'd0) ? granted_ahead : source_grant;
  assign first_granted = first_pool & ~(first_pool - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      higher <= 8'hff;
    end else if (source_grant != 8'd0) begin
      higher <= ~((first_granted << 1) - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= 8'd0;
      gnt_mask  <= '0;
    end else begin
      gnt_valid <= source_grant;
      gnt_mask  <= mask_next;
    end
  end

  // COUNTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      dest_count <= '0;
      for (int d = 0; d < 8; d++) begin
        credit[d] <= 5'd16;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        if (dest_grant[d]) begin
          dest_count[d] <= TRANSFER_LAST;
        end else if (dest_busy[d]) begin
          dest_count[d] <= dest_count[d] - 5'd1;
        end

        credit[d] <= credit[d] + 5'(credit_return[d]) - 5'(dest_grant[d]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (dest_grant[d]) begin
        dest_source[d] <= winner[d];
      end
    end
  end

  // SELECT TIMING
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      select_load[d]   = (dest_count[d] == SELECT_COUNT);
      select_source[d] = dest_source[d];
    end
  end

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

  for (genvar d = 0; d < 8; d++) begin : gen_dest_check
    logic [7:0] takers;

    for (genvar s = 0; s < 8; s++) begin : gen_taker
      assign takers[s] = mask_next[s][d];
    end

    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        one_source_per_dest: assert ((takers & (takers - 8'd1)) == 8'd0);
        credit_in_range: assert (credit[d] <= 5'd16);
        credit_returned_for_a_slot: assert (!credit_return[d] || credit[d] < 5'd16 || dest_grant[d]);
      end
    end
  end

endmodule
