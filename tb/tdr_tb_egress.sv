// Egress port monitor standing in for the expert engines of one slice.
module tdr_tb_egress #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         closed,
  input  logic         valid,
  input  logic [127:0] data,
  input  logic         last,
  input  logic         ready,        // as the design sees it
  output logic         ready_wish
);

  import tdr_tb_pkg::*;

  bit           armed = 1'b0;
  bit           offered = 1'b0;     // a flit was shown and not taken at the previous edge
  logic [127:0] offered_data = '0;
  logic         offered_last = 1'b0;
  int           stall = 0;
  logic [127:0] flits [33];

  initial begin
    ready_wish = 1'b0;
    state.eg_count[PORT] = 0;
    state.eg_packets[PORT] = 0;
    state.eg_resuming[PORT] = 1'b0;
    state.eg_resend_due[PORT] = 1'b0;
  end

  always @(posedge clk) begin
    if (state.eg_paused) begin
      state.eg_count[PORT] = 0;
      offered = 1'b0;
    end else if (closed) begin
      if (armed && valid)
        state.report_error($sformatf("eg%0d_valid high while the egress is in reset", PORT));
      armed = 1'b1;

      // the engine drops a packet that a reset cut, and expects it again from its descriptor flit
      if (state.eg_count[PORT] != 0) begin
        state.eg_cut_packets++;
        state.eg_resend_due[PORT] = 1'b1;
        state.eg_resend_head[PORT] = flits[0];
      end
      state.eg_resuming[PORT] = 1'b1;
      state.eg_count[PORT] = 0;
      offered = 1'b0;
    end else if (armed) begin
      if (offered && !valid)
        state.report_error($sformatf("eg%0d withdrew a flit before it was taken", PORT));
      else if (offered && !state.eg_data_free && !(data == offered_data && last == offered_last))
        state.report_error($sformatf("eg%0d changed a flit before it was taken", PORT));

      if (valid && ready) begin
        if (state.eg_resuming[PORT])
          state.check_resume(PORT, data);
        flits[state.eg_count[PORT]] = data;
        state.last_activity = $realtime;
        state.last_egress_time = $realtime;
        if (state.eg_count[PORT] == 32) begin
          if (!last)
            state.report_error($sformatf("eg%0d flit 33 of a packet without eg_last", PORT));
          else begin
            state.check_packet(PORT, flits);
            state.eg_packets[PORT]++;
          end
          state.eg_count[PORT] = 0;
        end else if (last) begin
          state.report_error($sformatf("eg%0d eg_last on flit %0d of a packet", PORT, state.eg_count[PORT] + 1));
          state.eg_count[PORT] = 0;
        end else begin
          state.eg_count[PORT]++;
        end
      end

      offered = valid && !ready;
      offered_data = data;
      offered_last = last;
    end

    // ready pattern
    if (stall != 0) begin
      stall--;
      ready_wish <= 1'b0;
    end else if (state.eg_stall_permille != 0 && $urandom_range(999) < state.eg_stall_permille) begin
      stall = $urandom_range(state.eg_stall_max, 1);
      ready_wish <= 1'b0;
    end else begin
      ready_wish <= $urandom_range(99) < state.eg_ready_percent;
    end
  end

endmodule
