// Lane partition
module psr_lane
  import psr_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [1:0]  lane_id,

  // test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // feed
  input  logic        fd_valid,
  input  logic        fd_context,
  input  logic        fd_sop,
  input  logic        fd_eop,
  input  logic        fd_last_sent,
  input  logic [15:0] fd_tag,
  input  logic [15:0] fd_offset,
  input  logic [2:0]  fd_bytes,
  input  logic [63:0] fd_data,

  // credits
  output logic        cr_valid,
  output logic        cr_context,
  output logic        cr_last,
  output logic [1:0]  cr_room,

  // fetch requests
  output logic        rq_valid,
  output logic        rq_set,
  output logic        rq_context,
  output logic [5:0]  rq_record,
  output logic [2:0]  rq_word,
  output logic [SPAN_BITS-1:0] rq_span,

  // replacement data
  input  logic        rp_valid,
  input  logic        rp_set,
  input  logic        rp_context,
  input  logic [2:0]  rp_word,
  input  logic [SPAN_BITS-1:0] rp_span,
  input  logic [63:0] rp_data,

  // output words
  output logic        ot_valid,
  output logic        ot_sop,
  output logic        ot_eop,
  output logic [15:0] ot_tag,
  output logic [15:0] ot_offset,
  output logic [2:0]  ot_bytes,
  output logic [63:0] ot_data,
  output logic [15:0] ot_csum,

  // register bus
  input  logic        cf_valid,
  input  logic        cf_write,
  input  logic [12:0] cf_addr,
  input  logic [15:0] cf_wdata,
  output logic [15:0] cf_rdata,
  output logic        cf_done,
  output logic        ev_busy,

  // feedthrough, inner to outer
  input  logic        fti_fd_valid,
  input  logic        fti_fd_context,
  input  logic        fti_fd_sop,
  input  logic        fti_fd_eop,
  input  logic        fti_fd_last_sent,
  input  logic [15:0] fti_fd_tag,
  input  logic [15:0] fti_fd_offset,
  input  logic [2:0]  fti_fd_bytes,
  input  logic [63:0] fti_fd_data,
  input  logic        fti_rp_valid,
  input  logic        fti_rp_set,
  input  logic        fti_rp_context,
  input  logic [2:0]  fti_rp_word,
  input  logic [SPAN_BITS-1:0] fti_rp_span,
  input  logic [63:0] fti_rp_data,
  input  logic        fti_cf_valid,
  input  logic        fti_cf_write,
  input  logic [12:0] fti_cf_addr,
  input  logic [15:0] fti_cf_wdata,
  output logic        fto_fd_valid,
  output logic        fto_fd_context,
  output logic        fto_fd_sop,
  output logic        fto_fd_eop,
  output logic        fto_fd_last_sent,
  output logic [15:0] fto_fd_tag,
  output logic [15:0] fto_fd_offset,
  output logic [2:0]  fto_fd_bytes,
  output logic [63:0] fto_fd_data,
  output logic        fto_rp_valid,
  output logic        fto_rp_set,
  output logic        fto_rp_context,
  output logic [2:0]  fto_rp_word,
  output logic [SPAN_BITS-1:0] fto_rp_span,
  output logic [63:0] fto_rp_data,
  output logic        fto_cf_valid,
  output logic        fto_cf_write,
  output logic [12:0] fto_cf_addr,
  output logic [15:0] fto_cf_wdata,

  // feedthrough, outer to inner
  input  logic        fti_cr_valid,
  input  logic        fti_cr_context,
  input  logic        fti_cr_last,
  input  logic [1:0]  fti_cr_room,
  input  logic        fti_rq_valid,
  input  logic        fti_rq_set,
  input  logic        fti_rq_context,
  input  logic [5:0]  fti_rq_record,
  input  logic [2:0]  fti_rq_word,
  input  logic [SPAN_BITS-1:0] fti_rq_span,
  input  logic        fti_ot_valid,
  input  logic        fti_ot_sop,
  input  logic        fti_ot_eop,
  input  logic [15:0] fti_ot_tag,
  input  logic [15:0] fti_ot_offset,
  input  logic [2:0]  fti_ot_bytes,
  input  logic [63:0] fti_ot_data,
  input  logic [15:0] fti_ot_csum,
  input  logic [15:0] fti_cf_rdata,
  input  logic        fti_cf_done,
  input  logic        fti_ev_busy,
  output logic        fto_cr_valid,
  output logic        fto_cr_context,
  output logic        fto_cr_last,
  output logic [1:0]  fto_cr_room,
  output logic        fto_rq_valid,
  output logic        fto_rq_set,
  output logic        fto_rq_context,
  output logic [5:0]  fto_rq_record,
  output logic [2:0]  fto_rq_word,
  output logic [SPAN_BITS-1:0] fto_rq_span,
  output logic        fto_ot_valid,
  output logic        fto_ot_sop,
  output logic        fto_ot_eop,
  output logic [15:0] fto_ot_tag,
  output logic [15:0] fto_ot_offset,
  output logic [2:0]  fto_ot_bytes,
  output logic [63:0] fto_ot_data,
  output logic [15:0] fto_ot_csum,
  output logic [15:0] fto_cf_rdata,
  output logic        fto_cf_done,
  output logic        fto_ev_busy
);

  logic        traffic_clk;
  logic        config_clk;
  logic        config_enable;

  // feed to scan
  logic        pick_context;
  logic        pick_take;
  logic        pick_valid;
  logic [7:0]  pick_byte;
  logic        pick_first;
  logic        pick_last;
  logic [15:0] pick_tag;
  logic [12:0] pick_word_offset;
  logic [2:0]  pick_lead_count;
  logic [55:0] pick_lead_data;
  logic [1:0]  first_delivered;
  logic [1:0]  pq_full;
  logic        feed_busy;

  // class map and automata
  logic        class_read;
  logic [7:0]  class_address;
  logic        class_replay;
  logic [15:0] class_replay_value;
  logic [15:0] class_value;
  logic        issue;
  logic        issue_first;
  logic        entry_live;
  logic [15:0] text_entry;
  logic        text_parity_error;
  logic        text_match;
  logic [5:0]  text_pattern;
  logic [15:0] binary_entry;
  logic        binary_parity_error;
  logic        binary_match;
  logic [5:0]  binary_pattern;
  logic        scan_busy;

  // scan to back
  logic        sc_valid;
  logic        sc_context;
  logic [7:0]  sc_byte;
  logic        sc_first;
  logic        sc_last;
  logic [15:0] sc_tag;
  logic [12:0] sc_word_offset;
  logic [2:0]  sc_lead_count;
  logic [55:0] sc_lead_data;
  logic        sc_match_text;
  logic        sc_match_binary;
  logic [5:0]  sc_pattern_text;
  logic [5:0]  sc_pattern_binary;
  logic        back_busy;

  // events
  logic        kept_text_event;
  logic        kept_binary_event;
  logic [1:0]  overlap_event;
  logic [1:0]  late_event;
  logic        packet_event;
  logic        parity_text_event;
  logic        parity_binary_event;

  // table access and configuration
  logic        table_setup;
  logic        table_access;
  logic        table_write;
  logic        table_text;
  logic        table_binary;
  logic        table_class;
  logic [10:0] table_address;
  logic [15:0] table_data;
  logic [PATTERNS*LENGTH_BITS-1:0] length_text;
  logic [PATTERNS*LENGTH_BITS-1:0] length_binary;
  logic [3:0]  width_text;
  logic [3:0]  width_binary;

  // gate the traffic branch with hold
  psr_clock_gate u_traffic_gate (
    .clk         (core_clk),
    .enable      (~hold),
    .test_enable (test_mode),
    .gated_clk   (traffic_clk)
  );

  // gate the configuration registers
  psr_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // buffer the feed words and return credits
  psr_lane_feed u_feed (
    .clk              (traffic_clk),
    .rst_n            (rst_n),
    .fd_valid         (fd_valid),
    .fd_context       (fd_context),
    .fd_sop           (fd_sop),
    .fd_eop           (fd_eop),
    .fd_last_sent     (fd_last_sent),
    .fd_tag           (fd_tag),
    .fd_offset        (fd_offset),
    .fd_bytes         (fd_bytes),
    .fd_data          (fd_data),
    .pick_context     (pick_context),
    .pick_take        (pick_take),
    .pick_valid       (pick_valid),
    .pick_byte        (pick_byte),
    .pick_first       (pick_first),
    .pick_last        (pick_last),
    .pick_tag         (pick_tag),
    .pick_word_offset (pick_word_offset),
    .pick_lead_count  (pick_lead_count),
    .pick_lead_data   (pick_lead_data),
    .first_delivered  (first_delivered),
    .pq_full          (pq_full),
    .cr_valid         (cr_valid),
    .cr_context       (cr_context),
    .cr_last          (cr_last),
    .cr_room          (cr_room),
    .busy             (feed_busy)
  );

  // pick, issue and deliver the payload bytes
  psr_lane_scan u_scan (
    .clk                 (traffic_clk),
    .rst_n               (rst_n),
    .pick_context        (pick_context),
    .pick_take           (pick_take),
    .pick_valid          (pick_valid),
    .pick_byte           (pick_byte),
    .pick_first          (pick_first),
    .pick_last           (pick_last),
    .pick_tag            (pick_tag),
    .pick_word_offset    (pick_word_offset),
    .pick_lead_count     (pick_lead_count),
    .pick_lead_data      (pick_lead_data),
    .class_read          (class_read),
    .class_address       (class_address),
    .class_replay        (class_replay),
    .class_replay_value  (class_replay_value),
    .class_value         (class_value),
    .issue               (issue),
    .issue_first         (issue_first),
    .entry_live          (entry_live),
    .text_parity_error   (text_parity_error),
    .text_match          (text_match),
    .text_pattern        (text_pattern),
    .binary_parity_error (binary_parity_error),
    .binary_match        (binary_match),
    .binary_pattern      (binary_pattern),
    .sc_valid            (sc_valid),
    .sc_context          (sc_context),
    .sc_byte             (sc_byte),
    .sc_first            (sc_first),
    .sc_last             (sc_last),
    .sc_tag              (sc_tag),
    .sc_word_offset      (sc_word_offset),
    .sc_lead_count       (sc_lead_count),
    .sc_lead_data        (sc_lead_data),
    .sc_match_text       (sc_match_text),
    .sc_match_binary     (sc_match_binary),
    .sc_pattern_text     (sc_pattern_text),
    .sc_pattern_binary   (sc_pattern_binary),
    .parity_text_event   (parity_text_event),
    .parity_binary_event (parity_binary_event),
    .first_delivered     (first_delivered),
    .busy                (scan_busy)
  );

  // map each byte to its classes
  psr_lane_classmap u_classmap (
    .clk            (traffic_clk),
    .scan_read      (class_read),
    .scan_address   (class_address),
    .replay         (class_replay),
    .replay_value   (class_replay_value),
    .table_setup    (table_setup),
    .table_access   (table_access),
    .table_selected (table_class),
    .table_write    (table_write),
    .table_address  (table_address[7:0]),
    .table_data     (table_data),
    .class_value    (class_value)
  );

  // run the text automaton
  psr_lane_automaton u_text (
    .clk                (traffic_clk),
    .rst_n              (rst_n),
    .issue              (issue),
    .issue_first        (issue_first),
    .entry_live         (entry_live),
    .class_value        (class_value[7:0]),
    .width              (width_text),
    .table_setup        (table_setup),
    .table_access       (table_access),
    .table_selected     (table_text),
    .table_write        (table_write),
    .table_address_high (table_address[10:8]),
    .table_entry        (table_address[1:0]),
    .table_data         (table_data),
    .entry              (text_entry),
    .parity_error       (text_parity_error),
    .match              (text_match),
    .pattern            (text_pattern)
  );

  // run the binary automaton
  psr_lane_automaton u_binary (
    .clk                (traffic_clk),
    .rst_n              (rst_n),
    .issue              (issue),
    .issue_first        (issue_first),
    .entry_live         (entry_live),
    .class_value        (class_value[15:8]),
    .width              (width_binary),
    .table_setup        (table_setup),
    .table_access       (table_access),
    .table_selected     (table_binary),
    .table_write        (table_write),
    .table_address_high (table_address[10:8]),
    .table_entry        (table_address[1:0]),
    .table_data         (table_data),
    .entry              (binary_entry),
    .parity_error       (binary_parity_error),
    .match              (binary_match),
    .pattern            (binary_pattern)
  );

  // decide, fetch, rewrite and pack
  psr_lane_back u_back (
    .clk               (traffic_clk),
    .rst_n             (rst_n),
    .sc_valid          (sc_valid),
    .sc_context        (sc_context),
    .sc_byte           (sc_byte),
    .sc_first          (sc_first),
    .sc_last           (sc_last),
    .sc_tag            (sc_tag),
    .sc_word_offset    (sc_word_offset),
    .sc_lead_count     (sc_lead_count),
    .sc_lead_data      (sc_lead_data),
    .sc_match_text     (sc_match_text),
    .sc_match_binary   (sc_match_binary),
    .sc_pattern_text   (sc_pattern_text),
    .sc_pattern_binary (sc_pattern_binary),
    .length_text       (length_text),
    .length_binary     (length_binary),
    .pq_full           (pq_full),
    .busy              (back_busy),
    .rq_valid          (rq_valid),
    .rq_set            (rq_set),
    .rq_context        (rq_context),
    .rq_record         (rq_record),
    .rq_word           (rq_word),
    .rq_span           (rq_span),
    .rp_valid          (rp_valid),
    .rp_set            (rp_set),
    .rp_context        (rp_context),
    .rp_word           (rp_word),
    .rp_span           (rp_span),
    .rp_data           (rp_data),
    .ot_valid          (ot_valid),
    .ot_sop            (ot_sop),
    .ot_eop            (ot_eop),
    .ot_tag            (ot_tag),
    .ot_offset         (ot_offset),
    .ot_bytes          (ot_bytes),
    .ot_data           (ot_data),
    .ot_csum           (ot_csum),
    .ev_kept_text      (kept_text_event),
    .ev_kept_binary    (kept_binary_event),
    .ev_overlap        (overlap_event),
    .ev_late           (late_event),
    .ev_packet         (packet_event)
  );

  // serve the register bus on the ungated branch
  psr_lane_registers u_registers (
    .clk                 (core_clk),
    .config_clk          (config_clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .lane_id             (lane_id),
    .busy                (ev_busy),
    .cf_valid            (cf_valid),
    .cf_write            (cf_write),
    .cf_addr             (cf_addr),
    .cf_wdata            (cf_wdata),
    .cf_rdata            (cf_rdata),
    .cf_done             (cf_done),
    .kept_text_event     (kept_text_event),
    .kept_binary_event   (kept_binary_event),
    .overlap_event       (overlap_event),
    .late_event          (late_event),
    .parity_text_event   (parity_text_event),
    .parity_binary_event (parity_binary_event),
    .packet_event        (packet_event),
    .table_setup         (table_setup),
    .table_access        (table_access),
    .table_write         (table_write),
    .table_text          (table_text),
    .table_binary        (table_binary),
    .table_class         (table_class),
    .table_address       (table_address),
    .table_data          (table_data),
    .text_entry          (text_entry),
    .binary_entry        (binary_entry),
    .class_entry         (class_value),
    .config_enable       (config_enable),
    .length_text         (length_text),
    .length_binary       (length_binary),
    .width_text          (width_text),
    .width_binary        (width_binary)
  );

  // register busy on the ungated branch
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_busy <= 1'b0;
    end else begin
      ev_busy <= feed_busy | scan_busy | back_busy;
    end
  end

  // pass the next lane's traffic through
  psr_lane_feedthrough u_feedthrough (
    .traffic_clk    (traffic_clk),
    .clk            (core_clk),
    .rst_n          (rst_n),
    .fti_fd_valid   (fti_fd_valid),
    .fto_fd_valid   (fto_fd_valid),
    .fti_fd_context (fti_fd_context),
    .fto_fd_context (fto_fd_context),
    .fti_fd_sop     (fti_fd_sop),
    .fto_fd_sop     (fto_fd_sop),
    .fti_fd_eop     (fti_fd_eop),
    .fto_fd_eop     (fto_fd_eop),
    .fti_fd_last_sent (fti_fd_last_sent),
    .fto_fd_last_sent (fto_fd_last_sent),
    .fti_fd_tag     (fti_fd_tag),
    .fto_fd_tag     (fto_fd_tag),
    .fti_fd_offset  (fti_fd_offset),
    .fto_fd_offset  (fto_fd_offset),
    .fti_fd_bytes   (fti_fd_bytes),
    .fto_fd_bytes   (fto_fd_bytes),
    .fti_fd_data    (fti_fd_data),
    .fto_fd_data    (fto_fd_data),
    .fti_rp_valid   (fti_rp_valid),
    .fto_rp_valid   (fto_rp_valid),
    .fti_rp_set     (fti_rp_set),
    .fto_rp_set     (fto_rp_set),
    .fti_rp_context (fti_rp_context),
    .fto_rp_context (fto_rp_context),
    .fti_rp_word    (fti_rp_word),
    .fto_rp_word    (fto_rp_word),
    .fti_rp_span    (fti_rp_span),
    .fto_rp_span    (fto_rp_span),
    .fti_rp_data    (fti_rp_data),
    .fto_rp_data    (fto_rp_data),
    .fti_cf_valid   (fti_cf_valid),
    .fto_cf_valid   (fto_cf_valid),
    .fti_cf_write   (fti_cf_write),
    .fto_cf_write   (fto_cf_write),
    .fti_cf_addr    (fti_cf_addr),
    .fto_cf_addr    (fto_cf_addr),
    .fti_cf_wdata   (fti_cf_wdata),
    .fto_cf_wdata   (fto_cf_wdata),
    .fti_cr_valid   (fti_cr_valid),
    .fto_cr_valid   (fto_cr_valid),
    .fti_cr_context (fti_cr_context),
    .fto_cr_context (fto_cr_context),
    .fti_cr_last    (fti_cr_last),
    .fto_cr_last    (fto_cr_last),
    .fti_cr_room    (fti_cr_room),
    .fto_cr_room    (fto_cr_room),
    .fti_rq_valid   (fti_rq_valid),
    .fto_rq_valid   (fto_rq_valid),
    .fti_rq_set     (fti_rq_set),
    .fto_rq_set     (fto_rq_set),
    .fti_rq_context (fti_rq_context),
    .fto_rq_context (fto_rq_context),
    .fti_rq_record  (fti_rq_record),
    .fto_rq_record  (fto_rq_record),
    .fti_rq_word    (fti_rq_word),
    .fto_rq_word    (fto_rq_word),
    .fti_rq_span    (fti_rq_span),
    .fto_rq_span    (fto_rq_span),
    .fti_ot_valid   (fti_ot_valid),
    .fto_ot_valid   (fto_ot_valid),
    .fti_ot_sop     (fti_ot_sop),
    .fto_ot_sop     (fto_ot_sop),
    .fti_ot_eop     (fti_ot_eop),
    .fto_ot_eop     (fto_ot_eop),
    .fti_ot_tag     (fti_ot_tag),
    .fto_ot_tag     (fto_ot_tag),
    .fti_ot_offset  (fti_ot_offset),
    .fto_ot_offset  (fto_ot_offset),
    .fti_ot_bytes   (fti_ot_bytes),
    .fto_ot_bytes   (fto_ot_bytes),
    .fti_ot_data    (fti_ot_data),
    .fto_ot_data    (fto_ot_data),
    .fti_ot_csum    (fti_ot_csum),
    .fto_ot_csum    (fto_ot_csum),
    .fti_cf_rdata   (fti_cf_rdata),
    .fto_cf_rdata   (fto_cf_rdata),
    .fti_cf_done    (fti_cf_done),
    .fto_cf_done    (fto_cf_done),
    .fti_ev_busy    (fti_ev_busy),
    .fto_ev_busy    (fto_ev_busy)
  );

  // Scan chains are stitched by the flow, so the RTL ties the outputs low and leaves the
  // scan inputs open.
  assign scan_out = 4'd0;

endmodule
