// Multicast crossbar of 128-bit flits with sideband between the eight slices.
module tdr_xbar (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // SOURCES
  input  logic [7:0][7:0]   xs_req,
  output logic [7:0]        xs_gnt_valid,
  output logic [7:0][7:0]   xs_gnt_mask,
  input  logic [7:0]        xs_valid,
  input  logic [7:0][127:0] xs_data,
  input  logic [7:0][36:0]  xs_side,
  input  logic [7:0]        xs_last,

  // DESTINATIONS
  output logic [7:0]        xd_valid,
  output logic [7:0][127:0] xd_data,
  output logic [7:0][36:0]  xd_side,
  output logic [7:0]        xd_last,
  input  logic [7:0]        xd_credit
);

  localparam int FLIT_BITS = 1 + 37 + 128;  // last, sideband, data

  // INPUT REGISTERS
  logic [7:0][7:0]           req_q;
  logic [7:0]                credit_q;
  logic [7:0]                source_valid;
  logic [7:0][FLIT_BITS-1:0] source_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q        <= '0;
      credit_q     <= 8'd0;
      source_valid <= 8'd0;
    end else begin
      req_q        <= xs_req;
      credit_q     <= xd_credit;
      source_valid <= xs_valid;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_source
    logic                 flit_clk;
    logic [FLIT_BITS-1:0] flit;

    tdr_clock_gate u_flit_gate (
      .clk       (clk),
      .enable    (xs_valid[s]),
      .test_mode (test_mode),
      .clk_gated (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit <= {xs_last[s], xs_side[s], xs_data[s]};
    end

    assign source_flit[s] = flit;
  end

  // SCHEDULER
  logic [7:0]      select_load;
  logic [7:0][7:0] select_source;

  tdr_xbar_sched u_sched (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .req           (req_q),
    .credit_return (credit_q),
    .gnt_valid     (xs_gnt_valid),
    .gnt_mask      (xs_gnt_mask),
    .select_load   (select_load),
    .select_source (select_source)
  );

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

  // DESTINATION SELECT AND OUTPUT REGISTERS
  for (genvar d = 0; d < 8; d++) begin : gen_dest
    logic [7:0]           select_hot;
    logic                 active;
    logic                 picked_valid;
    logic [FLIT_BITS-1:0] picked;
    logic                 out_clk;

    always_ff @(posedge clk) begin
      if (select_load[d]) begin
        select_hot <= select_source[d];
      end
    end

    always_comb begin
      picked_valid = 1'b0;
      picked       = '0;
      for (int s = 0; s < 8; s++) begin
        picked_valid = picked_valid | (select_hot[s] & source_valid[s]);
        picked       = picked | (source_flit[s] & {FLIT_BITS{select_hot[s]}});
      end
    end

    // A back-to-back transfer loads its select on the edge that takes the
    // previous flit 31, so the load wins over the end of the window.
    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
      end else if (select_load[d]) begin
        active <= 1'b1;
      end else if (picked_valid && picked[FLIT_BITS-1]) begin
        active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        xd_valid[d] <= 1'b0;
      end else begin
        xd_valid[d] <= active & picked_valid;
      end
    end

    tdr_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (active & picked_valid),
      .test_mode (test_mode),
      .clk_gated (out_clk)
    );

    logic [FLIT_BITS-1:0] out_flit;

    always_ff @(posedge out_clk) begin
      out_flit <= picked;
    end

    assign {xd_last[d], xd_side[d], xd_data[d]} = out_flit;

    always_ff @(posedge clk) begin
      if (checks_armed && !rst && active) begin
        transfer_never_stalls: assert (picked_valid);
      end
    end
  end

endmodule
