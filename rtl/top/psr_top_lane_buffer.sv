// Collector lane buffer
module psr_top_lane_buffer #(
  parameter int WIDTH = 114,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        entry_clk;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  // Gate each entry's clock with its write, because an enable mux on every
  // entry bit would cost as much as the entry itself.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    psr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == i[POINTER_BITS-1:0]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Keep the head in a register, so that the egress path starts at a register instead of at
  // the read pointer and the entry multiplexer. The head takes the word being written when
  // the buffer is empty, and otherwise the entry behind it when a word leaves. Its clock is
  // gated like the entries' so that pop, which follows eg_ready late in the cycle, drives one
  // enable pin instead of every head bit.
  logic             empty;
  logic             head_load;
  logic             head_clk;
  logic [WIDTH-1:0] head_next;

  assign empty = count == '0;
  assign head_load = pop || (push && empty);
  assign head_next = empty || (push && write_pointer == read_pointer + 1'b1) ? push_data : entry[read_pointer + 1'b1];

  psr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  // Judge only once reset has acted, because a simulation from random register values
  // starts in any state. The flag is for the checks alone and has no load in the netlist.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check overflow and the head register
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == DEPTH[POINTER_BITS:0]));
      assert (!(pop && count == '0));
      assert (count == '0 || head == entry[read_pointer]);
    end
  end

endmodule
