// Span queues and fetch scheduler
module psr_lane_back_spans
  import psr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(PACKET_QUEUE_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     push_text,
  input  logic                     push_binary,
  input  logic                     push_context,
  input  logic [INDEX_BITS-1:0]    push_packet,
  input  logic [POSITION_BITS-1:0] text_start,
  input  logic [LENGTH_BITS-1:0]   text_length,
  input  logic [5:0]               text_pattern,
  input  logic [POSITION_BITS-1:0] binary_start,
  input  logic [LENGTH_BITS-1:0]   binary_length,
  input  logic [5:0]               binary_pattern,
  output logic [3:0]               span_full,

  input  logic [POSITION_BITS-1:0] release_position0,
  input  logic [POSITION_BITS-1:0] release_position1,

  output logic                     rq_valid,
  output logic                     rq_set,
  output logic                     rq_context,
  output logic [5:0]               rq_record,
  output logic [2:0]               rq_word,
  output logic [SPAN_BITS-1:0]     rq_span,

  input  logic                     lookup_set,
  input  logic                     lookup_context,
  input  logic [SPAN_BITS-1:0]     lookup_span,
  output logic [POSITION_BITS-1:0] lookup_start,
  output logic [LENGTH_BITS-1:0]   lookup_length,
  output logic [INDEX_BITS-1:0]    lookup_packet,
  input  logic                     retire,

  output logic                     busy
);

  localparam int QUEUES = 4;
  localparam int POINTER_BITS = SPAN_BITS + 1;
  localparam int REQUEST_GAP = 3;

  // Span entries, queue index {set, context}
  logic [POSITION_BITS-1:0] start [QUEUES][SPAN_QUEUE_DEPTH];
  logic [LENGTH_BITS-1:0]   length [QUEUES][SPAN_QUEUE_DEPTH];
  logic [5:0]               pattern [QUEUES][SPAN_QUEUE_DEPTH];
  logic [INDEX_BITS-1:0]    packet [QUEUES][SPAN_QUEUE_DEPTH];

  logic [POINTER_BITS-1:0]  write_pointer [QUEUES];
  logic [POINTER_BITS-1:0]  request_pointer [QUEUES];
  logic [POINTER_BITS-1:0]  retire_pointer [QUEUES];
  logic [2:0]               next_word [QUEUES];

  logic [1:0]               push_queue_text;
  logic [1:0]               push_queue_binary;
  logic [1:0]               retire_queue;

  assign push_queue_text = {1'b0, push_context};
  assign push_queue_binary = {1'b1, push_context};
  assign retire_queue = {lookup_set, lookup_context};

  // Flag full queues
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      span_full[queue] = write_pointer[queue] - retire_pointer[queue] == POINTER_BITS'(SPAN_QUEUE_DEPTH);
    end
  end

  // Write pushed spans
  always_ff @(posedge clk) begin
    if (push_text) begin
      start[push_queue_text][write_pointer[push_queue_text][SPAN_BITS-1:0]] <= text_start;
      length[push_queue_text][write_pointer[push_queue_text][SPAN_BITS-1:0]] <= text_length;
      pattern[push_queue_text][write_pointer[push_queue_text][SPAN_BITS-1:0]] <= text_pattern;
      packet[push_queue_text][write_pointer[push_queue_text][SPAN_BITS-1:0]] <= push_packet;
    end
    if (push_binary) begin
      start[push_queue_binary][write_pointer[push_queue_binary][SPAN_BITS-1:0]] <= binary_start;
      length[push_queue_binary][write_pointer[push_queue_binary][SPAN_BITS-1:0]] <= binary_length;
      pattern[push_queue_binary][write_pointer[push_queue_binary][SPAN_BITS-1:0]] <= binary_pattern;
      packet[push_queue_binary][write_pointer[push_queue_binary][SPAN_BITS-1:0]] <= push_packet;
    end
  end

  // Find the earliest deadline of each set
  // Urgency is the first replaced position less the release position of
  // the span's context, compared signed so that a word already behind the
  // release goes first. The comparison is registered to shorten the
  // request path, so the order follows a new head word one cycle late,
  // which never changes the word that a request carries.
  logic                     pending [QUEUES];
  logic [SPAN_BITS-1:0]     head [QUEUES];
  logic [POSITION_BITS-1:0] deadline [QUEUES];
  logic [POSITION_BITS-1:0] urgency [QUEUES];
  logic                     last_word [QUEUES];
  logic                     earlier [2];
  logic                     choose [2];
  logic                     want [2];
  logic [1:0]               chosen [2];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      pending[queue] = request_pointer[queue] != write_pointer[queue];
      head[queue] = request_pointer[queue][SPAN_BITS-1:0];
      if (next_word[queue] == 3'd0) begin
        deadline[queue] = start[queue][head[queue]];
      end else begin
        deadline[queue] = start[queue][head[queue]] + POSITION_BITS'({next_word[queue], 3'b000}) - POSITION_BITS'(1);
      end
      urgency[queue] = deadline[queue] - (queue % 2 == 1 ? release_position1 : release_position0);
      last_word[queue] = next_word[queue] == length[queue][head[queue]][LENGTH_BITS-1:3];
    end
    for (int set = 0; set < 2; set++) begin
      choose[set] = pending[2*set + 1] && (!pending[2*set] || earlier[set]);
      want[set] = pending[2*set] || pending[2*set + 1];
      chosen[set] = {1'(set), choose[set]};
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      earlier[set] <= $signed(urgency[2*set + 1]) < $signed(urgency[2*set]);
    end
  end

  // Space requests of each set
  // Text wins a shared cycle, and binary follows in the next one.
  logic [1:0] gap [2];
  logic       issue_text;
  logic       issue_binary;
  logic [1:0] issue_queue;

  assign issue_text = want[0] && gap[0] == 2'd0;
  assign issue_binary = want[1] && gap[1] == 2'd0 && !issue_text;
  assign issue_queue = issue_text ? chosen[0] : chosen[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap[0] <= '0;
      gap[1] <= '0;
    end else begin
      gap[0] <= issue_text ? 2'(REQUEST_GAP) : gap[0] - 2'(gap[0] != 2'd0);
      gap[1] <= issue_binary ? 2'(REQUEST_GAP) : gap[1] - 2'(gap[1] != 2'd0);
    end
  end

  // Issue request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_set <= 1'b0;
      rq_context <= 1'b0;
      rq_record <= '0;
      rq_word <= '0;
      rq_span <= '0;
    end else begin
      rq_valid <= issue_text || issue_binary;
      rq_set <= issue_binary;
      rq_context <= (issue_text || issue_binary) && issue_queue[0];
      rq_record <= (issue_text || issue_binary) ? pattern[issue_queue][head[issue_queue]] : '0;
      rq_word <= (issue_text || issue_binary) ? next_word[issue_queue] : '0;
      rq_span <= (issue_text || issue_binary) ? head[issue_queue] : '0;
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (!rst_n) begin
        write_pointer[queue] <= '0;
        request_pointer[queue] <= '0;
        retire_pointer[queue] <= '0;
        next_word[queue] <= '0;
      end else begin
        if ((push_text && push_queue_text == 2'(queue)) || (push_binary && push_queue_binary == 2'(queue))) begin
          write_pointer[queue] <= write_pointer[queue] + POINTER_BITS'(1);
        end
        if ((issue_text || issue_binary) && issue_queue == 2'(queue)) begin
          if (last_word[queue]) begin
            request_pointer[queue] <= request_pointer[queue] + POINTER_BITS'(1);
            next_word[queue] <= '0;
          end else begin
            next_word[queue] <= next_word[queue] + 3'd1;
          end
        end
        if (retire && retire_queue == 2'(queue)) begin
          retire_pointer[queue] <= retire_pointer[queue] + POINTER_BITS'(1);
        end
      end
    end
  end

  // Look up span of a response
  assign lookup_start = start[retire_queue][lookup_span];
  assign lookup_length = length[retire_queue][lookup_span];
  assign lookup_packet = packet[retire_queue][lookup_span];

  // Report held spans
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= write_pointer[0] != retire_pointer[0] || write_pointer[1] != retire_pointer[1] || write_pointer[2] != retire_pointer[2] || write_pointer[3] != retire_pointer[3] || push_text || push_binary;
    end
  end

endmodule
