// Collector, egress and hold
module psr_top_collector
  import psr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // lane output words
  input  logic [3:0]       ot_valid,
  input  logic [3:0]       ot_sop,
  input  logic [3:0]       ot_eop,
  input  logic [3:0][15:0] ot_tag,
  input  logic [3:0][15:0] ot_offset,
  input  logic [3:0][2:0]  ot_bytes,
  input  logic [3:0][63:0] ot_data,
  input  logic [3:0][15:0] ot_csum,

  // egress stream
  output logic             eg_valid,
  output logic             eg_sop,
  output logic             eg_eop,
  output logic [15:0]      eg_tag,
  output logic [15:0]      eg_offset,
  output logic [2:0]       eg_bytes,
  output logic [63:0]      eg_data,
  output logic [15:0]      eg_csum,
  input  logic             eg_ready,

  // hold and status
  output logic             hold,
  output logic             hold_delayed,
  output logic             idle,
  input  logic             clear_egress,
  output logic [31:0]      egress_words
);

  localparam int ENTRY_BITS = 114;
  localparam int COUNT_BITS = $clog2(COLLECTOR_DEPTH) + 1;
  localparam logic [COUNT_BITS-1:0] HOLD_LEVEL = COUNT_BITS'(COLLECTOR_DEPTH - HOLD_THRESHOLD);

  logic [3:0]                 push;
  logic [3:0]                 pop;
  logic [3:0][ENTRY_BITS-1:0] entry_in;
  logic [3:0][ENTRY_BITS-1:0] entry_head;
  logic [3:0][COUNT_BITS-1:0] count;
  logic [3:0]                 not_empty;
  logic [3:0]                 nearly_full;
  logic                       grant_found;
  logic [1:0]                 grant;
  logic [3:0]                 grant_select;
  logic [3:0]                 head_pop;
  logic [1:0]                 grant_pointer;
  logic                       take;
  logic [3:0]                 kept_not_empty;
  logic [3:0]                 taken_not_empty;
  logic [2:0]                 kept_grant;
  logic [2:0]                 taken_grant;
  logic                       load;
  logic                       egress_valid;
  logic                       egress_clk;
  logic                       transfer;
  logic [ENTRY_BITS-1:0]      chosen;

  // buffer each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // Take a word only at an edge where its lane's gate is open. A word presented while hold
    // is up stays in the lane's frozen output register and is taken at the edge that reopens
    // the gate, so no word reaches a buffer after the edge that raises hold.
    assign push[lane] = ot_valid[lane] & ~hold;
    assign entry_in[lane] = {
      ot_sop[lane],
      ot_eop[lane],
      ot_tag[lane],
      ot_offset[lane][12:0],
      ot_eop[lane] ? ot_bytes[lane] : 3'd0,
      ot_eop[lane] ? ot_csum[lane] : 16'd0,
      ot_data[lane]
    };

    psr_top_lane_buffer #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (COLLECTOR_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (push[lane]),
      .push_data (entry_in[lane]),
      .push_context (ot_offset[lane][13]),
      .pop       (pop[lane]),
      .head_pop  (head_pop[lane]),
      .head      (entry_head[lane]),
      .count     (count[lane])
    );

    assign not_empty[lane] = count[lane] != '0;
    // Judge the count with this cycle's push and without its pop, so that hold sets at the
    // edge that takes a buffer past the level and keeps eg_ready out of the path.
    assign nearly_full[lane] = count[lane] + COUNT_BITS'(push[lane]) > HOLD_LEVEL;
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

  // check the hold headroom
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (count[lane] <= HOLD_LEVEL + COUNT_BITS'(1));
      end
    end
  end

  // raise hold before a buffer fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_delayed <= 1'b0;
    end else begin
      hold <= |nearly_full;
      hold_delayed <= hold;
    end
  end

  // Pick a lane round robin. The result is {found, lane}: the first lane at or after the
  // pointer whose buffer holds a word; with none, the pointer itself and found low.
  function automatic logic [2:0] arbitrate(input logic [3:0] ready, input logic [1:0] pointer);
    logic [7:0] ready_twice;
    logic [3:0] ready_rotated;

    ready_twice = {ready, ready};
    ready_rotated = ready_twice[{1'b0, pointer} +: 4];
    arbitrate = {1'b0, pointer};
    for (int k = 3; k >= 0; k--) begin
      if (ready_rotated[k]) begin
        arbitrate = {1'b1, pointer + 2'(k)};
      end
    end
  endfunction

  // The grant is registered: each cycle the arbiter decides from the buffers' next fill state
  // and the next pointer, so that the registered grant equals the decision the buffers' present
  // state calls for, and the paths into the egress registers start at a register instead of at
  // the buffer counts. Both outcomes of this cycle's transfer are decided ahead, and the late
  // eg_ready picks one of them at the end.
  assign load = ~egress_valid | eg_ready;
  assign take = load & grant_found;

  for (genvar lane = 0; lane < 4; lane++) begin : g_next
    assign kept_not_empty[lane] = push[lane] | not_empty[lane];
    assign taken_not_empty[lane] = push[lane] | (grant == 2'(lane) ? count[lane] > COUNT_BITS'(1) : not_empty[lane]);
  end

  assign kept_grant = arbitrate(kept_not_empty, grant_pointer);
  assign taken_grant = arbitrate(taken_not_empty, grant + 2'd1);

  // Keep the grant once more one-hot, found or not, for the head registers' clock gates alone.
  function automatic logic [3:0] select_of(input logic [2:0] decision);
    select_of = decision[2] ? 4'(1) << decision[1:0] : 4'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= 2'd0;
      grant_found <= 1'b0;
      grant <= 2'd0;
      grant_select <= 4'd0;
    end else if (take) begin
      grant_pointer <= grant + 2'd1;
      {grant_found, grant} <= taken_grant;
      grant_select <= select_of(taken_grant);
    end else begin
      {grant_found, grant} <= kept_grant;
      grant_select <= select_of(kept_grant);
    end
  end

  // check that the registered grant is the decision of the buffers' present state
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ({grant_found, grant} == arbitrate(not_empty, grant_pointer));
      assert (grant_select == select_of({grant_found, grant}));
    end
  end

  assign chosen = entry_head[grant];

  always_comb begin
    pop = 4'd0;
    pop[grant] = take;
  end

  // Give each head gate a pop of its own from grant_select, so that eg_ready reaches the gate
  // through two gates and not through the buffer tree of pop, which drives the pool's state.
  assign head_pop = grant_select & {4{load}};

  // Clock the egress word through a gate so that eg_ready, which arrives late
  // in the cycle, drives one enable pin instead of every register bit.
  psr_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (egress_clk)
  );

  // load the egress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
    end else if (load) begin
      egress_valid <= grant_found;
    end
  end

  always_ff @(posedge egress_clk) begin
    if (!rst_n) begin
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
      eg_tag <= 16'd0;
      eg_offset <= 16'd0;
      eg_bytes <= 3'd0;
      eg_csum <= 16'd0;
      eg_data <= 64'd0;
    end else begin
      eg_sop <= chosen[113];
      eg_eop <= chosen[112];
      eg_tag <= chosen[111:96];
      eg_offset <= {3'd0, chosen[95:83]};
      eg_bytes <= chosen[82:80];
      eg_csum <= chosen[79:64];
      eg_data <= chosen[63:0];
    end
  end

  assign eg_valid = egress_valid & rst_n;

  // Count a transfer one cycle late to keep eg_ready out of the counter's carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= 1'b0;
    end else begin
      transfer <= eg_valid & eg_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_words <= 32'd0;
    end else if (clear_egress) begin
      egress_words <= 32'd0;
    end else if (transfer) begin
      egress_words <= egress_words + 32'd1;
    end
  end

  assign idle = ~(|not_empty) & ~egress_valid;

endmodule
