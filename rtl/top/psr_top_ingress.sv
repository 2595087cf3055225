// Ingress and distributor
module psr_top_ingress
  import psr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             hold,
  input  logic             session_open,
  input  logic             session_stopping,

  // ingress stream
  input  logic             ig_valid,
  input  logic             ig_sop,
  input  logic             ig_eop,
  input  logic [15:0]      ig_tag,
  input  logic [15:0]      ig_offset,
  input  logic [2:0]       ig_bytes,
  input  logic [63:0]      ig_data,
  output logic             ig_ready,

  // credits sent
  input  logic             credit_sent,
  input  logic [2:0]       credit_context,
  input  logic             credit_last,

  // room for an early last credit, by context
  input  logic [7:0]       lane_room,
  output logic             early_valid,
  output logic [2:0]       early_context,

  // words for the lanes
  output logic [3:0]       forward_valid,
  output logic             forward_context,
  output logic             forward_sop,
  output logic             forward_eop,
  output logic             forward_last_sent,
  output logic [15:0]      forward_tag,
  output logic [15:0]      forward_offset,
  output logic [2:0]       forward_bytes,
  output logic [63:0]      forward_data,

  // context map
  output logic [7:0][15:0] context_tag,
  output logic             contexts_free,
  output logic             ingress_empty,

  // counters
  input  logic             clear_accepted,
  input  logic             clear_refused,
  input  logic             clear_errors,
  output logic [31:0]      starts_accepted,
  output logic [31:0]      starts_refused,
  output logic [31:0]      protocol_errors
);

  // ingress register
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [15:0] in_tag;
  logic [15:0] in_offset;
  logic [2:0]  in_bytes;
  logic [63:0] in_data;

  // context map
  logic [7:0]  context_busy;
  logic [7:0]  context_open;
  logic [7:0]  context_outstanding;
  logic [2:0]  free_pointer;

  // lookup and checks
  logic [7:0]  tag_hit;
  logic [7:0]  open_hit;
  logic [2:0]  hit_context;
  logic        hit_outstanding;
  logic [3:0]  end_bytes;
  logic        no_payload;
  logic [15:0] free_twice;
  logic [7:0]  free_rotated;
  logic [2:0]  free_step;
  logic        free_found;
  logic [2:0]  free_context;
  logic        judge;
  logic        start_refused;
  logic        start_accepted;
  logic        word_accepted;
  logic        word_error;
  logic        early_fits;
  logic        early_last;
  logic [2:0]  target_context;
  logic [3:0]  judged_valid;
  logic [3:0]  held_valid;
  logic        held_context;
  logic        held_early;
  logic        accept;
  logic        word_clk;

  // accept a word
  assign ig_ready = session_open & ~hold & rst_n;
  assign accept = ig_valid & ig_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // Clock the word through a gate so that ig_valid, which arrives late in the
  // cycle, drives one enable pin instead of every register bit.
  psr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    in_sop <= ig_sop;
    in_eop <= ig_eop;
    in_tag <= ig_tag;
    in_offset <= ig_offset;
    in_bytes <= ig_bytes;
    in_data <= ig_data;
  end

  // match the tag
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tag_hit[i] = context_busy[i] & (context_tag[i] == in_tag);
    end
  end

  assign open_hit = tag_hit & context_open;
  assign hit_outstanding = |(open_hit & context_outstanding);

  // Encode the busy context of the tag, which stays busy until the last credit goes, so a
  // held end word still finds it for its early last credit.
  always_comb begin
    hit_context = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (tag_hit[i]) begin
        hit_context = i[2:0];
      end
    end
  end

  // check a single-word packet for payload
  assign end_bytes = (in_bytes == 3'd0) ? 4'd8 : {1'b0, in_bytes};
  assign no_payload = in_eop & (end_bytes <= {1'b0, in_offset[2:0]});

  // pick the first free context at or after the pointer
  assign free_twice = {~context_busy, ~context_busy};
  assign free_rotated = free_twice[{1'b0, free_pointer} +: 8];

  always_comb begin
    free_step = 3'd0;
    free_found = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (free_rotated[k]) begin
        free_step = k[2:0];
        free_found = 1'b1;
      end
    end
  end

  assign free_context = free_pointer + free_step;

  // Judge the word in the cycle after its transfer whatever hold does, because the map,
  // the session and the credits keep moving while hold delays the forward.
  assign judge = in_valid;
  assign start_refused = in_sop & session_stopping;
  assign start_accepted = in_sop & ~session_stopping & ~(|tag_hit) & ~no_payload & free_found;
  assign word_accepted = ~in_sop & hit_outstanding;
  assign word_error = in_sop ? (~session_stopping & ~start_accepted) : ~hit_outstanding;
  assign target_context = in_sop ? free_context : hit_context;

  // Return the last credit with the end word itself where its lane reports room, which
  // saves the end word's trip through the lane and the lane's credit back to the top. The
  // credit leaves with the forward, so the context is freed only once the end word is in
  // the feed register, ahead of any later start word. An end word of more bytes than the
  // room level leaves below the last-credit threshold waits for the lane's own last credit,
  // so that the next start word finds no more bytes ahead than that threshold allows.
  assign early_fits = end_bytes <= 4'(LAST_CREDIT_THRESHOLD_BYTES - ROOM_THRESHOLD_BYTES);
  assign early_last = ~in_sop & in_eop & hit_outstanding & lane_room[hit_context] & early_fits;
  assign early_valid = ~hold & ((judge & early_last) | held_early);
  assign early_context = hit_context;

  // forward to the lane
  always_comb begin
    judged_valid = 4'd0;
    if (judge && (start_accepted || word_accepted)) begin
      judged_valid[target_context[1:0]] = 1'b1;
    end
  end

  // Keep the decision while hold blocks the feed, and forward it from these registers
  // once hold drops, since the map has already moved on. The word itself waits in the
  // ingress register, which takes no new word until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 4'd0;
      held_early <= 1'b0;
    end else begin
      held_valid <= hold ? forward_valid : 4'd0;
      held_early <= hold & forward_last_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (judge) begin
      held_context <= target_context[2];
    end
  end

  assign forward_valid = judged_valid | held_valid;
  assign forward_context = judge ? target_context[2] : held_context;
  assign forward_sop = in_sop;
  assign forward_eop = in_eop;
  assign forward_last_sent = judge ? early_last : held_early;
  assign forward_tag = in_tag;
  assign forward_offset = in_offset;
  assign forward_bytes = in_bytes;
  assign forward_data = in_data;

  // update the context map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_busy <= 8'd0;
      context_open <= 8'd0;
      context_outstanding <= 8'd0;
      free_pointer <= 3'd0;
    end else begin
      if (judge && start_accepted) begin
        context_busy[free_context] <= 1'b1;
        context_open[free_context] <= ~in_eop;
        context_outstanding[free_context] <= 1'b0;
        free_pointer <= free_context + 3'd1;
      end

      if (judge && word_accepted) begin
        context_outstanding[hit_context] <= 1'b0;
        if (in_eop) begin
          context_open[hit_context] <= 1'b0;
        end
      end

      if (credit_sent && credit_last) begin
        context_busy[credit_context] <= 1'b0;
        context_open[credit_context] <= 1'b0;
        context_outstanding[credit_context] <= 1'b0;
      end

      if (credit_sent && !credit_last) begin
        context_outstanding[credit_context] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (judge && start_accepted) begin
      context_tag[free_context] <= in_tag;
    end
  end

  assign contexts_free = ~(|context_busy);
  assign ingress_empty = ~in_valid & ~(|held_valid);

  // count starts and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starts_accepted <= 32'd0;
      starts_refused <= 32'd0;
      protocol_errors <= 32'd0;
    end else begin
      if (clear_accepted) begin
        starts_accepted <= 32'd0;
      end else if (judge && start_accepted) begin
        starts_accepted <= starts_accepted + 32'd1;
      end

      if (clear_refused) begin
        starts_refused <= 32'd0;
      end else if (judge && start_refused) begin
        starts_refused <= starts_refused + 32'd1;
      end

      if (clear_errors) begin
        protocol_errors <= 32'd0;
      end else if (judge && word_error) begin
        protocol_errors <= protocol_errors + 32'd1;
      end
    end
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

  // check credits against the map
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(credit_sent && !context_busy[credit_context]));
      assert (!(credit_sent && !credit_last && context_open[credit_context] == 1'b0));
    end
  end

endmodule
