// Lane feed buffers and credits
module psr_lane_feed (
  input  logic        clk,
  input  logic        rst_n,

  // feed words
  input  logic        fd_valid,
  input  logic        fd_context,
  input  logic        fd_sop,
  input  logic        fd_eop,
  input  logic        fd_last_sent,
  input  logic [15:0] fd_tag,
  input  logic [15:0] fd_offset,
  input  logic [2:0]  fd_bytes,
  input  logic [63:0] fd_data,

  // byte pick for the slot context
  input  logic        pick_context,
  input  logic        pick_take,
  output logic        pick_valid,
  output logic [7:0]  pick_byte,
  output logic        pick_first,
  output logic        pick_last,
  output logic [15:0] pick_tag,
  output logic [12:0] pick_word_offset,
  output logic [2:0]  pick_lead_count,
  output logic [55:0] pick_lead_data,

  // packet queue state
  input  logic [1:0]  first_delivered,
  input  logic [1:0]  pq_full,

  // credits
  output logic        cr_valid,
  output logic        cr_context,
  output logic        cr_last,
  output logic [1:0]  cr_room,

  output logic        busy
);

  // per-context head bytes
  logic [1:0]  head_valid;
  logic [7:0]  head_byte [2];
  logic [1:0]  head_first;
  logic [1:0]  head_last;
  logic [15:0] head_tag [2];
  logic [12:0] head_word_offset [2];
  logic [2:0]  head_lead_count [2];
  logic [55:0] head_lead_data [2];

  // credit state
  logic [1:0] write;
  logic [1:0] take;
  logic [1:0] due_normal;
  logic [1:0] due_last;
  logic [1:0] room;
  logic [1:0] send;
  logic [1:0] send_last;
  logic [1:0] context_busy;
  logic [1:0] delivered_delay1;
  logic [1:0] delivered_delay2;
  logic [1:0] delivered_delay3;

  // steer words and picks to the contexts
  assign write[0] = fd_valid & ~fd_context;
  assign write[1] = fd_valid & fd_context;
  assign take[0] = pick_take & ~pick_context;
  assign take[1] = pick_take & pick_context;

  for (genvar c = 0; c < 2; c++) begin : g_context
    psr_lane_feed_context u_context (
      .clk              (clk),
      .rst_n            (rst_n),
      .write            (write[c]),
      .fd_sop           (fd_sop),
      .fd_eop           (fd_eop),
      .fd_last_sent     (fd_last_sent),
      .fd_tag           (fd_tag),
      .fd_offset        (fd_offset),
      .fd_bytes         (fd_bytes),
      .fd_data          (fd_data),
      .take             (take[c]),
      .head_valid       (head_valid[c]),
      .head_byte        (head_byte[c]),
      .head_first       (head_first[c]),
      .head_last        (head_last[c]),
      .head_tag         (head_tag[c]),
      .head_word_offset (head_word_offset[c]),
      .head_lead_count  (head_lead_count[c]),
      .head_lead_data   (head_lead_data[c]),
      .pq_full          (pq_full[c]),
      .first_released   (delivered_delay3[c]),
      .send             (send[c]),
      .send_last        (send_last[c]),
      .due_normal       (due_normal[c]),
      .due_last         (due_last[c]),
      .room             (room[c]),
      .busy             (context_busy[c])
    );
  end

  // present the head byte of the slot context
  assign pick_valid = pick_context ? head_valid[1] : head_valid[0];
  assign pick_byte = pick_context ? head_byte[1] : head_byte[0];
  assign pick_first = pick_context ? head_first[1] : head_first[0];
  assign pick_last = pick_context ? head_last[1] : head_last[0];
  assign pick_tag = pick_context ? head_tag[1] : head_tag[0];
  assign pick_word_offset = pick_context ? head_word_offset[1] : head_word_offset[0];
  assign pick_lead_count = pick_context ? head_lead_count[1] : head_lead_count[0];
  assign pick_lead_data = pick_context ? head_lead_data[1] : head_lead_data[0];

  // Count a packet as pending until three cycles after its first byte leaves, so that pq_full
  // already includes it. The last credit waits for no pending packet, which keeps the context
  // buffer within its four words when short packets follow each other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_delay1 <= 2'd0;
      delivered_delay2 <= 2'd0;
      delivered_delay3 <= 2'd0;
    end else begin
      delivered_delay1 <= first_delivered;
      delivered_delay2 <= delivered_delay1;
      delivered_delay3 <= delivered_delay2;
    end
  end

  // send one credit a cycle, context 0 first
  assign send[0] = due_normal[0] | due_last[0];
  assign send[1] = (due_normal[1] | due_last[1]) & ~send[0];
  assign send_last = send & due_last;

  // register the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
      cr_context <= 1'b0;
      cr_last <= 1'b0;
      cr_room <= 2'd0;
    end else begin
      cr_valid <= |send;
      cr_context <= send[1];
      cr_last <= |send_last;
      cr_room <= room;
    end
  end

  assign busy = (|context_busy) | cr_valid;

endmodule
