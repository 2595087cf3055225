// Feed registers to the lanes
module psr_top_feed (
  input  logic        lane_clk,
  input  logic        rst_n,

  // from the distributor
  input  logic [3:0]  forward_valid,
  input  logic        forward_context,
  input  logic        forward_sop,
  input  logic        forward_eop,
  input  logic        forward_last_sent,
  input  logic [15:0] forward_tag,
  input  logic [15:0] forward_offset,
  input  logic [2:0]  forward_bytes,
  input  logic [63:0] forward_data,

  // to the lanes, one valid each
  output logic [3:0]  fd_valid,
  output logic        fd_context,
  output logic        fd_sop,
  output logic        fd_eop,
  output logic        fd_last_sent,
  output logic [15:0] fd_tag,
  output logic [15:0] fd_offset,
  output logic [2:0]  fd_bytes,
  output logic [63:0] fd_data,
  output logic        idle
);

  // register valids
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      fd_valid <= 4'd0;
    end else begin
      fd_valid <= forward_valid;
    end
  end

  // register the word
  always_ff @(posedge lane_clk) begin
    if (|forward_valid) begin
      fd_context <= forward_context;
      fd_sop <= forward_sop;
      fd_eop <= forward_eop;
      fd_last_sent <= forward_last_sent;
      fd_tag <= forward_tag;
      fd_offset <= forward_offset;
      fd_bytes <= forward_bytes;
      fd_data <= forward_data;
    end
  end

  assign idle = ~(|fd_valid);

endmodule
