// Egress of one slice: descriptor and payload read-out, asynchronous FIFO and egress packet framer.
module tdr_egress #(
  parameter int FIFO_ADDR_WIDTH = 4                  // 16 entries of two flits
) (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         clk_egress,
  input  logic         rst_core_eg,
  input  logic         rst_egress,
  input  logic         test_mode,
  input  logic [2:0]   slice_id,

  input  logic [15:0]  queue_ready,
  output logic         queue_read_valid,
  input  logic         queue_read_ready,
  output logic         queue_read_dequeue,
  output logic [3:0]   queue_read_expert,
  output logic [6:0]   queue_read_entry,
  input  logic         desc_valid,
  input  logic [6:0]   desc_entry,
  input  logic [3:0]   desc_expert,
  input  logic [3:0]   desc_store_slot,
  input  logic [11:0]  desc_number,
  input  logic [15:0]  desc_token,
  input  logic [15:0]  desc_weight,
  input  logic         desc_error,
  input  logic [1:0]   desc_batch,

  output logic         store_read_valid,
  input  logic         store_read_ready,
  output logic [3:0]   store_read_slot,
  output logic [3:0]   store_read_pair,
  input  logic [255:0] store_read_data,

  output logic         retire_valid,
  output logic [6:0]   retire_entry,
  output logic [3:0]   retire_slot,
  output logic [1:0]   retire_batch,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic         eg_last
);

  // CHECK ARMING
  // Cleared at power-up in simulation, so that registers that start at random before the
  // first reset trip no check, and in test mode, where scan and the open clock gates load
  // every register. The checks return at the next reset with test_mode at 0. They have no
  // load, so synthesis drops them.
  logic armed_q = 1'b0;
  logic checks_armed;
  logic armed_eg_q = 1'b0;
  logic checks_armed_eg;

  always_ff @(posedge clk_core) begin
    if (test_mode)
      armed_q <= 1'b0;
    else if (rst)
      armed_q <= 1'b1;
  end

  assign checks_armed = armed_q & ~test_mode;

  always_ff @(posedge clk_egress) begin
    if (test_mode)
      armed_eg_q <= 1'b0;
    else if (rst_core_eg)
      armed_eg_q <= 1'b1;
  end

  assign checks_armed_eg = armed_eg_q & ~test_mode;

  localparam int FIFO_DEPTH     = 1 << FIFO_ADDR_WIDTH;
  localparam int PACKET_ENTRIES = 17;                // descriptor entry and 16 pair entries
  localparam int OPEN_DEPTH     = 4;

  // Pointers span at least 32 entries, so the distance from the oldest open
  // descriptor to the read pointer stays above 17 even with 8 FIFO entries.
  localparam int POINTER_WIDTH  = (FIFO_ADDR_WIDTH + 1 > 5) ? FIFO_ADDR_WIDTH + 1 : 5;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // POINTER CROSSINGS INTO THE CORE
  pointer_t read_gray;
  pointer_t read_sync_gray;
  pointer_t read_sync_ptr;
  logic     eg_restart_req;
  logic     req_sync;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_read_sync
    tdr_sync2 u_sync (
      .clk     (clk_core),
      .rst     (rst),
      .d_async (read_gray[i]),
      .q       (read_sync_gray[i])
    );
  end

  tdr_sync2 u_sync_req (
    .clk     (clk_core),
    .rst     (rst),
    .d_async (eg_restart_req),
    .q       (req_sync)
  );

  assign read_sync_ptr = from_gray(read_sync_gray);

  // OPEN DESCRIPTORS
  // Every descriptor between open_head and open_tail has been taken from its
  // expert list and is not yet retired. Those from open_send on are still to
  // be fetched again after a rewind.
  logic [6:0] open_entry [OPEN_DEPTH];
  logic [3:0] open_slot  [OPEN_DEPTH];
  logic [1:0] open_batch [OPEN_DEPTH];
  logic [2:0] open_head;
  logic [2:0] open_send;
  logic [2:0] open_tail;
  logic       open_full;
  logic       replay_waiting;

  assign open_full      = (open_tail - open_head) == 3'(OPEN_DEPTH);
  assign replay_waiting = open_send != open_tail;

  // RETIRE AND REWIND
  pointer_t write_ptr;
  pointer_t write_gray;
  pointer_t retire_ptr;
  pointer_t read_distance;
  logic     retire_due;
  logic     core_restarted;
  logic     core_restart_ack;
  logic     fetch_pending;
  logic     fetch_busy;
  logic     rewind;

  assign read_distance = read_sync_ptr - retire_ptr;
  assign retire_due    = (open_head != open_send) & (read_distance >= pointer_t'(PACKET_ENTRIES));
  assign fetch_busy    = fetch_pending | desc_valid;

  // Rewind only after every descriptor taken in full has retired, and never
  // with a descriptor read in flight, because a dequeued one must reach the
  // open list before open_send moves back.
  assign rewind = req_sync & ~core_restarted & ~retire_due & ~fetch_busy;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      core_restarted   <= 1'b0;
      core_restart_ack <= 1'b0;
    end else begin
      core_restart_ack <= core_restarted & req_sync;
      core_restarted   <= req_sync & (core_restarted | rewind);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      retire_ptr   <= '0;
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_due;
      if (rewind)
        retire_ptr <= read_sync_ptr;
      else if (retire_due)
        retire_ptr <= retire_ptr + pointer_t'(PACKET_ENTRIES);
    end
  end

  always_ff @(posedge clk_core) begin
    if (retire_due) begin
      retire_entry <= open_entry[open_head[1:0]];
      retire_slot  <= open_slot[open_head[1:0]];
      retire_batch <= open_batch[open_head[1:0]];
    end
  end

  // DESCRIPTOR FETCH
  logic       fetch_start;
  logic [3:0] last_expert;
  logic [3:0] pick_expert;
  logic       next_full;
  logic       new_ready;

  always_comb begin
    pick_expert = last_expert;
    for (int i = 16; i >= 1; i--)
      if (queue_ready[4'(last_expert + 4'(i))])
        pick_expert = 4'(last_expert + 4'(i));
  end

  assign new_ready   = (queue_ready != '0) & ~open_full;
  assign fetch_start = ~fetch_busy & ~next_full & ~(req_sync & ~core_restarted) &
                       (replay_waiting | new_ready);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      last_expert   <= 4'd15;
    end else if (fetch_start) begin
      fetch_pending <= 1'b1;
      if (!replay_waiting)
        last_expert <= pick_expert;
    end else if (queue_read_ready) begin
      fetch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fetch_start) begin
      queue_read_dequeue <= ~replay_waiting;
      queue_read_expert  <= pick_expert;
      queue_read_entry   <= open_entry[open_send[1:0]];
    end
  end

  assign queue_read_valid = fetch_pending;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      open_head <= '0;
      open_send <= '0;
      open_tail <= '0;
    end else begin
      if (retire_due)
        open_head <= open_head + 3'd1;
      if (rewind)
        open_send <= open_head;
      else if (desc_valid)
        open_send <= open_send + 3'd1;
      if (desc_valid & queue_read_dequeue)
        open_tail <= open_tail + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (desc_valid & queue_read_dequeue) begin
      open_entry[open_tail[1:0]] <= desc_entry;
      open_slot[open_tail[1:0]]  <= desc_store_slot;
      open_batch[open_tail[1:0]] <= desc_batch;
    end
  end

  // NEXT DESCRIPTOR FLIT
  logic [53:0] next_flit;
  logic [3:0]  next_slot;
  logic        clk_next;

  tdr_clock_gate u_gate_next (
    .clk       (clk_core),
    .enable    (desc_valid),
    .test_mode (test_mode),
    .clk_gated (clk_next)
  );

  always_ff @(posedge clk_next) begin
    next_flit <= {desc_batch, desc_error, desc_weight, desc_token, desc_number, slice_id, desc_expert};
    next_slot <= desc_store_slot;
  end

  // PAYLOAD STREAM
  logic       stream_active;
  logic [3:0] stream_slot;
  logic [3:0] stream_pair;
  logic       pair_pending;
  logic       desc_write;
  logic       fifo_write;
  logic       pair_room;
  pointer_t   fifo_used;

  assign fifo_used  = write_ptr - read_sync_ptr;
  assign desc_write = next_full & ~stream_active & ~pair_pending & ~rewind &
                      (fifo_used < pointer_t'(FIFO_DEPTH));
  assign fifo_write = (pair_pending | desc_write) & ~rewind;
  assign pair_room  = (fifo_used + pointer_t'(pair_pending)) < pointer_t'(FIFO_DEPTH);

  assign store_read_valid = stream_active & pair_room;
  assign store_read_slot  = stream_slot;
  assign store_read_pair  = stream_pair;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      next_full     <= 1'b0;
      stream_active <= 1'b0;
      pair_pending  <= 1'b0;
    end else if (rewind) begin
      next_full     <= 1'b0;
      stream_active <= 1'b0;
      pair_pending  <= 1'b0;
    end else begin
      pair_pending <= store_read_valid & store_read_ready;
      if (desc_valid)
        next_full <= 1'b1;
      else if (desc_write)
        next_full <= 1'b0;
      if (desc_write)
        stream_active <= 1'b1;
      else if (store_read_valid & store_read_ready & (stream_pair == 4'd15))
        stream_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (desc_write) begin
      stream_slot <= next_slot;
      stream_pair <= '0;
    end else if (store_read_valid & store_read_ready) begin
      stream_pair <= stream_pair + 4'd1;
    end
  end

  // FIFO WRITE
  logic [255:0] fifo_data [FIFO_DEPTH];
  logic [255:0] write_data;

  assign write_data = {store_read_data[255:128],
                       desc_write ? {74'd0, next_flit} : store_read_data[127:0]};

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic         clk_entry;
    logic [255:0] entry;

    tdr_clock_gate u_gate_entry (
      .clk       (clk_core),
      .enable    (fifo_write & (write_ptr[FIFO_ADDR_WIDTH-1:0] == FIFO_ADDR_WIDTH'(e))),
      .test_mode (test_mode),
      .clk_gated (clk_entry)
    );

    always_ff @(posedge clk_entry)
      entry <= write_data;

    assign fifo_data[e] = entry;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (rewind) begin
      write_ptr  <= read_sync_ptr;
      write_gray <= to_gray(read_sync_ptr);
    end else if (fifo_write) begin
      write_ptr  <= write_ptr + pointer_t'(1);
      write_gray <= to_gray(write_ptr + pointer_t'(1));
    end
  end

  // CROSSINGS INTO THE EGRESS DOMAIN
  // These synchronizers take rst_core_eg alone. Clearing the write pointer
  // copy on rst_egress would show a full FIFO as empty when the egress side
  // restarts.
  pointer_t write_sync_gray;
  pointer_t write_sync_ptr;
  logic     ack_sync;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_write_sync
    tdr_sync2 u_sync (
      .clk     (clk_egress),
      .rst     (rst_core_eg),
      .d_async (write_gray[i]),
      .q       (write_sync_gray[i])
    );
  end

  tdr_sync2 u_sync_ack (
    .clk     (clk_egress),
    .rst     (rst_core_eg),
    .d_async (core_restart_ack),
    .q       (ack_sync)
  );

  assign write_sync_ptr = from_gray(write_sync_gray);

  // RESTART HANDSHAKE
  logic eg_stop;
  logic stop_next;
  logic req_next;

  assign stop_next = rst_egress | (eg_stop & ~(eg_restart_req & ack_sync));
  assign req_next  = eg_restart_req ? ~(ack_sync & ~rst_egress) : (eg_stop & ~ack_sync);

  always_ff @(posedge clk_egress) begin
    if (rst_core_eg) begin
      eg_stop        <= 1'b0;
      eg_restart_req <= 1'b0;
    end else begin
      eg_stop        <= stop_next;
      eg_restart_req <= req_next;
    end
  end

  // READ POINTER AND FLIT POSITION
  pointer_t read_ptr;
  pointer_t load_ptr;
  logic     eg_valid_q;
  logic     entry_end;                               // flit in eg_data is the last of its entry
  logic [5:0] flit_index;                            // position of the next flit to load, 0 to 32
  logic     fire;
  logic     entry_done;
  logic     load_ready;
  logic     load;

  assign eg_valid   = eg_valid_q & ~(rst_core_eg | rst_egress);
  assign fire       = eg_valid & eg_ready;
  assign entry_done = eg_valid_q & entry_end;
  assign load_ptr   = read_ptr + pointer_t'(entry_done);
  assign load_ready = ~stop_next & (load_ptr != write_sync_ptr);
  assign load       = (eg_ready | ~eg_valid_q) & load_ready;

  // The entry select is kept one-hot beside the pointer, so the output
  // multiplexer is a plain AND-OR of 32 flits.
  logic [FIFO_DEPTH-1:0] read_onehot;
  logic [FIFO_DEPTH-1:0] load_onehot;

  assign load_onehot = entry_done ? {read_onehot[FIFO_DEPTH-2:0], read_onehot[FIFO_DEPTH-1]} : read_onehot;

  always_ff @(posedge clk_egress) begin
    if (rst_core_eg) begin
      read_ptr    <= '0;
      read_gray   <= '0;
      read_onehot <= FIFO_DEPTH'(1);
    end else if (fire & entry_end) begin
      read_ptr    <= load_ptr;
      read_gray   <= to_gray(load_ptr);
      read_onehot <= load_onehot;
    end
  end

  always_ff @(posedge clk_egress) begin
    if (rst_core_eg | stop_next) begin
      eg_valid_q <= 1'b0;
      flit_index <= '0;
    end else if (eg_ready | ~eg_valid_q) begin
      eg_valid_q <= load_ready;
      if (load_ready)
        flit_index <= (flit_index == 6'd32) ? 6'd0 : flit_index + 6'd1;
    end
  end

  // OUTPUT FLIT
  logic [127:0] load_flit;
  logic         load_high;
  logic         clk_out;

  assign load_high = (flit_index != 6'd0) & ~flit_index[0];

  always_comb begin
    load_flit = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      load_flit = load_flit | ({128{load_onehot[e] & ~load_high}} & fifo_data[e][127:0]);
      load_flit = load_flit | ({128{load_onehot[e] & load_high}} & fifo_data[e][255:128]);
    end
  end

  tdr_clock_gate u_gate_out (
    .clk       (clk_egress),
    .enable    (load),
    .test_mode (test_mode),
    .clk_gated (clk_out)
  );

  always_ff @(posedge clk_out) begin
    eg_data   <= load_flit;
    entry_end <= (flit_index == 6'd0) | load_high;
  end

  // eg_last is a control output, so it is known from reset on
  always_ff @(posedge clk_egress) begin
    if (rst_core_eg) begin
      eg_last <= 1'b0;
    end else if (load) begin
      eg_last <= flit_index == 6'd32;
    end
  end

  // ASSERTIONS
  always @(posedge clk_core) begin
    if (checks_armed && !rst) begin
      if (fifo_write)
        assert (fifo_used < pointer_t'(FIFO_DEPTH))
          else $error("egress: FIFO overflow");
      if (desc_valid & queue_read_dequeue)
        assert (!open_full)
          else $error("egress: open descriptor list overflow");
      if (desc_valid & ~queue_read_dequeue)
        assert (desc_entry == open_entry[open_send[1:0]])
          else $error("egress: replayed descriptor is not the oldest open one");
      if (retire_due)
        assert (read_distance < pointer_t'(PACKET_ENTRIES + 8))
          else $error("egress: read pointer ran past an unretired descriptor");
    end
  end

  always @(posedge clk_egress) begin
    if (checks_armed_eg && !rst_core_eg && !stop_next && load)
      assert (write_sync_ptr - load_ptr <= pointer_t'(FIFO_DEPTH))
        else $error("egress: read of an unwritten entry");
  end

endmodule
