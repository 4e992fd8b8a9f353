// Four-entry queue of candidate queue beats from one slice, with a registered ready.
module tdr_alloc_queue #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // STATE
  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       fill;
  logic             push;

  assign push       = in_valid & in_ready;
  assign head_valid = (fill != 3'd0);
  assign head_data  = entry[read_ptr];

  // POINTERS AND READY
  // Ready looks at the fill level before this cycle's pop, so it never
  // depends on the allocator step and a beat can always be taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      fill      <= 3'd0;
      in_ready  <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(push);
      read_ptr  <= read_ptr + 2'(pop);
      fill      <= fill + 3'(push) - 3'(pop);
      in_ready  <= (fill + 3'(push)) < 3'd4;
    end
  end

  // STORAGE
  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    tdr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_ptr == 2'(i))),
      .test_mode (test_mode),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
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

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      no_overflow: assert (!push || fill < 3'd4);
      no_underflow: assert (!pop || fill != 3'd0);
    end
  end

endmodule
