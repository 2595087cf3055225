// Event pulses
module psr_lane_back_events (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       kept_text,
  input  logic       kept_binary,
  input  logic [1:0] overlap_count,
  input  logic [1:0] late_count,
  input  logic       late_word,

  output logic       ev_kept_text,
  output logic       ev_kept_binary,
  output logic [1:0] ev_overlap,
  output logic [1:0] ev_late
);

  // A byte can drop a text and a binary match at once, and a late word can meet two full span
  // queues, so each event carries its count (0 to 2 overlaps, 0 to 3 late matches) and the
  // counters add it in one cycle. Nothing waits, so no run of coincident events can be lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_kept_text <= 1'b0;
      ev_kept_binary <= 1'b0;
      ev_overlap <= 2'd0;
      ev_late <= 2'd0;
    end else begin
      ev_kept_text <= kept_text;
      ev_kept_binary <= kept_binary;
      ev_overlap <= overlap_count;
      ev_late <= late_count + 2'(late_word);
    end
  end

endmodule
