// Credit return by tag
module psr_top_credit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold_delayed,

  // lane credits
  input  logic [3:0]       cr_valid,
  input  logic [3:0]       cr_context,
  input  logic [3:0]       cr_last,

  // last credits from the ingress
  input  logic             early_valid,
  input  logic [2:0]       early_context,
  input  logic [15:0]      early_tag,

  // context map
  input  logic [7:0][15:0] context_tag,

  // credit port
  output logic             ig_cr_valid,
  output logic             ig_cr_last,
  output logic [15:0]      ig_cr_tag,

  // credit sent, for the map
  output logic             sent_valid,
  output logic [2:0]       sent_context,
  output logic             sent_last,
  output logic             idle
);

  logic [7:0]       pending;
  logic [7:0]       pending_last;
  logic [3:0]       arrive_lane;
  logic [7:0]       arrive;
  logic [15:0]      pending_twice;
  logic [7:0]       pending_rotated;
  logic [2:0]       pending_step;
  logic             pending_found;
  logic [2:0]       pending_grant;
  logic [7:0]       pending_mask;
  logic [2:0]       grant_pointer;
  logic [3:0]       lane_grant;
  logic             lane_found;
  logic [1:0]       lane_pointer;
  logic [2:0]       arrival_context;
  logic [7:0]       arrival_mask;
  logic [7:0]       early;
  logic             early_direct;
  logic [3:0][15:0] arrival_tag;
  logic [15:0]      chosen_tag;
  logic             chosen_last;
  logic [2:0]       chosen_context;
  logic             credit_valid;

  // take lane credits from cycles when their registers were clocked
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      arrive_lane[lane] = cr_valid[lane] & ~hold_delayed;
      arrive[lane] = arrive_lane[lane] & ~cr_context[lane];
      arrive[lane + 4] = arrive_lane[lane] & cr_context[lane];
      arrival_tag[lane] = cr_context[lane] ? context_tag[lane + 4] : context_tag[lane];
    end
  end

  // pick a pending credit round robin
  assign pending_twice = {pending, pending};
  assign pending_rotated = pending_twice[{1'b0, grant_pointer} +: 8];

  always_comb begin
    pending_step = 3'd0;
    pending_found = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (pending_rotated[k]) begin
        pending_step = k[2:0];
        pending_found = 1'b1;
      end
    end
  end

  assign pending_grant = grant_pointer + pending_step;

  // Send a new lane credit straight through only when none is pending, and
  // choose it among at most four lanes, which keeps the path from the lane
  // pins to the credit register short.
  always_comb begin
    lane_grant = 4'd0;
    lane_found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!lane_found && arrive_lane[2'(lane_pointer + k[1:0])]) begin
        lane_grant[2'(lane_pointer + k[1:0])] = 1'b1;
        lane_found = 1'b1;
      end
    end
  end

  always_comb begin
    arrival_context = 3'd0;
    chosen_tag = 16'd0;
    chosen_last = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_grant[lane]) begin
        arrival_context = {cr_context[lane], lane[1:0]};
        chosen_tag = arrival_tag[lane];
        chosen_last = cr_last[lane];
      end
    end

    chosen_context = arrival_context;
    if (early_direct) begin
      chosen_context = early_context;
      chosen_tag = early_tag;
      chosen_last = 1'b1;
    end
    if (pending_found) begin
      chosen_context = pending_grant;
      chosen_tag = context_tag[pending_grant];
      chosen_last = pending_last[pending_grant];
    end
  end

  // send an early last credit straight through only when nothing else goes
  assign early_direct = early_valid & ~pending_found & ~lane_found;

  always_comb begin
    early = 8'd0;
    early[early_context] = early_valid & ~early_direct;
  end

  always_comb begin
    pending_mask = 8'd0;
    pending_mask[pending_grant] = pending_found;
    arrival_mask = 8'd0;
    arrival_mask[arrival_context] = lane_found & ~pending_found;
  end

  // keep what is not sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
      grant_pointer <= 3'd0;
      lane_pointer <= 2'd0;
    end else begin
      pending <= (pending & ~pending_mask) | (arrive & ~arrival_mask) | early;

      if (pending_found) begin
        grant_pointer <= pending_grant + 3'd1;
      end

      if (lane_found && !pending_found) begin
        lane_pointer <= arrival_context[1:0] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (arrive[i]) begin
        pending_last[i] <= cr_last[i % 4];
      end else if (early[i]) begin
        pending_last[i] <= 1'b1;
      end
    end
  end

  // register the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= pending_found | lane_found | early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_context <= 3'd0;
      sent_last <= 1'b0;
      ig_cr_tag <= 16'd0;
    end else if (pending_found || lane_found || early_valid) begin
      sent_context <= chosen_context;
      sent_last <= chosen_last;
      ig_cr_tag <= chosen_tag;
    end
  end

  assign ig_cr_valid = credit_valid & rst_n;
  assign ig_cr_last = sent_last & credit_valid;
  assign sent_valid = credit_valid;
  assign idle = ~(|pending) & ~credit_valid;

  // Judge only once reset has acted, because a simulation from random register values
  // starts in any state. The flag is for the checks alone and has no load in the netlist.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check one credit per context at a time
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|(arrive & pending)));
      assert (!(early_valid && (arrive[early_context] || pending[early_context])));
    end
  end

endmodule
