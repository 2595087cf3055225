// Output word register
module psr_lane_back_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_ready0,
  input  logic [63:0] word_data0,
  input  logic [15:0] word_tag0,
  input  logic [12:0] word_offset0,
  input  logic        word_sop0,
  input  logic        word_eop0,
  input  logic [2:0]  word_bytes0,
  input  logic [15:0] word_csum0,

  input  logic        word_ready1,
  input  logic [63:0] word_data1,
  input  logic [15:0] word_tag1,
  input  logic [12:0] word_offset1,
  input  logic        word_sop1,
  input  logic        word_eop1,
  input  logic [2:0]  word_bytes1,
  input  logic [15:0] word_csum1,

  output logic        ot_valid,
  output logic        ot_sop,
  output logic        ot_eop,
  output logic [15:0] ot_tag,
  output logic [15:0] ot_offset,
  output logic [2:0]  ot_bytes,
  output logic [63:0] ot_data,
  output logic [15:0] ot_csum,
  output logic        ev_packet
);

  // Register the word of this cycle's context
  // The two contexts offer words only in their own slots, so at most one
  // is ready in any cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ot_valid <= 1'b0;
      ot_sop <= 1'b0;
      ot_eop <= 1'b0;
      ev_packet <= 1'b0;
    end else begin
      ot_valid <= word_ready0 || word_ready1;
      ot_sop <= word_ready0 ? word_sop0 : word_ready1 && word_sop1;
      ot_eop <= word_ready0 ? word_eop0 : word_ready1 && word_eop1;
      ev_packet <= word_ready0 ? word_eop0 : word_ready1 && word_eop1;
    end
  end

  // Zero the fields between words
  // Offset bit 13, above the 13-bit frame word offset, names the word's context, so that the
  // collector can keep each context's words in order and let the other context's words pass.
  always_ff @(posedge clk) begin
    if (word_ready0) begin
      ot_tag <= word_tag0;
      ot_offset <= {3'd0, word_offset0};
      ot_bytes <= word_bytes0;
      ot_data <= word_data0;
      ot_csum <= word_eop0 ? word_csum0 : 16'h0000;
    end else if (word_ready1) begin
      ot_tag <= word_tag1;
      ot_offset <= {3'b001, word_offset1};
      ot_bytes <= word_bytes1;
      ot_data <= word_data1;
      ot_csum <= word_eop1 ? word_csum1 : 16'h0000;
    end else begin
      ot_tag <= '0;
      ot_offset <= '0;
      ot_bytes <= '0;
      ot_data <= '0;
      ot_csum <= '0;
    end
  end

endmodule
