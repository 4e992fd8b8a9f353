// Descriptor queue of one slice: 128 descriptors in SRAM on 16 per-expert linked lists kept in flops.
module tdr_desc_queue (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [2:0]   slice_id,

  input  logic         xd_valid,
  input  logic [36:0]  xd_side,

  input  logic [3:0]   store_slot,
  output logic         append_valid,

  output logic [15:0]  queue_ready,     // the expert has a descriptor waiting

  input  logic         read_valid,
  output logic         read_ready,
  input  logic         read_dequeue,    // 1: take the head of read_expert, 0: read read_entry again
  input  logic [3:0]   read_expert,
  input  logic [6:0]   read_entry,

  output logic         desc_valid,
  output logic [6:0]   desc_entry,
  output logic [3:0]   desc_expert,
  output logic [3:0]   desc_store_slot,
  output logic [11:0]  desc_number,
  output logic [15:0]  desc_token,
  output logic [15:0]  desc_weight,
  output logic         desc_error,
  output logic [1:0]   desc_batch,

  input  logic         release_valid,
  input  logic [6:0]   release_entry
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

  // XD SIDEBAND REGISTERS
  logic        xd_valid_q;
  logic [36:0] xd_side_q;
  logic        clk_xd;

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

  always_ff @(posedge clk_xd)
    xd_side_q <= xd_side;

  // TOKEN HEADER
  logic        header_flit;
  logic [15:0] header_token;
  logic [1:0]  header_batch;
  logic        header_error;
  logic        clk_header;

  assign header_flit = xd_valid_q & (xd_side_q[36:35] == 2'd1);

  tdr_clock_gate u_gate_header (
    .clk       (clk_core),
    .enable    (header_flit),
    .test_mode (test_mode),
    .clk_gated (clk_header)
  );

  always_ff @(posedge clk_header) begin
    header_token <= xd_side_q[15:0];
    header_batch <= xd_side_q[17:16];
    header_error <= xd_side_q[18];
  end

  // APPEND
  logic [3:0]  append_expert;
  logic [63:0] append_word;

  assign append_valid  = xd_valid_q & (xd_side_q[36:35] == 2'd2) & (xd_side_q[6:4] == slice_id);
  assign append_expert = xd_side_q[3:0];

  assign append_word = {9'd0, header_batch, header_error, xd_side_q[34:19], header_token,
                        xd_side_q[18:7], store_slot, append_expert};

  // FREE ENTRIES
  logic [127:0] entry_free;
  logic [15:0]  group_free;
  logic [2:0]   group_first [16];
  logic [3:0]   free_group;
  logic [6:0]   free_first;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g]  = |entry_free[8*g +: 8];
      group_first[g] = '0;
      for (int b = 7; b >= 0; b--)
        if (entry_free[8*g + b])
          group_first[g] = 3'(b);
    end

    free_group = '0;
    for (int g = 15; g >= 0; g--)
      if (group_free[g])
        free_group = 4'(g);

    free_first = {free_group, group_first[free_group]};
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      entry_free <= '1;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (append_valid & (free_first == 7'(i)))
          entry_free[i] <= 1'b0;
        else if (release_valid & (release_entry == 7'(i)))
          entry_free[i] <= 1'b1;
      end
    end
  end

  // EXPERT LISTS
  logic [6:0] head [16];
  logic [6:0] tail [16];
  logic [6:0] next_entry [128];
  logic       dequeue;
  logic [6:0] dequeue_head;
  logic       append_link;
  logic [6:0] append_tail;

  assign dequeue      = read_valid & read_dequeue & ~append_valid;
  assign dequeue_head = head[read_expert];
  assign append_link  = append_valid & queue_ready[append_expert];
  assign append_tail  = tail[append_expert];

  // Appends and dequeues never share a cycle, because the SRAM takes one access and the append wins.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      queue_ready <= '0;
    end else if (append_valid) begin
      queue_ready[append_expert] <= 1'b1;
    end else if (dequeue & (dequeue_head == tail[read_expert])) begin
      queue_ready[read_expert] <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (append_valid) begin
      tail[append_expert] <= free_first;
      if (!queue_ready[append_expert])
        head[append_expert] <= free_first;
    end else if (dequeue) begin
      head[read_expert] <= next_entry[dequeue_head];
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_next
    logic       clk_next;
    logic [6:0] link;

    tdr_clock_gate u_gate_next (
      .clk       (clk_core),
      .enable    (append_link & (append_tail == 7'(i))),
      .test_mode (test_mode),
      .clk_gated (clk_next)
    );

    always_ff @(posedge clk_next)
      link <= free_first;

    assign next_entry[i] = link;
  end

  // DESCRIPTOR SRAM
  logic        sram_ce;
  logic [6:0]  sram_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rdata;          // bits 63:55 are written as zero and never read
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_ready = ~append_valid;
  assign sram_ce    = append_valid | read_valid;

  always_comb begin
    if (append_valid)
      sram_addr = free_first;
    else if (read_dequeue)
      sram_addr = dequeue_head;
    else
      sram_addr = read_entry;
  end

  tdr_sram_128x64 u_sram (
    .clk   (clk_core),
    .ce    (sram_ce),
    .we    (append_valid),
    .addr  (sram_addr),
    .wdata (append_word),
    .rdata (sram_rdata)
  );

  // READ RESULT
  always_ff @(posedge clk_core) begin
    if (rst)
      desc_valid <= 1'b0;
    else
      desc_valid <= read_valid & ~append_valid;
  end

  always_ff @(posedge clk_core) begin
    if (read_valid & ~append_valid)
      desc_entry <= sram_addr;
  end

  assign desc_expert     = sram_rdata[3:0];
  assign desc_store_slot = sram_rdata[7:4];
  assign desc_number     = sram_rdata[19:8];
  assign desc_token      = sram_rdata[35:20];
  assign desc_weight     = sram_rdata[51:36];
  assign desc_error      = sram_rdata[52];
  assign desc_batch      = sram_rdata[54:53];

  // ASSERTIONS
  always @(posedge clk_core) begin
    if (checks_armed && !rst) begin
      if (append_valid)
        assert (entry_free != '0)
          else $error("descriptor queue: append with no free entry");
      if (dequeue)
        assert (queue_ready[read_expert])
          else $error("descriptor queue: dequeue from an empty list");
      if (read_valid & ~read_dequeue & ~append_valid)
        assert (!entry_free[read_entry])
          else $error("descriptor queue: read of a free entry");
      if (release_valid)
        assert (!entry_free[release_entry])
          else $error("descriptor queue: release of a free entry");
    end
  end

endmodule
