// Lane back part
module psr_lane_back
  import psr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           sc_valid,
  input  logic                           sc_context,
  input  logic [7:0]                     sc_byte,
  input  logic                           sc_first,
  input  logic                           sc_last,
  input  logic [15:0]                    sc_tag,
  input  logic [12:0]                    sc_word_offset,
  input  logic [2:0]                     sc_lead_count,
  input  logic [55:0]                    sc_lead_data,
  input  logic                           sc_match_text,
  input  logic                           sc_match_binary,
  input  logic [5:0]                     sc_pattern_text,
  input  logic [5:0]                     sc_pattern_binary,
  input  logic [PATTERNS*LENGTH_BITS-1:0] length_text,
  input  logic [PATTERNS*LENGTH_BITS-1:0] length_binary,

  output logic [1:0]                     pq_full,
  output logic                           busy,

  output logic                           rq_valid,
  output logic                           rq_set,
  output logic                           rq_context,
  output logic [5:0]                     rq_record,
  output logic [2:0]                     rq_word,
  output logic [SPAN_BITS-1:0]           rq_span,

  input  logic                           rp_valid,
  input  logic                           rp_set,
  input  logic                           rp_context,
  input  logic [2:0]                     rp_word,
  input  logic [SPAN_BITS-1:0]           rp_span,
  input  logic [63:0]                    rp_data,

  output logic                           ot_valid,
  output logic                           ot_sop,
  output logic                           ot_eop,
  output logic [15:0]                    ot_tag,
  output logic [15:0]                    ot_offset,
  output logic [2:0]                     ot_bytes,
  output logic [63:0]                    ot_data,
  output logic [15:0]                    ot_csum,

  output logic                           ev_kept_text,
  output logic                           ev_kept_binary,
  output logic [1:0]                     ev_overlap,
  output logic [1:0]                     ev_late,
  output logic                           ev_packet
);

  localparam int ROW_BITS = $clog2(RING_BYTES) - 3;
  localparam int INDEX_BITS = $clog2(PACKET_QUEUE_DEPTH);

  // Alternate context slots
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Decision outputs
  logic                     write_valid;
  logic                     write_context;
  logic [7:0]               write_byte;
  logic                     write_last;
  logic                     finish_valid;
  logic                     finish_context;
  logic [INDEX_BITS-1:0]    finish_packet;
  logic [15:0]              finish_sum;
  logic                     push_text;
  logic                     push_binary;
  logic                     push_context;
  logic [INDEX_BITS-1:0]    push_packet;
  logic [POSITION_BITS-1:0] text_start;
  logic [LENGTH_BITS-1:0]   text_length;
  logic [5:0]               text_pattern;
  logic [POSITION_BITS-1:0] binary_start;
  logic [LENGTH_BITS-1:0]   binary_length;
  logic [5:0]               binary_pattern;
  logic [1:0]               overlap_count;
  logic [1:0]               late_count;
  logic [3:0]               span_full;

  // Line outputs
  logic [POSITION_BITS-1:0] write_position [2];
  logic [POSITION_BITS-1:0] release_position [2];
  logic                     release_now [2];
  logic [INDEX_BITS-1:0]    current_packet [2];
  logic                     word_ready [2];
  logic [63:0]              word_data [2];
  logic [15:0]              word_tag [2];
  logic [12:0]              word_offset [2];
  logic                     word_sop [2];
  logic                     word_eop [2];
  logic [2:0]               word_bytes [2];
  logic [15:0]              word_csum [2];
  logic                     line_busy [2];

  // Record path outputs
  logic                     lookup_set;
  logic                     lookup_context;
  logic [SPAN_BITS-1:0]     lookup_span;
  logic [POSITION_BITS-1:0] lookup_start;
  logic [LENGTH_BITS-1:0]   lookup_length;
  logic [INDEX_BITS-1:0]    lookup_packet;
  logic                     retire;
  logic [7:0]               record_write [2];
  logic [8*ROW_BITS-1:0]    record_row;
  logic [63:0]              record_data;
  logic                     mark_valid [2];
  logic [INDEX_BITS-1:0]    mark_packet;
  logic                     late_word;
  logic                     record_busy;
  logic                     spans_busy;

  // Match decision
  psr_lane_back_decide u_decide (
    .clk               (clk),
    .rst_n             (rst_n),
    .sc_valid          (sc_valid),
    .sc_context        (sc_context),
    .sc_byte           (sc_byte),
    .sc_first          (sc_first),
    .sc_last           (sc_last),
    .sc_lead_parity    (sc_lead_count[0]),
    .sc_match_text     (sc_match_text),
    .sc_match_binary   (sc_match_binary),
    .sc_pattern_text   (sc_pattern_text),
    .sc_pattern_binary (sc_pattern_binary),
    .length_text       (length_text),
    .length_binary     (length_binary),
    .write_position0   (write_position[0]),
    .write_position1   (write_position[1]),
    .current_packet0   (current_packet[0]),
    .current_packet1   (current_packet[1]),
    .span_full         (span_full),
    .write_valid       (write_valid),
    .write_context     (write_context),
    .write_byte        (write_byte),
    .write_last        (write_last),
    .finish_valid      (finish_valid),
    .finish_context    (finish_context),
    .finish_packet     (finish_packet),
    .finish_sum        (finish_sum),
    .push_text         (push_text),
    .push_binary       (push_binary),
    .push_context      (push_context),
    .push_packet       (push_packet),
    .text_start        (text_start),
    .text_length       (text_length),
    .text_pattern      (text_pattern),
    .binary_start      (binary_start),
    .binary_length     (binary_length),
    .binary_pattern    (binary_pattern),
    .overlap_count     (overlap_count),
    .late_count        (late_count)
  );

  // Span queues and fetch
  psr_lane_back_spans u_spans (
    .clk               (clk),
    .rst_n             (rst_n),
    .push_text         (push_text),
    .push_binary       (push_binary),
    .push_context      (push_context),
    .push_packet       (push_packet),
    .text_start        (text_start),
    .text_length       (text_length),
    .text_pattern      (text_pattern),
    .binary_start      (binary_start),
    .binary_length     (binary_length),
    .binary_pattern    (binary_pattern),
    .span_full         (span_full),
    .release_position0 (release_position[0]),
    .release_position1 (release_position[1]),
    .rq_valid          (rq_valid),
    .rq_set            (rq_set),
    .rq_context        (rq_context),
    .rq_record         (rq_record),
    .rq_word           (rq_word),
    .rq_span           (rq_span),
    .lookup_set        (lookup_set),
    .lookup_context    (lookup_context),
    .lookup_span       (lookup_span),
    .lookup_start      (lookup_start),
    .lookup_length     (lookup_length),
    .lookup_packet     (lookup_packet),
    .retire            (retire),
    .busy              (spans_busy)
  );

  // Record word write
  psr_lane_back_record u_record (
    .clk               (clk),
    .rst_n             (rst_n),
    .rp_valid          (rp_valid),
    .rp_set            (rp_set),
    .rp_context        (rp_context),
    .rp_word           (rp_word),
    .rp_span           (rp_span),
    .rp_data           (rp_data),
    .lookup_set        (lookup_set),
    .lookup_context    (lookup_context),
    .lookup_span       (lookup_span),
    .lookup_start      (lookup_start),
    .lookup_length     (lookup_length),
    .lookup_packet     (lookup_packet),
    .retire            (retire),
    .release_position0 (release_position[0]),
    .release_position1 (release_position[1]),
    .release_now0      (release_now[0]),
    .release_now1      (release_now[1]),
    .write_position0   (write_position[0]),
    .write_position1   (write_position[1]),
    .record_write0     (record_write[0]),
    .record_write1     (record_write[1]),
    .record_row        (record_row),
    .record_data       (record_data),
    .mark_valid0       (mark_valid[0]),
    .mark_valid1       (mark_valid[1]),
    .mark_packet       (mark_packet),
    .late              (late_word),
    .busy              (record_busy)
  );

  // Delay lines
  for (genvar c = 0; c < 2; c++) begin : g_line
    psr_lane_back_line u_line (
      .clk               (clk),
      .rst_n             (rst_n),
      .slot              (phase == 1'(c)),
      .start_valid       (sc_valid && sc_first && sc_context == 1'(c)),
      .start_tag         (sc_tag),
      .start_word_offset (sc_word_offset),
      .start_lead_count  (sc_lead_count),
      .start_lead_data   (sc_lead_data),
      .write_valid       (write_valid && write_context == 1'(c)),
      .write_byte        (write_byte),
      .write_last        (write_last),
      .sum_valid         (finish_valid && finish_context == 1'(c)),
      .sum_packet        (finish_packet),
      .sum_value         (finish_sum),
      .record_write      (record_write[c]),
      .record_row        (record_row),
      .record_data       (record_data),
      .mark_valid        (mark_valid[c]),
      .mark_packet       (mark_packet),
      .write_position    (write_position[c]),
      .release_position  (release_position[c]),
      .release_now       (release_now[c]),
      .current_packet    (current_packet[c]),
      .word_ready        (word_ready[c]),
      .word_data         (word_data[c]),
      .word_tag          (word_tag[c]),
      .word_offset       (word_offset[c]),
      .word_sop          (word_sop[c]),
      .word_eop          (word_eop[c]),
      .word_bytes        (word_bytes[c]),
      .word_csum         (word_csum[c]),
      .pq_full           (pq_full[c]),
      .busy              (line_busy[c])
    );
  end

  // Output register
  psr_lane_back_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_ready0  (word_ready[0]),
    .word_data0   (word_data[0]),
    .word_tag0    (word_tag[0]),
    .word_offset0 (word_offset[0]),
    .word_sop0    (word_sop[0]),
    .word_eop0    (word_eop[0]),
    .word_bytes0  (word_bytes[0]),
    .word_csum0   (word_csum[0]),
    .word_ready1  (word_ready[1]),
    .word_data1   (word_data[1]),
    .word_tag1    (word_tag[1]),
    .word_offset1 (word_offset[1]),
    .word_sop1    (word_sop[1]),
    .word_eop1    (word_eop[1]),
    .word_bytes1  (word_bytes[1]),
    .word_csum1   (word_csum[1]),
    .ot_valid     (ot_valid),
    .ot_sop       (ot_sop),
    .ot_eop       (ot_eop),
    .ot_tag       (ot_tag),
    .ot_offset    (ot_offset),
    .ot_bytes     (ot_bytes),
    .ot_data      (ot_data),
    .ot_csum      (ot_csum),
    .ev_packet    (ev_packet)
  );

  // Event pulses
  psr_lane_back_events u_events (
    .clk            (clk),
    .rst_n          (rst_n),
    .kept_text      (push_text),
    .kept_binary    (push_binary),
    .overlap_count  (overlap_count),
    .late_count     (late_count),
    .late_word      (late_word),
    .ev_kept_text   (ev_kept_text),
    .ev_kept_binary (ev_kept_binary),
    .ev_overlap     (ev_overlap),
    .ev_late        (ev_late)
  );

  // Report busy
  // The scanned byte and the response in their input registers are counted
  // here, so busy has no gap between the front and the back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= sc_valid || write_valid || finish_valid || push_text || push_binary || rp_valid || line_busy[0] || line_busy[1] || spans_busy || record_busy || ot_valid;
    end
  end

endmodule
