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
  input  logic                   push_context,
  input  logic                   pop,
  input  logic                   head_pop,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  // The word that leaves next is held in the head register and the others in DEPTH - 1
  // entries, so the buffer holds DEPTH words. The entries form a pool. Each keeps its
  // context and its rank among that context's entries, so that every context's words leave
  // in order while the lane's two contexts take turns.
  localparam int ENTRIES = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;
  localparam int RANK_BITS = $clog2(ENTRIES);

  logic [WIDTH-1:0]         entry [ENTRIES];
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_context;
  logic [RANK_BITS-1:0]     entry_rank [ENTRIES];
  logic [RANK_BITS:0]       pool_count [2];
  logic [ENTRIES-1:0]       entry_clk;
  logic [ENTRIES-1:0]       write_select;
  logic [ENTRIES-1:0]       load_select;
  logic                     head_context;
  logic                     load_context;
  logic                     empty;
  logic                     single;
  logic                     entry_write;
  logic                     direct;
  logic [COUNT_BITS-1:0]    count_next;

  assign empty = count == '0;
  assign single = count == COUNT_BITS'(1);

  // A word goes into the lowest free entry unless the buffer is empty. It stays there unless
  // the only word leaves in the same cycle, when it becomes the head at once.
  assign entry_write = push && !empty;

  always_comb begin
    write_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        write_select = ENTRIES'(1) << i;
      end
    end
  end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign load_context = |(entry_context & load_select);

  // Work out the pool's next state for both outcomes of pop, which follows eg_ready late in
  // the cycle, and let pop pick one at the end. The select of the next head load is
  // registered, so that no decoder stands in front of the 114 bits' fan-out.
  logic [ENTRIES-1:0]   valid_next [2];
  logic [ENTRIES-1:0]   context_next [2];
  logic [RANK_BITS-1:0] rank_next [2][ENTRIES];
  logic [RANK_BITS:0]   pool_count_next [2][2];
  logic                 head_context_next [2];
  logic [ENTRIES-1:0]   load_select_next [2];

  always_comb begin
    for (int popped = 0; popped < 2; popped++) begin
      logic               keep;
      logic               read;
      logic [ENTRIES-1:0] added;
      logic [RANK_BITS:0] remaining [2];
      logic [ENTRIES-1:0] first [2];
      logic               prefer;

      keep = entry_write && !(single && popped == 1);
      read = popped == 1 && !empty && !single;
      added = keep ? write_select : '0;

      // take the head's entry out and close up the ranks of its context
      for (int side = 0; side < 2; side++) begin
        remaining[side] = pool_count[side] - (RANK_BITS + 1)'(read && load_context == side[0]);
        pool_count_next[popped][side] = remaining[side] + (RANK_BITS + 1)'(keep && push_context == side[0]);
      end

      valid_next[popped] = (entry_valid & ~(read ? load_select : '0)) | added;
      context_next[popped] = (entry_context & ~added) | (added & {ENTRIES{push_context}});

      for (int i = 0; i < ENTRIES; i++) begin
        if (added[i]) begin
          rank_next[popped][i] = RANK_BITS'(remaining[push_context]);
        end else if (read && entry_context[i] == load_context && entry_rank[i] != '0) begin
          rank_next[popped][i] = entry_rank[i] - 1'b1;
        end else begin
          rank_next[popped][i] = entry_rank[i];
        end
      end

      if (popped == 1 || (push && empty)) begin
        head_context_next[popped] = direct ? push_context : load_context;
      end else begin
        head_context_next[popped] = head_context;
      end

      // after the head's word leaves, take the other context's oldest word if one waits
      for (int side = 0; side < 2; side++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          first[side][i] = valid_next[popped][i] && context_next[popped][i] == side[0] && rank_next[popped][i] == '0;
        end
      end

      prefer = ~head_context_next[popped];
      load_select_next[popped] = pool_count_next[popped][prefer] != '0 ? first[prefer] : first[~prefer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      direct <= 1'b1;
      entry_valid <= '0;
      entry_context <= '0;
      head_context <= 1'b0;
      load_select <= '0;
      pool_count[0] <= '0;
      pool_count[1] <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_rank[i] <= '0;
      end
    end else begin
      count <= count_next;
      direct <= count_next <= COUNT_BITS'(1);
      entry_valid <= valid_next[pop];
      entry_context <= context_next[pop];
      head_context <= head_context_next[pop];
      load_select <= load_select_next[pop];
      pool_count[0] <= pool_count_next[pop][0];
      pool_count[1] <= pool_count_next[pop][1];
      for (int i = 0; i < ENTRIES; i++) begin
        entry_rank[i] <= rank_next[pop][i];
      end
    end
  end

  // Gate each entry's clock with its write, because an enable mux on every
  // entry bit would cost as much as the entry itself. The write does not wait for
  // pop: a word that becomes the head at once leaves a copy in a free entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    psr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && write_select[i]),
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
  // the selected entry when a word leaves. Its clock is gated so that pop, which follows
  // eg_ready late in the cycle, drives one enable pin instead of every head bit.
  logic             head_load;
  logic             head_clk;
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] selected;

  assign head_load = head_pop || (push && empty);

  always_comb begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected |= entry[i] & {WIDTH{load_select[i]}};
    end
  end

  assign head_next = direct ? push_data : selected;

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

  // Keep a reference copy of each context's words for the checks alone.
  logic [WIDTH-1:0]         reference [2][2 ** $clog2(DEPTH)];
  logic [$clog2(DEPTH)-1:0] reference_read [2];
  logic [$clog2(DEPTH)-1:0] reference_write [2];
  logic [COUNT_BITS-1:0]    reference_count [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int side = 0; side < 2; side++) begin
        reference_read[side] <= '0;
        reference_write[side] <= '0;
        reference_count[side] <= '0;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        logic pushed;
        logic popped;

        pushed = push && push_context == side[0];
        popped = pop && head_context == side[0];
        if (pushed) begin
          reference[side][reference_write[side]] <= push_data;
          reference_write[side] <= reference_write[side] + 1'b1;
        end

        if (popped) begin
          reference_read[side] <= reference_read[side] + 1'b1;
        end

        reference_count[side] <= reference_count[side] + COUNT_BITS'(pushed) - COUNT_BITS'(popped);
      end
    end
  end

  // Check overflow, the pool, the head's order within its context and the turns. After a
  // word leaves, the head must come from the other context whenever one of its words waits.
  logic other_waiting;

  assign other_waiting = |(entry_valid & (entry_context ^ {ENTRIES{head_context}}));

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == DEPTH[COUNT_BITS-1:0]));
      assert (!(pop && count == '0));
      assert (count == reference_count[0] + reference_count[1]);
      assert ($countones(entry_valid) == (empty ? 0 : int'(count) - 1));
      assert (count == '0 || head == reference[head_context][reference_read[head_context]]);
      assert (reference_count[head_context] != '0 || count == '0);
      assert (count <= COUNT_BITS'(1) || ($onehot(load_select) && (load_select & ~entry_valid) == '0));
      assert (count == DEPTH[COUNT_BITS-1:0] || ($onehot(write_select) && (write_select & entry_valid) == '0));
      assert (int'(pool_count[0]) + int'(pool_count[1]) == $countones(entry_valid));
      assert (load_select == '0 || entry_rank[$clog2(load_select)] == '0);
      assert (!(pop && !empty && !single && other_waiting) || load_context != head_context);
      assert (direct == (empty || single));
      assert (head_pop == pop);
    end
  end

endmodule
