// Replacement stores and slots
module psr_top_store
  import psr_pkg::*;
(
  input  logic             lane_clk,
  input  logic             rst_n,

  // lane requests
  input  logic [3:0]       rq_valid,
  input  logic [3:0]       rq_set,
  input  logic [3:0]       rq_context,
  input  logic [3:0][5:0]  rq_record,
  input  logic [3:0][2:0]  rq_word,
  input  logic [3:0][SPAN_BITS-1:0] rq_span,

  // replies, one bus per side (side 0 lanes 0 and 1, side 1 lanes 2 and 3)
  output logic [3:0]       rp_valid,
  output logic [1:0]       rp_set,
  output logic [1:0]       rp_context,
  output logic [1:0][2:0]  rp_word,
  output logic [1:0][SPAN_BITS-1:0] rp_span,
  output logic [1:0][63:0] rp_data,

  // host access
  input  logic             host_valid,
  input  logic             host_write,
  input  logic             host_set,
  input  logic [9:0]       host_address,
  input  logic [31:0]      host_wdata,
  output logic             host_read_valid,
  output logic [63:0]      host_rdata,
  output logic             idle
);

  localparam int REQUEST_BITS = 1 + 6 + 3 + SPAN_BITS;
  localparam int REPLY_BITS = 1 + 3 + SPAN_BITS;

  logic [1:0]            slot;
  logic [1:0][3:0]       push;
  logic [1:0][3:0]       pop;
  logic [3:0][REQUEST_BITS-1:0] request;
  logic [1:0][3:0][REQUEST_BITS-1:0] head;
  logic [1:0][3:0]       not_empty;
  logic [1:0][1:0]       serve_lane;
  logic [1:0][REQUEST_BITS-1:0] serve_head;
  logic [1:0]            host_here;
  logic [1:0]            lane_read;
  logic [1:0]            sram_read;
  logic [1:0]            sram_write;
  logic [1:0][8:0]       sram_address;
  logic [63:0]           sram_write_data;
  logic [63:0]           sram_write_mask;
  logic [1:0][63:0]      sram_read_data;

  // read pipeline, per set
  logic [1:0]            access_valid;
  logic [1:0]            access_host;
  logic [1:0][1:0]       access_lane;
  logic [1:0][REPLY_BITS-1:0] access_reply;
  logic [1:0]            read_valid;
  logic [1:0]            read_host;
  logic [1:0][1:0]       read_lane;
  logic [1:0][REPLY_BITS-1:0] read_reply;
  logic [1:0][63:0]      read_data;
  logic [1:0]            use_binary;

  // count slots
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // queue requests per lane and set
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign request[lane] = {rq_context[lane], rq_record[lane], rq_word[lane], rq_span[lane]};

    for (genvar set = 0; set < 2; set++) begin : g_set
      assign push[set][lane] = rq_valid[lane] & (rq_set[lane] == set[0]);

      psr_top_request_fifo #(
        .WIDTH (REQUEST_BITS)
      ) u_fifo (
        .clk       (lane_clk),
        .rst_n     (rst_n),
        .push      (push[set][lane]),
        .push_data (request[lane]),
        .pop       (pop[set][lane]),
        .head      (head[set][lane]),
        .not_empty (not_empty[set][lane])
      );
    end
  end

  // serve the slot lanes
  assign serve_lane[0] = slot;
  assign serve_lane[1] = slot ^ 2'd2;

  for (genvar set = 0; set < 2; set++) begin : g_store
    assign host_here[set] = host_valid & (host_set == set[0]);
    assign serve_head[set] = head[set][serve_lane[set]];
    assign lane_read[set] = ~host_here[set] & not_empty[set][serve_lane[set]];

    always_comb begin
      pop[set] = 4'd0;
      pop[set][serve_lane[set]] = lane_read[set];
    end

    assign sram_read[set] = lane_read[set] | (host_here[set] & ~host_write);
    assign sram_write[set] = host_here[set] & host_write;
    assign sram_address[set] = host_here[set] ? host_address[9:1] : serve_head[set][SPAN_BITS+8:SPAN_BITS];

    psr_sram_512x64 u_sram (
      .clk        (lane_clk),
      .read       (sram_read[set]),
      .write      (sram_write[set]),
      .address    (sram_address[set]),
      .write_data (sram_write_data),
      .write_mask (sram_write_mask),
      .read_data  (sram_read_data[set])
    );
  end

  // write one 32-bit half
  assign sram_write_data = {host_wdata, host_wdata};
  assign sram_write_mask = host_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // follow the read
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      access_valid <= 2'd0;
      access_host <= 2'd0;
      read_valid <= 2'd0;
      read_host <= 2'd0;
    end else begin
      access_valid <= lane_read;
      access_host <= host_here & ~{2{host_write}};
      read_valid <= access_valid;
      read_host <= access_host;
    end
  end

  // Capture the SRAM data with nothing in front of the read register, because
  // the macro's clock-to-output leaves no room for logic in that cycle.
  always_ff @(posedge lane_clk) begin
    access_lane <= serve_lane;
    access_reply <= {{serve_head[1][REQUEST_BITS-1], serve_head[1][SPAN_BITS+2:0]}, {serve_head[0][REQUEST_BITS-1], serve_head[0][SPAN_BITS+2:0]}};
    read_lane <= access_lane;
    read_reply <= access_reply;
    read_data <= sram_read_data;
  end

  // Drive the lanes from the read registers through the side select, which
  // keeps the fetch round trip one cycle shorter than a separate reply stage.
  for (genvar side = 0; side < 2; side++) begin : g_side
    assign use_binary[side] = read_valid[1] & (read_lane[1][1] == side[0]);
    assign rp_set[side] = use_binary[side];
    assign rp_context[side] = use_binary[side] ? read_reply[1][REPLY_BITS-1] : read_reply[0][REPLY_BITS-1];
    assign rp_word[side] = use_binary[side] ? read_reply[1][SPAN_BITS+2:SPAN_BITS] : read_reply[0][SPAN_BITS+2:SPAN_BITS];
    assign rp_span[side] = use_binary[side] ? read_reply[1][SPAN_BITS-1:0] : read_reply[0][SPAN_BITS-1:0];
    assign rp_data[side] = use_binary[side] ? read_data[1] : read_data[0];
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rp_valid[lane] = (read_valid[0] & (read_lane[0] == lane[1:0])) | (read_valid[1] & (read_lane[1] == lane[1:0]));
    end
  end

  // return host reads
  assign host_read_valid = |read_host;
  assign host_rdata = read_host[1] ? read_data[1] : read_data[0];

  assign idle = ~(|not_empty) & ~(|access_valid) & ~(|read_valid);

endmodule
