// Lane feedthrough registers
module psr_lane_feedthrough
  import psr_pkg::*;
(
  input  logic        traffic_clk,
  input  logic        clk,
  input  logic        rst_n,

  // feed, inner to outer
  input  logic        fti_fd_valid,
  input  logic        fti_fd_context,
  input  logic        fti_fd_sop,
  input  logic        fti_fd_eop,
  input  logic        fti_fd_last_sent,
  input  logic [15:0] fti_fd_tag,
  input  logic [15:0] fti_fd_offset,
  input  logic [2:0]  fti_fd_bytes,
  input  logic [63:0] fti_fd_data,
  output logic        fto_fd_valid,
  output logic        fto_fd_context,
  output logic        fto_fd_sop,
  output logic        fto_fd_eop,
  output logic        fto_fd_last_sent,
  output logic [15:0] fto_fd_tag,
  output logic [15:0] fto_fd_offset,
  output logic [2:0]  fto_fd_bytes,
  output logic [63:0] fto_fd_data,

  // replacement data, inner to outer
  input  logic        fti_rp_valid,
  input  logic        fti_rp_set,
  input  logic        fti_rp_context,
  input  logic [2:0]  fti_rp_word,
  input  logic [SPAN_BITS-1:0] fti_rp_span,
  input  logic [63:0] fti_rp_data,
  output logic        fto_rp_valid,
  output logic        fto_rp_set,
  output logic        fto_rp_context,
  output logic [2:0]  fto_rp_word,
  output logic [SPAN_BITS-1:0] fto_rp_span,
  output logic [63:0] fto_rp_data,

  // register bus, inner to outer
  input  logic        fti_cf_valid,
  input  logic        fti_cf_write,
  input  logic [12:0] fti_cf_addr,
  input  logic [15:0] fti_cf_wdata,
  output logic        fto_cf_valid,
  output logic        fto_cf_write,
  output logic [12:0] fto_cf_addr,
  output logic [15:0] fto_cf_wdata,

  // credits, outer to inner
  input  logic        fti_cr_valid,
  input  logic        fti_cr_context,
  input  logic        fti_cr_last,
  input  logic [1:0]  fti_cr_room,
  output logic        fto_cr_valid,
  output logic        fto_cr_context,
  output logic        fto_cr_last,
  output logic [1:0]  fto_cr_room,

  // fetch requests, outer to inner
  input  logic        fti_rq_valid,
  input  logic        fti_rq_set,
  input  logic        fti_rq_context,
  input  logic [5:0]  fti_rq_record,
  input  logic [2:0]  fti_rq_word,
  input  logic [SPAN_BITS-1:0] fti_rq_span,
  output logic        fto_rq_valid,
  output logic        fto_rq_set,
  output logic        fto_rq_context,
  output logic [5:0]  fto_rq_record,
  output logic [2:0]  fto_rq_word,
  output logic [SPAN_BITS-1:0] fto_rq_span,

  // output words, outer to inner
  input  logic        fti_ot_valid,
  input  logic        fti_ot_sop,
  input  logic        fti_ot_eop,
  input  logic [15:0] fti_ot_tag,
  input  logic [15:0] fti_ot_offset,
  input  logic [2:0]  fti_ot_bytes,
  input  logic [63:0] fti_ot_data,
  input  logic [15:0] fti_ot_csum,
  output logic        fto_ot_valid,
  output logic        fto_ot_sop,
  output logic        fto_ot_eop,
  output logic [15:0] fto_ot_tag,
  output logic [15:0] fto_ot_offset,
  output logic [2:0]  fto_ot_bytes,
  output logic [63:0] fto_ot_data,
  output logic [15:0] fto_ot_csum,

  // register bus answer and busy, outer to inner
  input  logic [15:0] fti_cf_rdata,
  input  logic        fti_cf_done,
  input  logic        fti_ev_busy,
  output logic [15:0] fto_cf_rdata,
  output logic        fto_cf_done,
  output logic        fto_ev_busy
);

  // traffic valids
  always_ff @(posedge traffic_clk) begin
    if (!rst_n) begin
      fto_fd_valid <= 1'b0;
      fto_rp_valid <= 1'b0;
      fto_cr_valid <= 1'b0;
      fto_cr_context <= 1'b0;
      fto_cr_last <= 1'b0;
      fto_cr_room <= 2'd0;
      fto_rq_valid <= 1'b0;
      fto_ot_valid <= 1'b0;
    end else begin
      fto_fd_valid <= fti_fd_valid;
      fto_rp_valid <= fti_rp_valid;
      fto_cr_valid <= fti_cr_valid;
      fto_cr_context <= fti_cr_context;
      fto_cr_last <= fti_cr_last;
      fto_cr_room <= fti_cr_room;
      fto_rq_valid <= fti_rq_valid;
      fto_ot_valid <= fti_ot_valid;
    end
  end

  // traffic contents
  always_ff @(posedge traffic_clk) begin
    fto_fd_context <= fti_fd_context;
    fto_fd_sop <= fti_fd_sop;
    fto_fd_eop <= fti_fd_eop;
    fto_fd_last_sent <= fti_fd_last_sent;
    fto_fd_tag <= fti_fd_tag;
    fto_fd_offset <= fti_fd_offset;
    fto_fd_bytes <= fti_fd_bytes;
    fto_fd_data <= fti_fd_data;

    fto_rp_set <= fti_rp_set;
    fto_rp_context <= fti_rp_context;
    fto_rp_word <= fti_rp_word;
    fto_rp_span <= fti_rp_span;
    fto_rp_data <= fti_rp_data;

    fto_rq_set <= fti_rq_set;
    fto_rq_context <= fti_rq_context;
    fto_rq_record <= fti_rq_record;
    fto_rq_word <= fti_rq_word;
    fto_rq_span <= fti_rq_span;

    fto_ot_sop <= fti_ot_sop;
    fto_ot_eop <= fti_ot_eop;
    fto_ot_tag <= fti_ot_tag;
    fto_ot_offset <= fti_ot_offset;
    fto_ot_bytes <= fti_ot_bytes;
    fto_ot_data <= fti_ot_data;
    fto_ot_csum <= fti_ot_csum;
  end

  // register bus and busy valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fto_cf_valid <= 1'b0;
      fto_cf_done <= 1'b0;
      fto_ev_busy <= 1'b0;
    end else begin
      fto_cf_valid <= fti_cf_valid;
      fto_cf_done <= fti_cf_done;
      fto_ev_busy <= fti_ev_busy;
    end
  end

  // register bus contents
  always_ff @(posedge clk) begin
    fto_cf_write <= fti_cf_write;
    fto_cf_addr <= fti_cf_addr;
    fto_cf_wdata <= fti_cf_wdata;
    fto_cf_rdata <= fti_cf_rdata;
  end

endmodule
