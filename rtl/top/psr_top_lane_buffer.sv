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

  // The oldest word is held in the head register and the others in DEPTH - 1 entries,
  // so the buffer holds DEPTH words.
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

  logic [WIDTH-1:0]        entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [ENTRIES-1:0]      entry_clk;
  logic                    empty;
  logic                    single;
  logic                    entry_write;
  logic                    entry_keep;
  logic                    entry_read;
  logic [ENTRIES-1:0]      read_select;
  logic                    direct;
  logic [COUNT_BITS-1:0]   count_next;

  assign empty = count == '0;
  assign single = count == COUNT_BITS'(1);

  // A word goes into the entries unless the buffer is empty. It stays there unless the
  // only word leaves in the same cycle, when it becomes the head at once.
  assign entry_write = push && !empty;
  assign entry_keep = entry_write && !(single && pop);
  assign entry_read = pop && !empty && !single;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // Pointers and count. The head's multiplexer takes its selects from registers: the read
  // pointer one-hot in read_select, and in direct whether the buffer holds at most one word,
  // so that no decoder of the pointer or the count stands in front of the 114 bits' fan-out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
      direct <= 1'b1;
    end else begin
      if (entry_keep) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end

      if (entry_read) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end

      count <= count_next;
      direct <= count_next <= COUNT_BITS'(1);
    end
  end

  // Gate each entry's clock with its write, because an enable mux on every
  // entry bit would cost as much as the entry itself. The write does not wait for
  // pop: a word that becomes the head at once leaves a copy in a free entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    psr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && write_pointer == i[POINTER_BITS-1:0]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Keep the head in a register, so that the egress path starts at a register. The head
  // takes the word being written when the buffer is empty or holds one word, and otherwise
  // the oldest entry when a word leaves. Its clock is gated so that pop, which follows
  // eg_ready late in the cycle, drives one enable pin instead of every head bit.
  logic             head_load;
  logic             head_clk;
  logic [WIDTH-1:0] head_next;

  assign head_load = pop || (push && empty);
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest |= entry[i] & {WIDTH{read_select[i]}};
    end
  end

  assign head_next = direct ? push_data : oldest;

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

  // Keep a reference copy of the words for the checks alone, and compare the head with it.
  logic [WIDTH-1:0]        reference [DEPTH];
  logic [$clog2(DEPTH)-1:0] reference_read;
  logic [$clog2(DEPTH)-1:0] reference_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_read <= '0;
      reference_write <= '0;
    end else begin
      if (push) begin
        reference[reference_write] <= push_data;
        reference_write <= reference_write + 1'b1;
      end

      if (pop) begin
        reference_read <= reference_read + 1'b1;
      end
    end
  end

  // check overflow, the entries in use and the head
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == DEPTH[COUNT_BITS-1:0]));
      assert (!(pop && count == '0));
      assert ((write_pointer + (write_pointer < read_pointer ? POINTER_BITS'(ENTRIES) : '0) - read_pointer)
              == (count <= COUNT_BITS'(1) || count == DEPTH[COUNT_BITS-1:0] ? '0 : POINTER_BITS'(count - COUNT_BITS'(1))));
      assert (count == '0 || head == reference[reference_read]);
      assert (read_select == ENTRIES'(1) << read_pointer);
      assert (direct == (empty || single));
    end
  end

endmodule
