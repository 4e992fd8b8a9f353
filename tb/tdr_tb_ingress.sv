// Ingress port driver that plays one port's queue and checks that the port stays closed in reset.
module tdr_tb_ingress #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         closed,
  input  logic         reopening,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] data,
  output logic         last
);

  import tdr_tb_pkg::*;

  bit armed = 1'b0;

  initial begin
    valid = 1'b0;
    data = '0;
    last = 1'b0;
  end

  always @(posedge clk) begin
    bit taken;
    bit hold;
    bit first_access;

    // handshake at this edge
    taken = armed && !closed && valid && ready;
    if (closed && armed && ready)
      state.report_error($sformatf("ig%0d_ready high while the ingress is in reset", PORT));
    if (closed)
      armed = 1'b1;
    if (taken) begin
      flit_t flit;
      flit = state.stream[PORT].pop_front();
      state.ingress_in_packet[PORT] = !flit[128];
      if (flit[128])
        state.ingress_packets++;
      state.last_activity = $realtime;
      state.last_ingress_time = $realtime;
      state.port_flits[PORT]++;
      state.port_time[PORT] = $realtime;
      if (state.first_ingress_time < 0.0)
        state.first_ingress_time = $realtime;
    end

    // A flit held across a core reset is withdrawn here, and the new stream starts in the first cycle after
    hold = valid && !taken && !state.ingress_stopped;
    first_access = 1'b0;
    if (reopening) begin
      first_access = 1'b1;
      if (state.restart_pending[PORT]) begin
        state.stream[PORT] = state.restart_stream[PORT];
        state.restart_stream[PORT].delete();
        state.restart_pending[PORT] = 1'b0;
        state.ingress_in_packet[PORT] = 1'b0;
        hold = 1'b0;
      end
    end

    // next flit
    if (hold) begin
      valid <= 1'b1;
    end else if (armed && (!closed || reopening) && !state.ingress_stopped && state.stream[PORT].size() != 0
                 && (first_access || $urandom_range(99) >= state.ingress_gap_percent)) begin
      valid <= 1'b1;
      data <= state.stream[PORT][0][127:0];
      last <= state.stream[PORT][0][128];
    end else begin
      valid <= 1'b0;
    end
  end

endmodule
