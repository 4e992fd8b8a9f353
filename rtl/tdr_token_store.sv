// Token store of one slice: 16 token slots of 32 flits in two banks, written in flit pairs.
module tdr_token_store (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         xd_valid,
  input  logic [127:0] xd_data,
  input  logic         xd_last,

  output logic [3:0]   store_slot,      // slot of the transfer being written
  input  logic         append_valid,    // one more descriptor refers to store_slot

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [3:0]   read_slot,
  input  logic [3:0]   read_pair,
  output logic [255:0] read_data,       // flit 2j+1 above flit 2j, the cycle after the read

  input  logic         release_valid,   // a descriptor was sent in full
  input  logic [3:0]   release_slot,
  input  logic [1:0]   release_batch,

  output logic         xd_credit,
  output logic [1:0]   xd_credit_batch
);

  // CHECK ARMING
  // Cleared at power-up in simulation, so that registers that start at random before the
  // first reset trip no check, and in test mode, where scan and the open clock gates load
  // every register. The checks return at the next reset with test_mode at 0. They have no
  // load, so synthesis drops them.
  logic armed_q = 1'b0;
  logic checks_armed;

  always_ff @(posedge clk_core) begin
    if (test_mode)
      armed_q <= 1'b0;
    else if (rst)
      armed_q <= 1'b1;
  end

  assign checks_armed = armed_q & ~test_mode;

  // XD INPUT REGISTERS
  logic         xd_valid_q;
  logic         xd_last_q;
  logic [127:0] xd_data_q;
  logic         clk_xd;

  tdr_clock_gate u_gate_xd (
    .clk       (clk_core),
    .enable    (xd_valid),
    .test_mode (test_mode),
    .clk_gated (clk_xd)
  );

  always_ff @(posedge clk_core) begin
    if (rst)
      xd_valid_q <= 1'b0;
    else
      xd_valid_q <= xd_valid;
  end

  always_ff @(posedge clk_xd) begin
    xd_last_q <= xd_last;
    xd_data_q <= xd_data;
  end

  // FLIT POSITION
  logic [4:0] flit_index;
  logic       transfer_first;
  logic       write_now;

  always_ff @(posedge clk_core) begin
    if (rst)
      flit_index <= '0;
    else if (xd_valid_q)
      flit_index <= xd_last_q ? 5'd0 : flit_index + 5'd1;
  end

  assign transfer_first = xd_valid_q & (flit_index == 5'd0);
  assign write_now      = xd_valid_q & flit_index[0];

  // EVEN FLIT HOLD
  logic [127:0] pair_low;
  logic         clk_pair;

  tdr_clock_gate u_gate_pair (
    .clk       (clk_core),
    .enable    (xd_valid_q & ~flit_index[0]),
    .test_mode (test_mode),
    .clk_gated (clk_pair)
  );

  always_ff @(posedge clk_pair)
    pair_low <= xd_data_q;

  // SLOT ALLOCATION
  logic [15:0] slot_free;
  logic [3:0]  free_first;
  logic [3:0]  write_slot;

  always_comb begin
    free_first = '0;
    for (int i = 15; i >= 0; i--)
      if (slot_free[i])
        free_first = 4'(i);
  end

  always_ff @(posedge clk_core) begin
    if (transfer_first)
      write_slot <= free_first;
  end

  assign store_slot = write_slot;

  // REFERENCE COUNTS
  logic [3:0]  slot_refs [16];
  logic        slot_drained;

  assign slot_drained = release_valid & (slot_refs[release_slot] == 4'd1) &
                        ~(append_valid & (release_slot == write_slot));

  always_ff @(posedge clk_core) begin
    if (rst) begin
      for (int t = 0; t < 16; t++)
        slot_refs[t] <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        case ({append_valid & (write_slot == 4'(t)), release_valid & (release_slot == 4'(t))})
          2'b10:   slot_refs[t] <= slot_refs[t] + 4'd1;
          2'b01:   slot_refs[t] <= slot_refs[t] - 4'd1;
          default: slot_refs[t] <= slot_refs[t];
        endcase
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      slot_free <= '1;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (transfer_first & (free_first == 4'(t)))
          slot_free[t] <= 1'b0;
        else if (slot_drained & (release_slot == 4'(t)))
          slot_free[t] <= 1'b1;
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk_core) begin
    if (rst)
      xd_credit <= 1'b0;
    else
      xd_credit <= slot_drained;
  end

  always_ff @(posedge clk_core) begin
    if (slot_drained)
      xd_credit_batch <= release_batch;
  end

  // BANKS
  logic       bank_ce;
  logic [7:0] bank_addr;

  assign read_ready = ~write_now;
  assign bank_ce    = write_now | read_valid;
  assign bank_addr  = write_now ? {write_slot, flit_index[4:1]} : {read_slot, read_pair};

  tdr_sram_256x128 u_bank0 (
    .clk   (clk_core),
    .ce    (bank_ce),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (pair_low),
    .rdata (read_data[127:0])
  );

  tdr_sram_256x128 u_bank1 (
    .clk   (clk_core),
    .ce    (bank_ce),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (xd_data_q),
    .rdata (read_data[255:128])
  );

  // ASSERTIONS
  // A slot is being filled from flit 1 of its transfer until the last flit.
  logic filling;

  assign filling = flit_index != 5'd0;

  always @(posedge clk_core) begin
    if (checks_armed && !rst) begin
      if (transfer_first)
        assert (slot_free != '0)
          else $error("token store: transfer arrived with no free slot");
      if (xd_valid_q)
        assert (xd_last_q == (flit_index == 5'd31))
          else $error("token store: transfer length is not 32 flits");
      if (xd_valid_q & xd_last_q)
        assert (slot_refs[write_slot] != '0 || append_valid)
          else $error("token store: transfer kept no descriptor");
      if (append_valid)
        assert (slot_refs[write_slot] != 4'd8)
          else $error("token store: more than 8 descriptors on one slot");
      if (release_valid)
        assert (slot_refs[release_slot] != '0 && !slot_free[release_slot])
          else $error("token store: release of a slot with no reference");
      if (release_valid)
        assert (!(filling && release_slot == write_slot))
          else $error("token store: slot released while its transfer is written");
      if (read_valid & read_ready & filling & (read_slot == write_slot))
        assert (read_pair < flit_index[4:1])
          else $error("token store: pair read ahead of its write");
    end
  end

endmodule
