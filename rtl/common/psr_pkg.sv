// Rasalgethi-PSR shared sizes
package psr_pkg;

  // pattern length and delay line
  localparam int MAX_PATTERN_BYTES = 40;
  localparam int FETCH_ALLOWANCE_BYTES = 12;
  localparam int DELAY_BYTES = MAX_PATTERN_BYTES + FETCH_ALLOWANCE_BYTES;
  localparam int RING_BYTES = 64;
  localparam int POSITION_BITS = 8;

  // per-context buffers
  localparam int CONTEXT_WORDS = 4;
  localparam int PACKET_QUEUE_DEPTH = 4;
  localparam int SPAN_QUEUE_DEPTH = 8;
  localparam int SPAN_BITS = $clog2(SPAN_QUEUE_DEPTH);
  localparam int CREDIT_THRESHOLD_BYTES = 10;
  localparam int LAST_CREDIT_THRESHOLD_BYTES = 12;
  localparam int ROOM_THRESHOLD_BYTES = 6;

  // tables
  localparam int PATTERNS = 64;
  localparam int LENGTH_BITS = 6;
  localparam int STATE_BITS = 8;
  localparam int ENTRY_ADDRESS_BITS = 11;

  // register bus
  localparam int LANE_ADDRESS_BITS = 13;

  // collector
  localparam int COLLECTOR_DEPTH = 8;
  localparam int HOLD_THRESHOLD = 1;

  localparam logic [31:0] DEVICE_ID = 32'h5053_5201;

endpackage
