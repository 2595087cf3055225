// Record word write
module psr_lane_back_record
  import psr_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(RING_BYTES),
  localparam int ROW_BITS = SLOT_BITS - 3,
  localparam int INDEX_BITS = $clog2(PACKET_QUEUE_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     rp_valid,
  input  logic                     rp_set,
  input  logic                     rp_context,
  input  logic [2:0]               rp_word,
  input  logic [SPAN_BITS-1:0]     rp_span,
  input  logic [63:0]              rp_data,

  output logic                     lookup_set,
  output logic                     lookup_context,
  output logic [SPAN_BITS-1:0]     lookup_span,
  input  logic [POSITION_BITS-1:0] lookup_start,
  input  logic [LENGTH_BITS-1:0]   lookup_length,
  input  logic [INDEX_BITS-1:0]    lookup_packet,
  output logic                     retire,

  input  logic [POSITION_BITS-1:0] release_position0,
  input  logic [POSITION_BITS-1:0] release_position1,
  input  logic                     release_now0,
  input  logic                     release_now1,
  input  logic [POSITION_BITS-1:0] write_position0,
  input  logic [POSITION_BITS-1:0] write_position1,

  output logic [7:0]               record_write0,
  output logic [7:0]               record_write1,
  output logic [8*ROW_BITS-1:0]    record_row,
  output logic [63:0]              record_data,

  output logic                     mark_valid0,
  output logic                     mark_valid1,
  output logic [INDEX_BITS-1:0]    mark_packet,

  output logic                     late,
  output logic                     busy
);

  // Register response
  logic                 response_valid;
  logic                 response_set;
  logic                 response_context;
  logic [2:0]           response_word;
  logic [SPAN_BITS-1:0] response_span;
  logic [63:0]          response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_set <= rp_set;
    response_context <= rp_context;
    response_word <= rp_word;
    response_span <= rp_span;
    response_data <= rp_data;
  end

  // Look up span
  assign lookup_set = response_set;
  assign lookup_context = response_context;
  assign lookup_span = response_span;
  assign retire = response_valid && response_word == lookup_length[LENGTH_BITS-1:3];

  // Place record bytes on ring positions
  // Record byte 8k+j replaces span byte 8k+j-1, and byte 0 of word 0 is the
  // length byte, which is never written.
  logic [POSITION_BITS-1:0] base;
  logic [POSITION_BITS-1:0] first_position;
  logic [7:0]               enable;
  logic [7:0]               bank_enable;
  logic [63:0]              bank_data;
  logic [8*ROW_BITS-1:0]    bank_row;
  logic [5:0]               record_index [8];
  logic [2:0]               source [8];

  assign base = lookup_start + POSITION_BITS'({response_word, 3'b000}) - POSITION_BITS'(1);
  assign first_position = response_word == 3'd0 ? lookup_start : base;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      record_index[j] = {response_word, 3'(j)};
      enable[j] = record_index[j] != 6'd0 && record_index[j] <= lookup_length;
    end
    for (int bank = 0; bank < 8; bank++) begin
      source[bank] = 3'(bank) - base[2:0];
      bank_enable[bank] = enable[source[bank]];
      bank_data[8*bank +: 8] = response_data[8*source[bank] +: 8];
      bank_row[ROW_BITS*bank +: ROW_BITS] = base[SLOT_BITS-1:3] + ROW_BITS'(3'(bank) < base[2:0]);
    end
  end

  // Check late rule
  // The distance to the release position is taken one cycle ahead, when
  // the release can have moved by at most one byte since a context
  // releases only in its own slot. A word level with the release is late
  // if its first byte left in that cycle or leaves in this one, because
  // the release reads the ring before the write lands. A first position
  // outside the held window means the position count has wrapped past a
  // very late word.
  logic [POSITION_BITS-1:0] lookup_release;
  logic [POSITION_BITS-1:0] lookup_lead;
  logic [POSITION_BITS-1:0] lookup_window;

  assign lookup_release = response_context ? release_position1 : release_position0;
  assign lookup_lead = first_position - lookup_release;
  assign lookup_window = (response_context ? write_position1 : write_position0) - lookup_release;

  // Register placed word
  logic                     place_valid;
  logic                     place_context;
  logic [INDEX_BITS-1:0]    place_packet;
  logic [POSITION_BITS-1:0] place_lead;
  logic [POSITION_BITS-1:0] place_window;
  logic [7:0]               place_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_context <= response_context;
    place_packet <= lookup_packet;
    place_lead <= lookup_lead;
    place_window <= lookup_window;
    place_enable <= bank_enable;
    record_row <= bank_row;
    record_data <= bank_data;
  end

  // Apply late rule at the write
  logic released [2];
  logic behind;
  logic write_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released[0] <= 1'b0;
      released[1] <= 1'b0;
    end else begin
      released[0] <= release_now0;
      released[1] <= release_now1;
    end
  end

  assign behind = place_lead >= place_window || (place_lead == '0 && (place_context ? released[1] || release_now1 : released[0] || release_now0));
  assign write_ok = place_valid && !behind;
  assign late = place_valid && behind && place_enable != 8'h00;
  assign record_write0 = write_ok && !place_context ? place_enable : 8'h00;
  assign record_write1 = write_ok && place_context ? place_enable : 8'h00;

  // Mark the packet as replaced
  // A word with no enabled byte, as a span of length 0 gives, replaces
  // nothing, so it neither counts as late nor sets the adjustment.
  assign mark_valid0 = write_ok && !place_context && place_enable != 8'h00;
  assign mark_valid1 = write_ok && place_context && place_enable != 8'h00;
  assign mark_packet = place_packet;

  // Report words in flight
  assign busy = response_valid || place_valid;

endmodule
