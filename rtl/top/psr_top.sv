// Rasalgethi-PSR top level
module psr_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,

  // ingress
  input  logic        ig_valid,
  input  logic        ig_sop,
  input  logic        ig_eop,
  input  logic [15:0] ig_tag,
  input  logic [15:0] ig_offset,
  input  logic [2:0]  ig_bytes,
  input  logic [63:0] ig_data,
  output logic        ig_ready,
  output logic        ig_cr_valid,
  output logic        ig_cr_last,
  output logic [15:0] ig_cr_tag,

  // egress
  output logic        eg_valid,
  output logic        eg_sop,
  output logic        eg_eop,
  output logic [15:0] eg_tag,
  output logic [15:0] eg_offset,
  output logic [2:0]  eg_bytes,
  output logic [63:0] eg_data,
  output logic [15:0] eg_csum,
  input  logic        eg_ready,

  // control
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic        ctl_err,
  output logic [31:0] ctl_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // resets and clocks
  logic             core_reset_n;
  logic             lane_reset_n;
  logic             outer_lane_reset_n;
  logic             mgmt_reset_n;
  logic             lane_clk;
  logic             hold;
  logic             hold_delayed;

  // session
  logic             running;
  logic             stopping;
  logic             stopped;
  logic             session_open;
  logic             session_write;
  logic             session_run;
  logic             idle;

  // distributor
  logic [3:0]       forward_valid;
  logic             forward_context;
  logic             forward_sop;
  logic             forward_eop;
  logic             forward_last_sent;
  logic [15:0]      forward_tag;
  logic [15:0]      forward_offset;
  logic [2:0]       forward_bytes;
  logic [63:0]      forward_data;
  logic [7:0][15:0] context_tag;
  logic             contexts_free;
  logic             ingress_empty;
  logic             feed_idle;
  logic             credit_sent;
  logic [2:0]       credit_context;
  logic             credit_last;
  logic             credit_idle;
  logic [7:0]       lane_room;
  logic             early_valid;
  logic [2:0]       early_context;

  // store and collector status
  logic             store_idle;
  logic             collector_idle;

  // top counters
  logic [31:0]      starts_accepted;
  logic [31:0]      starts_refused;
  logic [31:0]      protocol_errors;
  logic [31:0]      egress_words;
  logic             clear_accepted;
  logic             clear_refused;
  logic             clear_errors;
  logic             clear_egress;

  // crossing
  logic             request;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic             core_ack;
  logic             core_busy;
  logic             core_err;
  logic [31:0]      core_rdata;

  // store host port
  logic             host_valid;
  logic             host_write;
  logic             host_set;
  logic [9:0]       host_address;
  logic [31:0]      host_wdata;
  logic             host_read_valid;
  logic [63:0]      host_rdata;

  // to the lanes
  logic [3:0]       fd_valid;
  logic             fd_context;
  logic             fd_sop;
  logic             fd_eop;
  logic             fd_last_sent;
  logic [15:0]      fd_tag;
  logic [15:0]      fd_offset;
  logic [2:0]       fd_bytes;
  logic [63:0]      fd_data;
  logic [3:0]       rp_valid;
  logic [1:0]       rp_set;
  logic [1:0]       rp_context;
  logic [1:0][2:0]  rp_word;
  logic [1:0][psr_pkg::SPAN_BITS-1:0] rp_span;
  logic [1:0][63:0] rp_data;
  logic [3:0]       cf_valid;
  logic             cf_write;
  logic [12:0]      cf_addr;
  logic [15:0]      cf_wdata;

  // from the lanes, by lane number
  logic [3:0]       lane_cr_valid;
  logic [3:0]       lane_cr_context;
  logic [3:0]       lane_cr_last;
  logic [3:0][1:0]  lane_cr_room;
  logic [3:0]       lane_rq_valid;
  logic [3:0]       lane_rq_set;
  logic [3:0]       lane_rq_context;
  logic [3:0][5:0]  lane_rq_record;
  logic [3:0][2:0]  lane_rq_word;
  logic [3:0][psr_pkg::SPAN_BITS-1:0] lane_rq_span;
  logic [3:0]       lane_ot_valid;
  logic [3:0]       lane_ot_sop;
  logic [3:0]       lane_ot_eop;
  logic [3:0][15:0] lane_ot_tag;
  logic [3:0][15:0] lane_ot_offset;
  logic [3:0][2:0]  lane_ot_bytes;
  logic [3:0][63:0] lane_ot_data;
  logic [3:0][15:0] lane_ot_csum;
  logic [3:0][15:0] lane_cf_rdata;
  logic [3:0]       lane_cf_done;
  logic [3:0]       lane_busy;

  // between inner and outer lanes, by side
  logic [1:0]        outer_fd_valid;
  logic [1:0]        outer_fd_context;
  logic [1:0]        outer_fd_sop;
  logic [1:0]        outer_fd_eop;
  logic [1:0]        outer_fd_last_sent;
  logic [1:0][15:0]  outer_fd_tag;
  logic [1:0][15:0]  outer_fd_offset;
  logic [1:0][2:0]   outer_fd_bytes;
  logic [1:0][63:0]  outer_fd_data;
  logic [1:0]        outer_rp_valid;
  logic [1:0]        outer_rp_set;
  logic [1:0]        outer_rp_context;
  logic [1:0][2:0]   outer_rp_word;
  logic [1:0][psr_pkg::SPAN_BITS-1:0] outer_rp_span;
  logic [1:0][63:0]  outer_rp_data;
  logic [1:0]        outer_cf_valid;
  logic [1:0]        outer_cf_write;
  logic [1:0][12:0]  outer_cf_addr;
  logic [1:0][15:0]  outer_cf_wdata;
  logic [1:0]        outer_cr_valid;
  logic [1:0]        outer_cr_context;
  logic [1:0]        outer_cr_last;
  logic [1:0][1:0]   outer_cr_room;
  logic [1:0]        outer_rq_valid;
  logic [1:0]        outer_rq_set;
  logic [1:0]        outer_rq_context;
  logic [1:0][5:0]   outer_rq_record;
  logic [1:0][2:0]   outer_rq_word;
  logic [1:0][psr_pkg::SPAN_BITS-1:0] outer_rq_span;
  logic [1:0]        outer_ot_valid;
  logic [1:0]        outer_ot_sop;
  logic [1:0]        outer_ot_eop;
  logic [1:0][15:0]  outer_ot_tag;
  logic [1:0][15:0]  outer_ot_offset;
  logic [1:0][2:0]   outer_ot_bytes;
  logic [1:0][63:0]  outer_ot_data;
  logic [1:0][15:0]  outer_ot_csum;
  logic [1:0][15:0]  outer_cf_rdata;
  logic [1:0]        outer_cf_done;
  logic [1:0]        outer_ev_busy;

  // reset synchronizers
  psr_top_reset u_reset (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .mgmt_clk           (mgmt_clk),
    .mgmt_rst_n         (mgmt_rst_n),
    .core_reset_n       (core_reset_n),
    .lane_reset_n       (lane_reset_n),
    .outer_lane_reset_n (outer_lane_reset_n),
    .mgmt_reset_n       (mgmt_reset_n)
  );

  // gate the lane-side logic with hold
  psr_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (~hold),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // order the lanes' room levels by context
  for (genvar lane = 0; lane < 4; lane++) begin : g_room
    assign lane_room[lane] = lane_cr_room[lane][0];
    assign lane_room[lane + 4] = lane_cr_room[lane][1];
  end

  // ingress and distributor
  psr_top_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .hold              (hold),
    .session_open      (session_open),
    .session_stopping  (stopping),
    .ig_valid          (ig_valid),
    .ig_sop            (ig_sop),
    .ig_eop            (ig_eop),
    .ig_tag            (ig_tag),
    .ig_offset         (ig_offset),
    .ig_bytes          (ig_bytes),
    .ig_data           (ig_data),
    .ig_ready          (ig_ready),
    .credit_sent       (credit_sent),
    .credit_context    (credit_context),
    .credit_last       (credit_last),
    .lane_room         (lane_room),
    .early_valid       (early_valid),
    .early_context     (early_context),
    .forward_valid     (forward_valid),
    .forward_context   (forward_context),
    .forward_sop       (forward_sop),
    .forward_eop       (forward_eop),
    .forward_last_sent (forward_last_sent),
    .forward_tag       (forward_tag),
    .forward_offset    (forward_offset),
    .forward_bytes     (forward_bytes),
    .forward_data      (forward_data),
    .context_tag       (context_tag),
    .contexts_free     (contexts_free),
    .ingress_empty     (ingress_empty),
    .clear_accepted    (clear_accepted),
    .clear_refused     (clear_refused),
    .clear_errors      (clear_errors),
    .starts_accepted   (starts_accepted),
    .starts_refused    (starts_refused),
    .protocol_errors   (protocol_errors)
  );

  psr_top_feed u_feed (
    .lane_clk          (lane_clk),
    .rst_n             (core_reset_n),
    .forward_valid     (forward_valid),
    .forward_context   (forward_context),
    .forward_sop       (forward_sop),
    .forward_eop       (forward_eop),
    .forward_last_sent (forward_last_sent),
    .forward_tag       (forward_tag),
    .forward_offset    (forward_offset),
    .forward_bytes     (forward_bytes),
    .forward_data      (forward_data),
    .fd_valid          (fd_valid),
    .fd_context        (fd_context),
    .fd_sop            (fd_sop),
    .fd_eop            (fd_eop),
    .fd_last_sent      (fd_last_sent),
    .fd_tag            (fd_tag),
    .fd_offset         (fd_offset),
    .fd_bytes          (fd_bytes),
    .fd_data           (fd_data),
    .idle              (feed_idle)
  );

  psr_top_credit u_credit (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .hold_delayed  (hold_delayed),
    .cr_valid      (lane_cr_valid),
    .cr_context    (lane_cr_context),
    .cr_last       (lane_cr_last),
    .early_valid   (early_valid),
    .early_context (early_context),
    .early_tag     (forward_tag),
    .context_tag   (context_tag),
    .ig_cr_valid   (ig_cr_valid),
    .ig_cr_last    (ig_cr_last),
    .ig_cr_tag     (ig_cr_tag),
    .sent_valid    (credit_sent),
    .sent_context  (credit_context),
    .sent_last     (credit_last),
    .idle          (credit_idle)
  );

  // replacement stores
  psr_top_store u_store (
    .lane_clk        (lane_clk),
    .rst_n           (core_reset_n),
    .rq_valid        (lane_rq_valid),
    .rq_set          (lane_rq_set),
    .rq_context      (lane_rq_context),
    .rq_record       (lane_rq_record),
    .rq_word         (lane_rq_word),
    .rq_span         (lane_rq_span),
    .rp_valid        (rp_valid),
    .rp_set          (rp_set),
    .rp_context      (rp_context),
    .rp_word         (rp_word),
    .rp_span         (rp_span),
    .rp_data         (rp_data),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_set        (host_set),
    .host_address    (host_address),
    .host_wdata      (host_wdata),
    .host_read_valid (host_read_valid),
    .host_rdata      (host_rdata),
    .idle            (store_idle)
  );

  // collector and hold
  psr_top_collector u_collector (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .ot_valid     (lane_ot_valid),
    .ot_sop       (lane_ot_sop),
    .ot_eop       (lane_ot_eop),
    .ot_tag       (lane_ot_tag),
    .ot_offset    (lane_ot_offset),
    .ot_bytes     (lane_ot_bytes),
    .ot_data      (lane_ot_data),
    .ot_csum      (lane_ot_csum),
    .eg_valid     (eg_valid),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .eg_tag       (eg_tag),
    .eg_offset    (eg_offset),
    .eg_bytes     (eg_bytes),
    .eg_data      (eg_data),
    .eg_csum      (eg_csum),
    .eg_ready     (eg_ready),
    .hold         (hold),
    .hold_delayed (hold_delayed),
    .idle         (collector_idle),
    .clear_egress (clear_egress),
    .egress_words (egress_words)
  );

  // session
  assign idle = contexts_free & ingress_empty & feed_idle & credit_idle & store_idle & collector_idle & ~(|lane_busy) & ~hold;

  psr_top_session u_session (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .session_write (session_write),
    .session_run   (session_run),
    .idle          (idle),
    .running       (running),
    .stopping      (stopping),
    .stopped       (stopped),
    .open          (session_open)
  );

  // control port and crossing
  psr_top_control_mgmt u_control_mgmt (
    .mgmt_clk        (mgmt_clk),
    .mgmt_reset_n    (mgmt_reset_n),
    .ctl_req         (ctl_req),
    .ctl_we          (ctl_we),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_err         (ctl_err),
    .ctl_rdata       (ctl_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_reset_n    (core_reset_n),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_err        (core_err),
    .core_rdata      (core_rdata)
  );

  psr_top_control_core u_control_core (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .hold            (hold),
    .hold_delayed    (hold_delayed),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_err        (core_err),
    .core_rdata      (core_rdata),
    .running         (running),
    .stopped         (stopped),
    .session_write   (session_write),
    .session_run     (session_run),
    .starts_accepted (starts_accepted),
    .starts_refused  (starts_refused),
    .protocol_errors (protocol_errors),
    .egress_words    (egress_words),
    .clear_accepted  (clear_accepted),
    .clear_refused   (clear_refused),
    .clear_errors    (clear_errors),
    .clear_egress    (clear_egress),
    .cf_valid        (cf_valid),
    .cf_write        (cf_write),
    .cf_addr         (cf_addr),
    .cf_wdata        (cf_wdata),
    .cf_rdata        (lane_cf_rdata),
    .cf_done         (lane_cf_done),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_set        (host_set),
    .host_address    (host_address),
    .host_wdata      (host_wdata),
    .host_read_valid (host_read_valid),
    .host_rdata      (host_rdata)
  );

  // Connect the outer lanes through the inner lanes' feedthrough, and leave their own
  // feedthrough outputs open, because nothing lies beyond them.
  /* verilator lint_off PINCONNECTEMPTY */
  // west outer lane
  psr_lane u_lane0 (
    .core_clk          (core_clk),
    .rst_n             (outer_lane_reset_n),
    .hold              (hold),
    .lane_id           (2'd0),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .fd_valid          (outer_fd_valid[0]),
    .fd_context        (outer_fd_context[0]),
    .fd_sop            (outer_fd_sop[0]),
    .fd_eop            (outer_fd_eop[0]),
    .fd_last_sent      (outer_fd_last_sent[0]),
    .fd_tag            (outer_fd_tag[0]),
    .fd_offset         (outer_fd_offset[0]),
    .fd_bytes          (outer_fd_bytes[0]),
    .fd_data           (outer_fd_data[0]),
    .rp_valid          (outer_rp_valid[0]),
    .rp_set            (outer_rp_set[0]),
    .rp_context        (outer_rp_context[0]),
    .rp_word           (outer_rp_word[0]),
    .rp_span           (outer_rp_span[0]),
    .rp_data           (outer_rp_data[0]),
    .cf_valid          (outer_cf_valid[0]),
    .cf_write          (outer_cf_write[0]),
    .cf_addr           (outer_cf_addr[0]),
    .cf_wdata          (outer_cf_wdata[0]),
    .cr_valid          (outer_cr_valid[0]),
    .cr_context        (outer_cr_context[0]),
    .cr_last           (outer_cr_last[0]),
    .cr_room           (outer_cr_room[0]),
    .rq_valid          (outer_rq_valid[0]),
    .rq_set            (outer_rq_set[0]),
    .rq_context        (outer_rq_context[0]),
    .rq_record         (outer_rq_record[0]),
    .rq_word           (outer_rq_word[0]),
    .rq_span           (outer_rq_span[0]),
    .ot_valid          (outer_ot_valid[0]),
    .ot_sop            (outer_ot_sop[0]),
    .ot_eop            (outer_ot_eop[0]),
    .ot_tag            (outer_ot_tag[0]),
    .ot_offset         (outer_ot_offset[0]),
    .ot_bytes          (outer_ot_bytes[0]),
    .ot_data           (outer_ot_data[0]),
    .ot_csum           (outer_ot_csum[0]),
    .cf_rdata          (outer_cf_rdata[0]),
    .cf_done           (outer_cf_done[0]),
    .ev_busy           (outer_ev_busy[0]),
    .fti_fd_valid      (1'd0),
    .fti_fd_context    (1'd0),
    .fti_fd_sop        (1'd0),
    .fti_fd_eop        (1'd0),
    .fti_fd_last_sent  (1'd0),
    .fti_fd_tag        (16'd0),
    .fti_fd_offset     (16'd0),
    .fti_fd_bytes      (3'd0),
    .fti_fd_data       (64'd0),
    .fti_rp_valid      (1'd0),
    .fti_rp_set        (1'd0),
    .fti_rp_context    (1'd0),
    .fti_rp_word       (3'd0),
    .fti_rp_span       ('0),
    .fti_rp_data       (64'd0),
    .fti_cf_valid      (1'd0),
    .fti_cf_write      (1'd0),
    .fti_cf_addr       (13'd0),
    .fti_cf_wdata      (16'd0),
    .fto_fd_valid      (),
    .fto_fd_context    (),
    .fto_fd_sop        (),
    .fto_fd_eop        (),
    .fto_fd_last_sent  (),
    .fto_fd_tag        (),
    .fto_fd_offset     (),
    .fto_fd_bytes      (),
    .fto_fd_data       (),
    .fto_rp_valid      (),
    .fto_rp_set        (),
    .fto_rp_context    (),
    .fto_rp_word       (),
    .fto_rp_span       (),
    .fto_rp_data       (),
    .fto_cf_valid      (),
    .fto_cf_write      (),
    .fto_cf_addr       (),
    .fto_cf_wdata      (),
    .fti_cr_valid      (1'd0),
    .fti_cr_context    (1'd0),
    .fti_cr_last       (1'd0),
    .fti_cr_room       (2'd0),
    .fti_rq_valid      (1'd0),
    .fti_rq_set        (1'd0),
    .fti_rq_context    (1'd0),
    .fti_rq_record     (6'd0),
    .fti_rq_word       (3'd0),
    .fti_rq_span       ('0),
    .fti_ot_valid      (1'd0),
    .fti_ot_sop        (1'd0),
    .fti_ot_eop        (1'd0),
    .fti_ot_tag        (16'd0),
    .fti_ot_offset     (16'd0),
    .fti_ot_bytes      (3'd0),
    .fti_ot_data       (64'd0),
    .fti_ot_csum       (16'd0),
    .fti_cf_rdata      (16'd0),
    .fti_cf_done       (1'd0),
    .fti_ev_busy       (1'd0),
    .fto_cr_valid      (),
    .fto_cr_context    (),
    .fto_cr_last       (),
    .fto_cr_room       (),
    .fto_rq_valid      (),
    .fto_rq_set        (),
    .fto_rq_context    (),
    .fto_rq_record     (),
    .fto_rq_word       (),
    .fto_rq_span       (),
    .fto_ot_valid      (),
    .fto_ot_sop        (),
    .fto_ot_eop        (),
    .fto_ot_tag        (),
    .fto_ot_offset     (),
    .fto_ot_bytes      (),
    .fto_ot_data       (),
    .fto_ot_csum       (),
    .fto_cf_rdata      (),
    .fto_cf_done       (),
    .fto_ev_busy       ()
  );

  // west inner lane
  psr_lane u_lane1 (
    .core_clk          (core_clk),
    .rst_n             (lane_reset_n),
    .hold              (hold),
    .lane_id           (2'd1),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .fd_valid          (fd_valid[1]),
    .fd_context        (fd_context),
    .fd_sop            (fd_sop),
    .fd_eop            (fd_eop),
    .fd_last_sent      (fd_last_sent),
    .fd_tag            (fd_tag),
    .fd_offset         (fd_offset),
    .fd_bytes          (fd_bytes),
    .fd_data           (fd_data),
    .rp_valid          (rp_valid[1]),
    .rp_set            (rp_set[0]),
    .rp_context        (rp_context[0]),
    .rp_word           (rp_word[0]),
    .rp_span           (rp_span[0]),
    .rp_data           (rp_data[0]),
    .cf_valid          (cf_valid[1]),
    .cf_write          (cf_write),
    .cf_addr           (cf_addr),
    .cf_wdata          (cf_wdata),
    .cr_valid          (lane_cr_valid[1]),
    .cr_context        (lane_cr_context[1]),
    .cr_last           (lane_cr_last[1]),
    .cr_room           (lane_cr_room[1]),
    .rq_valid          (lane_rq_valid[1]),
    .rq_set            (lane_rq_set[1]),
    .rq_context        (lane_rq_context[1]),
    .rq_record         (lane_rq_record[1]),
    .rq_word           (lane_rq_word[1]),
    .rq_span           (lane_rq_span[1]),
    .ot_valid          (lane_ot_valid[1]),
    .ot_sop            (lane_ot_sop[1]),
    .ot_eop            (lane_ot_eop[1]),
    .ot_tag            (lane_ot_tag[1]),
    .ot_offset         (lane_ot_offset[1]),
    .ot_bytes          (lane_ot_bytes[1]),
    .ot_data           (lane_ot_data[1]),
    .ot_csum           (lane_ot_csum[1]),
    .cf_rdata          (lane_cf_rdata[1]),
    .cf_done           (lane_cf_done[1]),
    .ev_busy           (lane_busy[1]),
    .fti_fd_valid      (fd_valid[0]),
    .fti_fd_context    (fd_context),
    .fti_fd_sop        (fd_sop),
    .fti_fd_eop        (fd_eop),
    .fti_fd_last_sent  (fd_last_sent),
    .fti_fd_tag        (fd_tag),
    .fti_fd_offset     (fd_offset),
    .fti_fd_bytes      (fd_bytes),
    .fti_fd_data       (fd_data),
    .fti_rp_valid      (rp_valid[0]),
    .fti_rp_set        (rp_set[0]),
    .fti_rp_context    (rp_context[0]),
    .fti_rp_word       (rp_word[0]),
    .fti_rp_span       (rp_span[0]),
    .fti_rp_data       (rp_data[0]),
    .fti_cf_valid      (cf_valid[0]),
    .fti_cf_write      (cf_write),
    .fti_cf_addr       (cf_addr),
    .fti_cf_wdata      (cf_wdata),
    .fto_fd_valid      (outer_fd_valid[0]),
    .fto_fd_context    (outer_fd_context[0]),
    .fto_fd_sop        (outer_fd_sop[0]),
    .fto_fd_eop        (outer_fd_eop[0]),
    .fto_fd_last_sent  (outer_fd_last_sent[0]),
    .fto_fd_tag        (outer_fd_tag[0]),
    .fto_fd_offset     (outer_fd_offset[0]),
    .fto_fd_bytes      (outer_fd_bytes[0]),
    .fto_fd_data       (outer_fd_data[0]),
    .fto_rp_valid      (outer_rp_valid[0]),
    .fto_rp_set        (outer_rp_set[0]),
    .fto_rp_context    (outer_rp_context[0]),
    .fto_rp_word       (outer_rp_word[0]),
    .fto_rp_span       (outer_rp_span[0]),
    .fto_rp_data       (outer_rp_data[0]),
    .fto_cf_valid      (outer_cf_valid[0]),
    .fto_cf_write      (outer_cf_write[0]),
    .fto_cf_addr       (outer_cf_addr[0]),
    .fto_cf_wdata      (outer_cf_wdata[0]),
    .fti_cr_valid      (outer_cr_valid[0]),
    .fti_cr_context    (outer_cr_context[0]),
    .fti_cr_last       (outer_cr_last[0]),
    .fti_cr_room       (outer_cr_room[0]),
    .fti_rq_valid      (outer_rq_valid[0]),
    .fti_rq_set        (outer_rq_set[0]),
    .fti_rq_context    (outer_rq_context[0]),
    .fti_rq_record     (outer_rq_record[0]),
    .fti_rq_word       (outer_rq_word[0]),
    .fti_rq_span       (outer_rq_span[0]),
    .fti_ot_valid      (outer_ot_valid[0]),
    .fti_ot_sop        (outer_ot_sop[0]),
    .fti_ot_eop        (outer_ot_eop[0]),
    .fti_ot_tag        (outer_ot_tag[0]),
    .fti_ot_offset     (outer_ot_offset[0]),
    .fti_ot_bytes      (outer_ot_bytes[0]),
    .fti_ot_data       (outer_ot_data[0]),
    .fti_ot_csum       (outer_ot_csum[0]),
    .fti_cf_rdata      (outer_cf_rdata[0]),
    .fti_cf_done       (outer_cf_done[0]),
    .fti_ev_busy       (outer_ev_busy[0]),
    .fto_cr_valid      (lane_cr_valid[0]),
    .fto_cr_context    (lane_cr_context[0]),
    .fto_cr_last       (lane_cr_last[0]),
    .fto_cr_room       (lane_cr_room[0]),
    .fto_rq_valid      (lane_rq_valid[0]),
    .fto_rq_set        (lane_rq_set[0]),
    .fto_rq_context    (lane_rq_context[0]),
    .fto_rq_record     (lane_rq_record[0]),
    .fto_rq_word       (lane_rq_word[0]),
    .fto_rq_span       (lane_rq_span[0]),
    .fto_ot_valid      (lane_ot_valid[0]),
    .fto_ot_sop        (lane_ot_sop[0]),
    .fto_ot_eop        (lane_ot_eop[0]),
    .fto_ot_tag        (lane_ot_tag[0]),
    .fto_ot_offset     (lane_ot_offset[0]),
    .fto_ot_bytes      (lane_ot_bytes[0]),
    .fto_ot_data       (lane_ot_data[0]),
    .fto_ot_csum       (lane_ot_csum[0]),
    .fto_cf_rdata      (lane_cf_rdata[0]),
    .fto_cf_done       (lane_cf_done[0]),
    .fto_ev_busy       (lane_busy[0])
  );

  // east inner lane
  psr_lane u_lane2 (
    .core_clk          (core_clk),
    .rst_n             (lane_reset_n),
    .hold              (hold),
    .lane_id           (2'd2),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .fd_valid          (fd_valid[2]),
    .fd_context        (fd_context),
    .fd_sop            (fd_sop),
    .fd_eop            (fd_eop),
    .fd_last_sent      (fd_last_sent),
    .fd_tag            (fd_tag),
    .fd_offset         (fd_offset),
    .fd_bytes          (fd_bytes),
    .fd_data           (fd_data),
    .rp_valid          (rp_valid[2]),
    .rp_set            (rp_set[1]),
    .rp_context        (rp_context[1]),
    .rp_word           (rp_word[1]),
    .rp_span           (rp_span[1]),
    .rp_data           (rp_data[1]),
    .cf_valid          (cf_valid[2]),
    .cf_write          (cf_write),
    .cf_addr           (cf_addr),
    .cf_wdata          (cf_wdata),
    .cr_valid          (lane_cr_valid[2]),
    .cr_context        (lane_cr_context[2]),
    .cr_last           (lane_cr_last[2]),
    .cr_room           (lane_cr_room[2]),
    .rq_valid          (lane_rq_valid[2]),
    .rq_set            (lane_rq_set[2]),
    .rq_context        (lane_rq_context[2]),
    .rq_record         (lane_rq_record[2]),
    .rq_word           (lane_rq_word[2]),
    .rq_span           (lane_rq_span[2]),
    .ot_valid          (lane_ot_valid[2]),
    .ot_sop            (lane_ot_sop[2]),
    .ot_eop            (lane_ot_eop[2]),
    .ot_tag            (lane_ot_tag[2]),
    .ot_offset         (lane_ot_offset[2]),
    .ot_bytes          (lane_ot_bytes[2]),
    .ot_data           (lane_ot_data[2]),
    .ot_csum           (lane_ot_csum[2]),
    .cf_rdata          (lane_cf_rdata[2]),
    .cf_done           (lane_cf_done[2]),
    .ev_busy           (lane_busy[2]),
    .fti_fd_valid      (fd_valid[3]),
    .fti_fd_context    (fd_context),
    .fti_fd_sop        (fd_sop),
    .fti_fd_eop        (fd_eop),
    .fti_fd_last_sent  (fd_last_sent),
    .fti_fd_tag        (fd_tag),
    .fti_fd_offset     (fd_offset),
    .fti_fd_bytes      (fd_bytes),
    .fti_fd_data       (fd_data),
    .fti_rp_valid      (rp_valid[3]),
    .fti_rp_set        (rp_set[1]),
    .fti_rp_context    (rp_context[1]),
    .fti_rp_word       (rp_word[1]),
    .fti_rp_span       (rp_span[1]),
    .fti_rp_data       (rp_data[1]),
    .fti_cf_valid      (cf_valid[3]),
    .fti_cf_write      (cf_write),
    .fti_cf_addr       (cf_addr),
    .fti_cf_wdata      (cf_wdata),
    .fto_fd_valid      (outer_fd_valid[1]),
    .fto_fd_context    (outer_fd_context[1]),
    .fto_fd_sop        (outer_fd_sop[1]),
    .fto_fd_eop        (outer_fd_eop[1]),
    .fto_fd_last_sent  (outer_fd_last_sent[1]),
    .fto_fd_tag        (outer_fd_tag[1]),
    .fto_fd_offset     (outer_fd_offset[1]),
    .fto_fd_bytes      (outer_fd_bytes[1]),
    .fto_fd_data       (outer_fd_data[1]),
    .fto_rp_valid      (outer_rp_valid[1]),
    .fto_rp_set        (outer_rp_set[1]),
    .fto_rp_context    (outer_rp_context[1]),
    .fto_rp_word       (outer_rp_word[1]),
    .fto_rp_span       (outer_rp_span[1]),
    .fto_rp_data       (outer_rp_data[1]),
    .fto_cf_valid      (outer_cf_valid[1]),
    .fto_cf_write      (outer_cf_write[1]),
    .fto_cf_addr       (outer_cf_addr[1]),
    .fto_cf_wdata      (outer_cf_wdata[1]),
    .fti_cr_valid      (outer_cr_valid[1]),
    .fti_cr_context    (outer_cr_context[1]),
    .fti_cr_last       (outer_cr_last[1]),
    .fti_cr_room       (outer_cr_room[1]),
    .fti_rq_valid      (outer_rq_valid[1]),
    .fti_rq_set        (outer_rq_set[1]),
    .fti_rq_context    (outer_rq_context[1]),
    .fti_rq_record     (outer_rq_record[1]),
    .fti_rq_word       (outer_rq_word[1]),
    .fti_rq_span       (outer_rq_span[1]),
    .fti_ot_valid      (outer_ot_valid[1]),
    .fti_ot_sop        (outer_ot_sop[1]),
    .fti_ot_eop        (outer_ot_eop[1]),
    .fti_ot_tag        (outer_ot_tag[1]),
    .fti_ot_offset     (outer_ot_offset[1]),
    .fti_ot_bytes      (outer_ot_bytes[1]),
    .fti_ot_data       (outer_ot_data[1]),
    .fti_ot_csum       (outer_ot_csum[1]),
    .fti_cf_rdata      (outer_cf_rdata[1]),
    .fti_cf_done       (outer_cf_done[1]),
    .fti_ev_busy       (outer_ev_busy[1]),
    .fto_cr_valid      (lane_cr_valid[3]),
    .fto_cr_context    (lane_cr_context[3]),
    .fto_cr_last       (lane_cr_last[3]),
    .fto_cr_room       (lane_cr_room[3]),
    .fto_rq_valid      (lane_rq_valid[3]),
    .fto_rq_set        (lane_rq_set[3]),
    .fto_rq_context    (lane_rq_context[3]),
    .fto_rq_record     (lane_rq_record[3]),
    .fto_rq_word       (lane_rq_word[3]),
    .fto_rq_span       (lane_rq_span[3]),
    .fto_ot_valid      (lane_ot_valid[3]),
    .fto_ot_sop        (lane_ot_sop[3]),
    .fto_ot_eop        (lane_ot_eop[3]),
    .fto_ot_tag        (lane_ot_tag[3]),
    .fto_ot_offset     (lane_ot_offset[3]),
    .fto_ot_bytes      (lane_ot_bytes[3]),
    .fto_ot_data       (lane_ot_data[3]),
    .fto_ot_csum       (lane_ot_csum[3]),
    .fto_cf_rdata      (lane_cf_rdata[3]),
    .fto_cf_done       (lane_cf_done[3]),
    .fto_ev_busy       (lane_busy[3])
  );

  // east outer lane
  psr_lane u_lane3 (
    .core_clk          (core_clk),
    .rst_n             (outer_lane_reset_n),
    .hold              (hold),
    .lane_id           (2'd3),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .fd_valid          (outer_fd_valid[1]),
    .fd_context        (outer_fd_context[1]),
    .fd_sop            (outer_fd_sop[1]),
    .fd_eop            (outer_fd_eop[1]),
    .fd_last_sent      (outer_fd_last_sent[1]),
    .fd_tag            (outer_fd_tag[1]),
    .fd_offset         (outer_fd_offset[1]),
    .fd_bytes          (outer_fd_bytes[1]),
    .fd_data           (outer_fd_data[1]),
    .rp_valid          (outer_rp_valid[1]),
    .rp_set            (outer_rp_set[1]),
    .rp_context        (outer_rp_context[1]),
    .rp_word           (outer_rp_word[1]),
    .rp_span           (outer_rp_span[1]),
    .rp_data           (outer_rp_data[1]),
    .cf_valid          (outer_cf_valid[1]),
    .cf_write          (outer_cf_write[1]),
    .cf_addr           (outer_cf_addr[1]),
    .cf_wdata          (outer_cf_wdata[1]),
    .cr_valid          (outer_cr_valid[1]),
    .cr_context        (outer_cr_context[1]),
    .cr_last           (outer_cr_last[1]),
    .cr_room           (outer_cr_room[1]),
    .rq_valid          (outer_rq_valid[1]),
    .rq_set            (outer_rq_set[1]),
    .rq_context        (outer_rq_context[1]),
    .rq_record         (outer_rq_record[1]),
    .rq_word           (outer_rq_word[1]),
    .rq_span           (outer_rq_span[1]),
    .ot_valid          (outer_ot_valid[1]),
    .ot_sop            (outer_ot_sop[1]),
    .ot_eop            (outer_ot_eop[1]),
    .ot_tag            (outer_ot_tag[1]),
    .ot_offset         (outer_ot_offset[1]),
    .ot_bytes          (outer_ot_bytes[1]),
    .ot_data           (outer_ot_data[1]),
    .ot_csum           (outer_ot_csum[1]),
    .cf_rdata          (outer_cf_rdata[1]),
    .cf_done           (outer_cf_done[1]),
    .ev_busy           (outer_ev_busy[1]),
    .fti_fd_valid      (1'd0),
    .fti_fd_context    (1'd0),
    .fti_fd_sop        (1'd0),
    .fti_fd_eop        (1'd0),
    .fti_fd_last_sent  (1'd0),
    .fti_fd_tag        (16'd0),
    .fti_fd_offset     (16'd0),
    .fti_fd_bytes      (3'd0),
    .fti_fd_data       (64'd0),
    .fti_rp_valid      (1'd0),
    .fti_rp_set        (1'd0),
    .fti_rp_context    (1'd0),
    .fti_rp_word       (3'd0),
    .fti_rp_span       ('0),
    .fti_rp_data       (64'd0),
    .fti_cf_valid      (1'd0),
    .fti_cf_write      (1'd0),
    .fti_cf_addr       (13'd0),
    .fti_cf_wdata      (16'd0),
    .fto_fd_valid      (),
    .fto_fd_context    (),
    .fto_fd_sop        (),
    .fto_fd_eop        (),
    .fto_fd_last_sent  (),
    .fto_fd_tag        (),
    .fto_fd_offset     (),
    .fto_fd_bytes      (),
    .fto_fd_data       (),
    .fto_rp_valid      (),
    .fto_rp_set        (),
    .fto_rp_context    (),
    .fto_rp_word       (),
    .fto_rp_span       (),
    .fto_rp_data       (),
    .fto_cf_valid      (),
    .fto_cf_write      (),
    .fto_cf_addr       (),
    .fto_cf_wdata      (),
    .fti_cr_valid      (1'd0),
    .fti_cr_context    (1'd0),
    .fti_cr_last       (1'd0),
    .fti_cr_room       (2'd0),
    .fti_rq_valid      (1'd0),
    .fti_rq_set        (1'd0),
    .fti_rq_context    (1'd0),
    .fti_rq_record     (6'd0),
    .fti_rq_word       (3'd0),
    .fti_rq_span       ('0),
    .fti_ot_valid      (1'd0),
    .fti_ot_sop        (1'd0),
    .fti_ot_eop        (1'd0),
    .fti_ot_tag        (16'd0),
    .fti_ot_offset     (16'd0),
    .fti_ot_bytes      (3'd0),
    .fti_ot_data       (64'd0),
    .fti_ot_csum       (16'd0),
    .fti_cf_rdata      (16'd0),
    .fti_cf_done       (1'd0),
    .fti_ev_busy       (1'd0),
    .fto_cr_valid      (),
    .fto_cr_context    (),
    .fto_cr_last       (),
    .fto_cr_room       (),
    .fto_rq_valid      (),
    .fto_rq_set        (),
    .fto_rq_context    (),
    .fto_rq_record     (),
    .fto_rq_word       (),
    .fto_rq_span       (),
    .fto_ot_valid      (),
    .fto_ot_sop        (),
    .fto_ot_eop        (),
    .fto_ot_tag        (),
    .fto_ot_offset     (),
    .fto_ot_bytes      (),
    .fto_ot_data       (),
    .fto_ot_csum       (),
    .fto_cf_rdata      (),
    .fto_cf_done       (),
    .fto_ev_busy       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Tie the top's own chains low, because the flow stitches them.
  assign scan_out[19:16] = 4'd0;

endmodule
