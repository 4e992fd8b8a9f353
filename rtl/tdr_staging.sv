// Payload staging memory of eight token slots with its free list.
module tdr_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // SLOT FREE LIST
  output logic         slot_avail,
  output logic [2:0]   slot_next,
  input  logic         slot_take,
  input  logic [7:0]   release_mask,

  // PAYLOAD WRITES FROM THE INGRESS
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [2:0]   wr_slot,
  input  logic [4:0]   wr_flit,
  input  logic [127:0] wr_data,

  // CROSSBAR READS, DATA IN THE NEXT CYCLE
  input  logic         rd_valid,
  input  logic [2:0]   rd_slot,
  input  logic [4:0]   rd_flit,
  output logic [127:0] rd_data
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

  // FREE LIST
  logic [7:0] free_q;
  logic [7:0] take_mask;

  always_comb begin
    slot_next = '0;
    for (int s = 7; s >= 0; s--) begin
      if (free_q[s])
        slot_next = 3'(s);
    end
  end

  assign slot_avail = |free_q;
  assign take_mask = slot_take ? (8'd1 << slot_next) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst)
      free_q <= 8'hff;
    else
      free_q <= (free_q & ~take_mask) | release_mask;
  end

  // Crossbar reads never wait, so a payload write yields to them
  logic       ram_write;
  logic [7:0] ram_addr;

  assign wr_ready = ~rd_valid;
  assign ram_write = wr_valid & ~rd_valid;
  assign ram_addr = rd_valid ? {rd_slot, rd_flit} : {wr_slot, wr_flit};

  tdr_sram_256x128 u_ram (
    .clk   (clk),
    .ce    (rd_valid | wr_valid),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (wr_data),
    .rdata (rd_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!slot_take || slot_avail);
      assert ((release_mask & free_q) == 8'd0);
      assert ((release_mask & take_mask) == 8'd0);
    end
  end

endmodule
