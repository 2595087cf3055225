// Feed buffer of one context
module psr_lane_feed_context
  import psr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // arriving word
  input  logic        write,
  input  logic        fd_sop,
  input  logic        fd_eop,
  input  logic        fd_last_sent,
  input  logic [15:0] fd_tag,
  input  logic [15:0] fd_offset,
  input  logic [2:0]  fd_bytes,
  input  logic [63:0] fd_data,

  // head byte
  input  logic        take,
  output logic        head_valid,
  output logic [7:0]  head_byte,
  output logic        head_first,
  output logic        head_last,
  output logic [15:0] head_tag,
  output logic [12:0] head_word_offset,
  output logic [2:0]  head_lead_count,
  output logic [55:0] head_lead_data,

  // credit state
  input  logic        pq_full,
  input  logic        first_released,
  input  logic        send,
  input  logic        send_last,
  output logic        due_normal,
  output logic        due_last,
  output logic        room,
  output logic        busy
);

  localparam int SLOT_BITS = $clog2(CONTEXT_WORDS);

  // word buffer
  logic [63:0] word_data [CONTEXT_WORDS];
  logic        word_sop [CONTEXT_WORDS];
  logic        word_eop [CONTEXT_WORDS];
  logic [2:0]  word_start [CONTEXT_WORDS];
  logic [2:0]  word_end [CONTEXT_WORDS];
  logic [15:0] word_tag [CONTEXT_WORDS];
  logic [12:0] word_offset [CONTEXT_WORDS];

  // pointers and counts
  logic [SLOT_BITS-1:0] write_pointer;
  logic [SLOT_BITS-1:0] read_pointer;
  logic [SLOT_BITS:0]   word_count;
  logic [2:0]           consumed;
  logic [5:0]           unscanned;

  // packet and credit state
  logic       packet_open;
  logic       packet_ended;
  logic       outstanding;
  logic [2:0] pending_first;

  // state after this edge, before its credit
  logic [5:0] unscanned_next;
  logic       open_next;
  logic       ended_next;
  logic       outstanding_next;
  logic [2:0] pending_next;

  logic [2:0]  fd_start;
  logic [2:0]  fd_end;
  logic [3:0]  fd_payload;
  logic [63:0] head_data;
  logic [2:0]  head_index;
  logic        head_done;
  logic        word_free;

  // head position after this edge
  logic [SLOT_BITS-1:0] read_pointer_next;
  logic [2:0]           consumed_next;
  logic [SLOT_BITS-1:0] read_pointer_following;
  logic [2:0]           following_start;
  logic [2:0]           head_index_kept;
  logic [2:0]           head_index_stepped;
  logic [2:0]           head_index_next;

  // byte count before the take
  logic [5:0] unscanned_arrived;
  logic       normal_within;
  logic       normal_within_taken;
  logic       last_within;
  logic       last_within_taken;
  logic       room_within;
  logic       room_within_taken;

  // decode the arriving word
  assign fd_start = fd_sop ? fd_offset[2:0] : 3'd0;

  // fd_bytes of 0 wraps to index 7, which is a full end word
  assign fd_end = fd_eop ? fd_bytes - 3'd1 : 3'd7;

  assign fd_payload = {1'b0, fd_end} - {1'b0, fd_start} + 4'd1;

  // store the word
  always_ff @(posedge clk) begin
    if (write) begin
      word_data[write_pointer] <= fd_data;
      word_sop[write_pointer] <= fd_sop;
      word_eop[write_pointer] <= fd_eop;
      word_start[write_pointer] <= fd_start;
      word_end[write_pointer] <= fd_end;
      word_tag[write_pointer] <= fd_tag;
      word_offset[write_pointer] <= fd_offset[15:3];
    end
  end

  // find the head byte
  assign head_data = word_data[read_pointer];
  assign head_done = head_index == word_end[read_pointer];

  assign head_valid = word_count != '0;
  assign head_byte = head_data[8*head_index +: 8];
  assign head_first = word_sop[read_pointer] & (consumed == 3'd0);
  assign head_last = word_eop[read_pointer] & head_done;
  assign head_tag = word_tag[read_pointer];
  assign head_word_offset = word_offset[read_pointer];
  assign head_lead_count = word_start[read_pointer];
  assign head_lead_data = head_data[55:0];

  assign word_free = take & head_done;

  // next head word and byte
  assign read_pointer_next = word_free ? read_pointer_following : read_pointer;

  always_comb begin
    if (word_free) begin
      consumed_next = 3'd0;
    end else if (take) begin
      consumed_next = consumed + 3'd1;
    end else begin
      consumed_next = consumed;
    end
  end

  // Register the head byte index, which equals word_start[read_pointer] + consumed, because the
  // adder in front of the byte mux and its fanout tree made the class map address late. Every
  // candidate is formed ahead of take, which only selects among them.
  assign read_pointer_following = read_pointer + 1'b1;
  assign following_start = (write & (write_pointer == read_pointer_following)) ? fd_start : word_start[read_pointer_following];
  assign head_index_kept = (write & (write_pointer == read_pointer)) ? fd_start + consumed : head_index;
  assign head_index_stepped = head_index_kept + 3'd1;

  always_comb begin
    if (word_free) begin
      head_index_next = following_start;
    end else if (take) begin
      head_index_next = head_index_stepped;
    end else begin
      head_index_next = head_index_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= (write & (write_pointer == '0)) ? fd_start : word_start[0];
    end else begin
      head_index <= head_index_next;
    end
  end

  // advance pointers and byte counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      word_count <= '0;
      consumed <= 3'd0;
      unscanned <= 6'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end

      read_pointer <= read_pointer_next;
      consumed <= consumed_next;

      word_count <= word_count + (SLOT_BITS + 1)'(write) - (SLOT_BITS + 1)'(word_free);
      unscanned <= unscanned_next;
    end
  end

  // Judge the credits on the state after this edge, so that a credit leaves at the edge that
  // takes the word or byte making it due. This saves the lane one cycle of the credit loop.
  assign unscanned_next = unscanned_arrived - 6'(take);
  assign ended_next = packet_ended | (write & fd_eop & ~fd_last_sent);
  assign outstanding_next = outstanding & ~(write & ~fd_sop);
  assign pending_next = pending_first + 3'(write & fd_sop) - 3'(first_released);

  always_comb begin
    if (write & fd_sop) begin
      open_next = ~fd_eop;
    end else if (write & fd_eop) begin
      open_next = 1'b0;
    end else begin
      open_next = packet_open;
    end
  end

  // Compare the byte count before the take and let take select the result last, because take
  // arrives late from the scan. A take always has a byte behind it, so the count never wraps.
  assign unscanned_arrived = unscanned + (write ? 6'(fd_payload) : 6'd0);
  assign normal_within = unscanned_arrived <= 6'(CREDIT_THRESHOLD_BYTES);
  assign normal_within_taken = unscanned_arrived <= 6'(CREDIT_THRESHOLD_BYTES + 1);
  assign last_within = unscanned_arrived <= 6'(LAST_CREDIT_THRESHOLD_BYTES);
  assign last_within_taken = unscanned_arrived <= 6'(LAST_CREDIT_THRESHOLD_BYTES + 1);
  assign room_within = unscanned_arrived <= 6'(ROOM_THRESHOLD_BYTES);
  assign room_within_taken = unscanned_arrived <= 6'(ROOM_THRESHOLD_BYTES + 1);

  // find due credits
  assign due_normal = open_next & ~outstanding_next & (take ? normal_within_taken : normal_within);
  assign due_last = ended_next & (take ? last_within_taken : last_within) & ~pq_full & (pending_next == 3'd0);

  // Report room for an end word still on its way. The top returns the last credit as it
  // accepts the end word when this is set, and marks the word with fd_last_sent, so the
  // context sends no last credit of its own for it.
  assign room = (take ? room_within_taken : room_within) & ~pq_full & (pending_next == 3'd0);

  // track the packet and its credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_ended <= 1'b0;
      outstanding <= 1'b0;
      pending_first <= 3'd0;
    end else begin
      packet_open <= open_next;
      packet_ended <= ended_next & ~send_last;
      outstanding <= outstanding_next | (send & ~send_last);
      pending_first <= pending_next;
    end
  end

  assign busy = (word_count != '0) | packet_open | packet_ended | (pending_first != 3'd0);

endmodule
