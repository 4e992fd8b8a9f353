// Reference model of the slot decisions, stimulus queues and scoreboard shared by the bench modules.
package tdr_tb_pkg;

  // SIZES
  localparam int CAND_DEPTH    = 10;  // follows the default of the design
  localparam int EXPERTS       = 128;
  localparam int PORTS         = 8;
  localparam int PAYLOAD_FLITS = 32;
  localparam int TOKEN_FLITS   = 49;
  localparam int ERROR_LIMIT   = 20;

  // Core cycles from the last score flit taken on a port, with its slice idle and the walk waiting for that token,
  // to the next flit taken on the following port, which is stopped by entries that wait for the walk. The walk of
  // the token adds one cycle per candidate.
  localparam int GRANT_TO_NEXT_PORT = 12;
  localparam int GRANT_HELD_BUBBLES = 11;  // bubbles a port holds while the walk waits elsewhere

  typedef logic [128:0] flit_t;  // {last, data}

  typedef struct packed {
    logic [11:0] capacity;
    logic [3:0]  k;
    logic        drop;
    logic        batch_start;
  } config_t;

  typedef struct packed {
    logic [53:0] head;
    int          payload_base;
    int          epoch;
  } expect_t;

  class bench_state;

    // RUN STATE
    int  error_count = 0;
    real last_activity = 0.0;
    real first_ingress_time = -1.0;
    real last_egress_time = -1.0;

    // INGRESS QUEUES
    flit_t stream [PORTS][$];
    flit_t restart_stream [PORTS][$];
    bit    restart_pending [PORTS];
    bit    ingress_in_packet [PORTS];  // presented flit is not the first of its packet
    int    ingress_gap_percent = 0;
    int    ingress_packets = 0;
    bit    ingress_stopped = 1'b0;     // no flit is offered during scan shift
    real   last_ingress_time = 0.0;
    int    port_flits [PORTS];         // flits taken on each port
    real   port_time [PORTS];          // edge of the last of them

    // EGRESS CONTROLS AND STATUS
    int eg_ready_percent = 100;
    int eg_stall_permille = 0;
    int eg_stall_max = 0;
    int eg_count [PORTS];              // flits taken of the packet in progress
    int eg_packets [PORTS];            // complete packets seen
    int eg_cut_packets = 0;
    bit eg_data_free = 1'b0;           // test mode: a waiting flit keeps eg_valid but not its data
    bit eg_paused = 1'b0;              // test mode: egress flits are neither judged nor recorded
    bit eg_resuming [PORTS];           // the next flit taken must start a packet
    bit eg_resend_due [PORTS];         // and it must be the descriptor flit below
    logic [127:0] eg_resend_head [PORTS];

    // REFERENCE STATE
    flit_t   build_stream [PORTS][$];
    expect_t build_expect [$];
    config_t pending_config [$];
    logic [127:0] payload_store [$];
    int position;
    int batch_base;
    int epoch;
    int capacity;
    int k;
    bit drop;
    int count [EXPERTS];

    // STATISTICS
    int tokens_built = 0;
    int grants_built = 0;
    int spare_grants = 0;   // granted at rank k or later
    int short_walks = 0;    // walk ended with fewer than k grants
    int empty_tokens = 0;   // tokens without any grant

    // SCOREBOARD
    expect_t records [$];
    int      key_map [bit [24:0]][$];
    int      outstanding [int];
    int      received = 0;

    function string now_text();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    function void report_error(string text);
      error_count++;
      if (error_count <= ERROR_LIMIT)
        $display("error at %s: %s", now_text(), text);
    endfunction

    // BF16 RANKING
    function int rank_key(logic [15:0] value);
      if (value[14:7] == 8'hff && value[6:0] != 7'd0)
        return 0;
      if (!value[15])
        return 32769 + int'(value[14:0]);
      return 32769 - int'(value[14:0]);
    endfunction

    function void rank_scores(input logic [15:0] scores [EXPERTS], output int candidate [CAND_DEPTH]);
      bit taken [EXPERTS];
      int key [EXPERTS];
      for (int e = 0; e < EXPERTS; e++) begin
        taken[e] = 1'b0;
        key[e] = rank_key(scores[e]);
      end

      // ties go to the lower expert index
      for (int r = 0; r < CAND_DEPTH; r++) begin
        int best;
        best = -1;
        for (int e = 0; e < EXPERTS; e++)
          if (!taken[e] && (best < 0 || key[e] > key[best]))
            best = e;
        taken[best] = 1'b1;
        candidate[r] = best;
      end
    endfunction

    // PHASE AND PACKETS
    function void phase_begin();
      for (int p = 0; p < PORTS; p++)
        build_stream[p].delete();
      build_expect.delete();
      pending_config.delete();
      position = 0;
      batch_base = 0;
      epoch = 0;
      capacity = 4095;
      k = 8;
      drop = 1'b0;
      for (int e = 0; e < EXPERTS; e++)
        count[e] = 0;
    endfunction

    function logic [127:0] random_flit();
      logic [127:0] data;
      for (int i = 0; i < 4; i++)
        data[32*i +: 32] = $urandom;
      return data;
    endfunction

    function void push_flit(int port, logic [127:0] data, bit last);
      build_stream[port].push_back({last, data});
    endfunction

    // Fills a packet out to its length with random flits, which the design must discard
    function void push_tail(int port, int flits);
      for (int i = 1; i < flits; i++)
        push_flit(port, random_flit(), i == flits - 1);
    endfunction

    function void put_config(int port, int new_capacity, int new_k, bit new_drop, bit batch_start, int flits = 1);
      logic [127:0] control;
      config_t setting;
      control = random_flit();
      control[1:0] = 2'd2;
      control[15:4] = 12'(new_capacity);
      control[18:16] = 3'(new_k - 1);
      control[19] = new_drop;
      control[20] = batch_start;
      push_flit(port, control, flits == 1);
      push_tail(port, flits);
      if (port == 0) begin
        setting.capacity = 12'(new_capacity);
        setting.k = 4'(new_k);
        setting.drop = new_drop;
        setting.batch_start = batch_start;
        pending_config.push_back(setting);
      end
    endfunction

    // Configuration reaches the walk just before slice 0's next token or bubble
    function void round_boundary();
      if (position % PORTS != 0)
        return;
      while (pending_config.size() != 0) begin
        config_t setting;
        setting = pending_config.pop_front();
        capacity = int'(setting.capacity);
        k = int'(setting.k);
        drop = setting.drop;
        if (setting.batch_start) begin
          for (int e = 0; e < EXPERTS; e++)
            count[e] = 0;
          batch_base = position;
          epoch++;
        end
      end
    endfunction

    function void put_bubble(int flits = 1, bit reserved = 1'b0);
      logic [127:0] control;
      int port;
      port = position % PORTS;
      round_boundary();
      control = random_flit();
      control[1:0] = reserved ? 2'd3 : 2'd0;
      push_flit(port, control, flits == 1);
      push_tail(port, flits);
      position++;
    endfunction

    function void put_token(input logic [15:0] scores [EXPERTS], input int flits = TOKEN_FLITS);
      logic [127:0] control;
      logic [127:0] data;
      int port;
      int candidate [CAND_DEPTH];
      int token_index;
      int payload_base;
      int grants;
      int walk_length;
      bit error_bit;

      port = position % PORTS;
      round_boundary();
      control = random_flit();
      control[1:0] = 2'd1;
      push_flit(port, control, flits == 1);

      // score flits
      for (int i = 0; i < 16 && i + 1 < flits; i++) begin
        for (int j = 0; j < 8; j++)
          data[16*j +: 16] = scores[8*i + j];
        push_flit(port, data, i + 2 == flits);
      end

      // a packet that ends among its score flits holds a place and nothing else
      if (flits <= 16) begin
        position++;
        return;
      end

      // payload, cut or padded to 32 flits
      payload_base = payload_store.size();
      for (int i = 0; i < flits - 17; i++) begin
        data = random_flit();
        push_flit(port, data, i == flits - 18);
        if (i < PAYLOAD_FLITS)
          payload_store.push_back(data);
      end
      for (int i = flits - 17; i < PAYLOAD_FLITS; i++)
        payload_store.push_back('0);
      error_bit = flits != TOKEN_FLITS;

      // candidate walk
      rank_scores(scores, candidate);
      token_index = position - batch_base;
      grants = 0;
      walk_length = drop ? k : CAND_DEPTH;
      for (int r = 0; r < walk_length; r++) begin
        int expert;
        expect_t item;
        expert = candidate[r];
        if (count[expert] < capacity) begin
          item.head = {2'(epoch), error_bit, scores[expert], 16'(token_index), 12'(count[expert]), 7'(expert)};
          item.payload_base = payload_base;
          item.epoch = epoch;
          build_expect.push_back(item);
          count[expert]++;
          grants++;
          if (r >= k)
            spare_grants++;
          if (!drop && grants == k)
            break;
        end
      end
      if (grants < k)
        short_walks++;
      if (grants == 0)
        empty_tokens++;
      grants_built += grants;
      tokens_built++;
      position++;
    endfunction

    // INSTALLING BUILT TRAFFIC
    function void install_streams();
      for (int p = 0; p < PORTS; p++) begin
        foreach (build_stream[p][i])
          stream[p].push_back(build_stream[p][i]);
        build_stream[p].delete();
      end
    endfunction

    // The ingress drivers swap these in at the last edge of a core reset
    function void install_restart();
      for (int p = 0; p < PORTS; p++) begin
        restart_stream[p] = build_stream[p];
        restart_pending[p] = 1'b1;
        build_stream[p].delete();
      end
    endfunction

    function bit [24:0] key_of(logic [53:0] head);
      return {head[53:52], head[34:19], head[6:0]};
    endfunction

    function void install_expectations();
      foreach (build_expect[i]) begin
        key_map[key_of(build_expect[i].head)].push_back(records.size());
        if (outstanding.exists(build_expect[i].epoch))
          outstanding[build_expect[i].epoch]++;
        else
          outstanding[build_expect[i].epoch] = 1;
        records.push_back(build_expect[i]);
      end
      build_expect.delete();
    endfunction

    function void clear_expectations();
      records.delete();
      key_map.delete();
      outstanding.delete();
    endfunction

    function int outstanding_total();
      int total;
      total = 0;
      foreach (outstanding[e])
        total += outstanding[e];
      return total;
    endfunction

    function bit streams_empty();
      for (int p = 0; p < PORTS; p++)
        if (stream[p].size() != 0 || restart_pending[p])
          return 1'b0;
      return 1'b1;
    endfunction

    function string head_text(logic [53:0] head);
      return $sformatf("batch %0d token %0d expert %0d slot %0d weight %04h error %0d",
                       head[53:52], head[34:19], head[6:0], head[18:7], head[50:35], head[51]);
    endfunction

    function void report_missing(int limit);
      int shown;
      shown = 0;
      foreach (key_map[key]) begin
        int pending [$];
        pending = key_map[key];
        foreach (pending[i]) begin
          if (shown < limit)
            $display("missing: %s", head_text(records[pending[i]].head));
          shown++;
        end
      end
      if (shown > limit)
        $display("missing: %0d more", shown - limit);
    endfunction

    // FIRST FLIT AFTER A RESET
    function void check_resume(int port, logic [127:0] data);
      if (data[127:54] != '0 || !key_map.exists(key_of(data[53:0])))
        report_error($sformatf("eg%0d first flit after a reset is not an expected descriptor flit: %032h", port, data));
      else if (eg_resend_due[port] && data != eg_resend_head[port])
        report_error($sformatf("eg%0d resumed with %s instead of the cut packet %s",
                               port, head_text(data[53:0]), head_text(eg_resend_head[port][53:0])));
      eg_resuming[port] = 1'b0;
      eg_resend_due[port] = 1'b0;
    endfunction

    // EGRESS PACKET CHECK
    function void check_packet(int port, logic [127:0] flits [33]);
      logic [127:0] head;
      bit [24:0] key;
      int index;
      expect_t item;

      head = flits[0];
      key = key_of(head[53:0]);
      if (head[127:54] != '0)
        report_error($sformatf("eg%0d descriptor flit has unused bits set: %032h", port, head));
      if (int'(head[6:0]) / 16 != port)
        report_error($sformatf("eg%0d carries a descriptor of another slice: %s", port, head_text(head[53:0])));
      if (!key_map.exists(key) || key_map[key].size() == 0) begin
        report_error($sformatf("eg%0d unexpected packet: %s", port, head_text(head[53:0])));
        return;
      end

      index = key_map[key].pop_front();
      if (key_map[key].size() == 0)
        key_map.delete(key);
      item = records[index];
      if (head[53:0] != item.head)
        report_error($sformatf("eg%0d descriptor %s, expected %s", port, head_text(head[53:0]), head_text(item.head)));
      for (int i = 0; i < PAYLOAD_FLITS; i++)
        if (flits[i+1] !== payload_store[item.payload_base + i]) begin
          report_error($sformatf("eg%0d payload flit %0d of %s is %032h, expected %032h",
                                 port, i, head_text(item.head), flits[i+1], payload_store[item.payload_base + i]));
          break;
        end

      // a batch number is reused only once nothing of its previous batch is left
      if (outstanding.exists(item.epoch - 4) && outstanding[item.epoch - 4] != 0)
        report_error($sformatf("eg%0d sent %s while %0d packets of the previous batch %0d were still due",
                               port, head_text(item.head), outstanding[item.epoch - 4], item.epoch % 4));
      outstanding[item.epoch]--;
      if (outstanding[item.epoch] == 0)
        outstanding.delete(item.epoch);
      received++;
    endfunction

  endclass

  bench_state state = new;

endpackage
