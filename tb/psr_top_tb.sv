// Rasalgethi-PSR top-level testbench
`timescale 1ns/1ps

module psr_top_tb;

  // sizes and limits
  localparam int CONTEXTS = 8;
  localparam int LANES = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int MGMT_RESET_CYCLES = 8;

  // A reset pin passes two synchronizer stages, so the core's ports are low from the third
  // core edge with core_rst_n low, and ctl_ack, a register behind them, from the fourth.
  localparam int CORE_PORTS_LOW_AGE = 3;
  localparam int MGMT_ACK_LOW_AGE = 4;
  localparam int CONTROL_TIMEOUT = 4000;
  localparam int STALL_TIMEOUT = 40000;
  localparam int ERRORS_SHOWN = 40;
  localparam int ERRORS_FATAL = 400;
  localparam longint COUNTER_CARRY = 65536;
  localparam int CARRY_MARGIN = 1000;
  localparam real CORE_MHZ = 117.5;
  localparam real MGMT_PERIOD = 20.0;

  // At the specified clocks a performed access is answered within these mgmt_clk edges of the
  // first edge that samples ctl_req, unless a reset was asserted in the last RESET_QUIET_EDGES.
  localparam int ANSWER_EDGES = 9;
  localparam int LANE_WRITE_ANSWER_EDGES = 8;
  localparam int RESET_QUIET_EDGES = 32;

  // The credit rule is sized for a source that answers in 8 cycles. Waiting beyond that is
  // counted as a feed gap, which stops the packet's latency count.
  localparam int ANSWER_ALLOWANCE = 8;

  // unit bases
  localparam logic [15:0] UNIT_ALL_LANES = 16'h8000;
  localparam logic [15:0] UNIT_TOP = 16'hA000;
  localparam logic [15:0] UNIT_TEXT_STORE = 16'hC000;
  localparam logic [15:0] UNIT_BINARY_STORE = 16'hE000;

  // top registers
  localparam logic [15:0] TOP_ID = UNIT_TOP | 16'h000;
  localparam logic [15:0] TOP_SESSION = UNIT_TOP | 16'h001;
  localparam logic [15:0] TOP_STATUS = UNIT_TOP | 16'h002;
  localparam logic [15:0] TOP_PATTERN_BYTES = UNIT_TOP | 16'h003;
  localparam logic [15:0] TOP_STARTS = UNIT_TOP | 16'h010;
  localparam logic [15:0] TOP_REFUSED = UNIT_TOP | 16'h011;
  localparam logic [15:0] TOP_PROTOCOL = UNIT_TOP | 16'h012;
  localparam logic [15:0] TOP_EGRESS_WORDS = UNIT_TOP | 16'h013;
  localparam logic [31:0] DEVICE_ID = 32'h5053_5201;

  // lane registers
  localparam logic [12:0] LANE_TEXT_ENTRY = 13'h0000;
  localparam logic [12:0] LANE_BINARY_ENTRY = 13'h0800;
  localparam logic [12:0] LANE_CLASS = 13'h1000;
  localparam logic [12:0] LANE_TEXT_LENGTH = 13'h1100;
  localparam logic [12:0] LANE_BINARY_LENGTH = 13'h1140;
  localparam logic [12:0] LANE_CONFIG = 13'h1180;
  localparam logic [12:0] LANE_STATUS = 13'h1181;
  localparam logic [12:0] LANE_COUNTERS = 13'h1190;

  // lane counter order
  localparam int COUNT_TEXT = 0;
  localparam int COUNT_BINARY = 1;
  localparam int COUNT_OVERLAP = 2;
  localparam int COUNT_LATE = 3;
  localparam int COUNT_PARITY = 4;
  localparam int COUNT_PACKETS = 5;
  localparam int LANE_COUNTER_KINDS = 6;

  // port word kinds
  localparam int PORT_PACKET = 0;
  localparam int PORT_INJECTED = 1;
  localparam int PORT_PROBE = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  real core_period = 8.51;

  // ingress port
  logic ig_valid = 1'b0;
  logic ig_sop = 1'b0;
  logic ig_eop = 1'b0;
  logic [15:0] ig_tag = '0;
  logic [15:0] ig_offset = '0;
  logic [2:0] ig_bytes = '0;
  logic [63:0] ig_data = '0;
  wire ig_ready;
  wire ig_cr_valid;
  wire ig_cr_last;
  wire [15:0] ig_cr_tag;

  // egress port
  wire eg_valid;
  wire eg_sop;
  wire eg_eop;
  wire [15:0] eg_tag;
  wire [15:0] eg_offset;
  wire [2:0] eg_bytes;
  wire [63:0] eg_data;
  wire [15:0] eg_csum;
  logic eg_ready = 1'b0;

  // control port
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [15:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  wire ctl_ack;
  wire ctl_err;
  wire [31:0] ctl_rdata;

  // test inputs
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  psr_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .ig_valid    (ig_valid),
    .ig_sop      (ig_sop),
    .ig_eop      (ig_eop),
    .ig_tag      (ig_tag),
    .ig_offset   (ig_offset),
    .ig_bytes    (ig_bytes),
    .ig_data     (ig_data),
    .ig_ready    (ig_ready),
    .ig_cr_valid (ig_cr_valid),
    .ig_cr_last  (ig_cr_last),
    .ig_cr_tag   (ig_cr_tag),
    .eg_valid    (eg_valid),
    .eg_sop      (eg_sop),
    .eg_eop      (eg_eop),
    .eg_tag      (eg_tag),
    .eg_offset   (eg_offset),
    .eg_bytes    (eg_bytes),
    .eg_data     (eg_data),
    .eg_csum     (eg_csum),
    .eg_ready    (eg_ready),
    .ctl_req     (ctl_req),
    .ctl_we      (ctl_we),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_ack     (ctl_ack),
    .ctl_err     (ctl_err),
    .ctl_rdata   (ctl_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "workload";
  string vector_folder = "tests/cases";
  string case_override = "";
  int seed = 1;
  int passes = 0;

  // verdict
  int error_count = 0;
  bit verdict_printed = 1'b0;

  // cycle count
  longint core_cycle = 0;

  // case contents
  string case_name = "";
  int case_pattern_bytes = 0;
  logic [15:0] write_address[$];
  logic [31:0] write_value[$];
  logic [15:0] packet_offset[$];
  logic [15:0] packet_csum[$];
  int packet_words[$];
  int packet_first[$];
  int packet_payload[$];
  logic [63:0] ingress_data[$];
  logic [2:0] ingress_bytes[$];
  logic [63:0] egress_data[$];
  longint expected_text = 0;
  longint expected_binary = 0;
  longint expected_overlap = 0;
  longint expected_parity = 0;
  longint case_payload_bytes = 0;

  // table contents as written
  logic [31:0] table_model[int];

  // packets in flight
  int flight_packet[$];
  logic [15:0] flight_tag[$];
  int flight_next[$];
  bit flight_started[$];
  bit flight_credit[$];
  longint flight_ready[$];
  bit flight_end_sent[$];
  bit flight_retired[$];
  int flight_received[$];
  bit flight_done[$];
  int flight_word_base[$];
  logic [15:0] flight_offset[$];
  longint word_accept[$];
  longint word_credit[$];
  int flight_of_tag[int];
  int active_flights[$];
  int tag_sequence = 0;
  logic [15:0] tag_base = 16'h0000;
  logic [15:0] tag_step = 16'h9e37;

  // context assignment, index lane + 4 x context
  int context_flight[CONTEXTS];
  int context_pointer = 0;
  int flight_context[$];
  int contexts_to_free[$];
  int context_last_flight[CONTEXTS];
  int flight_previous[$];

  // source settings
  bit source_enable = 1'b0;
  int launch_queue[$];
  longint start_slot[$];
  int max_open = CONTEXTS;
  int open_count = 0;
  int answer_min = ANSWER_ALLOWANCE;
  int answer_max = ANSWER_ALLOWANCE;
  int start_gap_min = 0;
  int start_gap_max = 0;
  bit random_pick = 1'b0;

  // Moving a packet by whole frame words keeps its payload alignment and the parity of every
  // frame byte offset, so the expected words and adjustment stay the same.
  int shift_words_max = 0;
  int group_size = 0;
  int group_started = 0;

  // port state
  bit port_busy = 1'b0;
  int port_kind = PORT_PACKET;
  int port_flight = 0;
  int port_word = 0;
  bit probe_ingress = 1'b0;
  bit ingress_allowed = 1'b0;

  // injected words
  logic inject_sop[$];
  logic inject_eop[$];
  logic [15:0] inject_tag[$];
  logic [15:0] inject_offset[$];
  logic [2:0] inject_bytes[$];
  logic [63:0] inject_data[$];
  int injected_accepted = 0;
  int no_credit_flight = -1;
  bit no_credit_pending = 1'b0;

  // a start word sent in the cycle of a last credit, with every context taken
  bit start_on_last_credit = 1'b0;
  int credit_start_flight = -1;
  longint last_credit_cycle = -1;
  bit start_met_credit = 1'b0;

  // A packet alone in the block gets its last credit straight from the top when its end word
  // follows the word before it by ALONE_END_GAP cycles and has at most EARLY_END_BYTES bytes;
  // a longer end word waits for the lane's last credit. The source waits end_word_wait cycles
  // after the end word's credit.
  localparam int ALONE_END_GAP = 40;
  localparam int EARLY_CREDIT_CYCLES = 2;
  localparam int EARLY_END_BYTES = 6;
  int end_word_wait = 0;
  longint sink_low_cycle = 0;
  longint early_credit_due[int];
  longint lane_credit_after[int];
  int early_credits_checked[CONTEXTS];
  int lane_credits_checked[CONTEXTS];

  // A source that answers every credit at the edge that samples it and starts a packet at the
  // edge of every last credit, for the worst case of the latency budget.
  bit credit_paced = 1'b0;
  int retired_flight = -1;
  int handovers[LANES];
  longint lane_latency[LANES];
  longint paced_worst = 0;
  int paced_worst_flight = -1;
  int paced_worst_word = 0;

  // Eight contexts started at edges that make their output words finish together. The
  // calibration keeps each context's fewest cycles from start word to the egress of word k,
  // less 16k, and the lined-up rounds compare their lead packets with that. A calibrated
  // offset can hold a cycle of collector wait of its own, so a lead word 5 cycles late had at
  // least 5 words ahead of it, 2 more than the latency budget counts.
  localparam int WORD_CYCLES = 16;
  localparam int ALIGN_LEAD_MIN = 320;
  localparam int ALIGN_LEAD_MAX = 480;
  localparam int ALIGN_WAIT_MIN = 5;
  localparam int ALIGN_ROUNDS = 4;
  bit align_calibrating = 1'b0;
  bit align_watching = 1'b0;
  longint align_offset[CONTEXTS];
  longint align_due[int];
  longint align_wait_worst = 0;
  int align_wait_context = -1;
  longint burst_cycle = -1;
  int burst_words = 0;
  int burst_longest = 0;
  logic [CONTEXTS-1:0] burst_contexts = '0;
  int full_bursts = 0;
  longint round_latency[LANES];

  // Start words behind short words of the other context. In each lane a whole-word packet and,
  // in the other context, a packet whose end word carries 1 byte are followed at their last
  // credits by a long whole-word packet and by a packet of 1 byte in each of two words. The
  // second packet is picked by length so that its last byte is scanned a target number of cycles
  // after the first packet's, which brings its end word and the two 1-byte words to the collector
  // just ahead of the long packet's first word.
  localparam int ROLE_FIRST = 0;
  localparam int ROLE_LONG = 1;
  localparam int ROLE_TWO_BYTE = 2;
  localparam int ROLE_SECOND = 3;
  localparam int ROUND_PACKETS = 3 * LANES;
  localparam int SHORT_TARGET_MIN = 9;
  localparam int SHORT_TARGET_MAX = 11;
  localparam int SHORT_WINDOW = 16;
  bit short_watching = 1'b0;
  int successor[int];
  int follower[int];
  int short_role[int];
  int short_pool[$];
  int short_base = 0;
  int short_first_flight = 0;
  int short_target[LANES];
  int short_reached[LANES];
  int short_length[LANES];
  longint short_worst[LANES];
  longint short_lead_word[LANES];
  longint short_seen_first[LANES];
  longint short_seen_last[LANES];
  int short_seen_words[LANES];

  // Pairs of packets in every context: one of 8m + 1 payload bytes at a whole-word offset, whose
  // end word carries 1 byte, then one of 2 payload bytes at offset 8k + 7, 1 byte in each of its
  // two words. Pair j of every context has the same m and every credit of a round the same
  // answer, so the eight contexts keep in step and their 1-byte words reach the collector close
  // together. Round 0 has m = 7, answers at once and start words 0 or 1 edge after the freeing
  // credit. The later rounds draw m, take each answer of 0 to 8 edges once, and send start words
  // at one of two neighbouring edges from 0 to 3 after the freeing credit. The port takes one word
  // an edge, so the source reserves an edge for each word it owes, and a word that cannot have its
  // edge goes later and is counted as moved.
  localparam int KIND_LONG = 0;
  localparam int KIND_TWO_BYTE = 1;
  localparam int HOLD_PAIRS = 4;
  localparam int HOLD_PAIRS_MIN = 2;
  localparam int HOLD_WORDS_MIN = 2;
  localparam int HOLD_WORDS_MAX = 12;
  localparam int HOLD_FIRST_WORDS = 7;
  localparam int HOLD_DELAY_MAX = 3;
  localparam int HOLD_ROUNDS = ANSWER_ALLOWANCE + 2;
  bit hold_source = 1'b0;
  bit hold_watching = 1'b0;
  bit hold_round_open = 1'b0;
  int hold_answer = 0;
  int hold_delay_low = 0;
  int hold_delay_high = 0;
  int hold_kind[int];
  int hold_pool[int][$];
  int hold_two_byte[$];
  int hold_two_byte_next = 0;
  int hold_round_words[HOLD_PAIRS];
  int hold_pairs_started[CONTEXTS];
  longint hold_longs_sent = 0;
  int hold_next_kind[CONTEXTS];
  longint hold_freed[CONTEXTS];
  longint hold_wanted[CONTEXTS];
  int hold_drawn[CONTEXTS];
  bit hold_opening[CONTEXTS];
  bit hold_waited[CONTEXTS];
  bit hold_moved[CONTEXTS];
  longint hold_word_due[int];
  longint hold_word_credit[int];
  bit hold_word_waited[int];
  bit hold_word_moved[int];

  // reserved edges: a further word's owner is its flight and a start word's is -1 - context
  int hold_edge_owner[longint];
  bit hold_presented = 1'b0;

  // what each start word and further word met, by flight or by word index
  int hold_aimed_context[int];
  int hold_drawn_delay[int];
  bit hold_opening_start[int];
  bit hold_start_waited[int];
  bit hold_start_moved[int];
  bit hold_answer_waited[int];
  bit hold_answer_moved[int];
  longint hold_retired[int];

  // hold as seen at the ports: ig_ready low with eg_ready high in a running session
  bit hold_was_low = 1'b0;
  longint hold_rises[$];
  longint hold_low_cycles = 0;
  longint hold_lane_worst[LANES];
  longint hold_round_worst[LANES];
  longint hold_worst = 0;
  int hold_worst_flight = -1;
  int hold_worst_word = 0;
  int hold_worst_rises = 0;
  longint hold_over = 0;

  // Words timed against the edge where hold rises. The edge is found at the ports, from the
  // first ig_ready after a session start and the last ig_ready before it falls, and a repeat of
  // the same traffic after a core reset meets it again.
  localparam int TIMED_START = 0;
  localparam int TIMED_NEXT = 1;
  localparam int TIMED_STRAY_END = 2;
  localparam int TIMED_REFUSED_START = 3;
  bit watch_hold = 1'b0;
  bit ready_before = 1'b0;
  longint anchor_cycle = -1;
  longint hold_rise_cycle = -1;
  longint hold_end_cycle = -1;
  longint quiet_from = -1;
  longint quiet_to = -1;
  longint timed_cycle[$];
  int timed_kind[$];
  int timed_index[$];
  int timed_flight[$];
  int held_flight = -1;
  int timed_flight_started = -1;
  logic [15:0] timed_refused_tag = '0;
  int stray_position = -1;
  longint release_cycle = 0;
  int held_word = -1;
  longint credit_cycle_log[$];
  int credit_flight_log[$];
  bit credit_last_log[$];

  // table variants
  bit renumber_binary = 1'b0;

  // sink settings
  int sink_ready_percent = 100;
  int stall_left = 0;
  int stall_trigger = 0;
  int stall_countdown = -1;
  int stall_offset = 0;
  int stall_length = 0;
  bit stall_armed = 1'b0;

  // core reset tracking
  int core_reset_age = 0;
  bit egress_waiting = 1'b0;
  logic [151:0] egress_held = '0;

  // scoreboard totals since the last counter clear
  longint count_starts = 0;
  longint count_egress_words = 0;
  longint count_packets_done = 0;
  longint expected_count[LANE_COUNTER_KINDS];
  int clear_rotation = 0;

  // traffic totals
  longint accepted_words = 0;
  longint payload_accepted = 0;
  longint credits_seen = 0;
  longint egress_seen = 0;
  longint flights_done = 0;
  longint hold_cycles = 0;

  // throughput window
  int window_first_start = 16;
  longint starts_accepted = 0;
  longint window_start_cycle = -1;
  longint window_start_bytes = 0;
  longint window_end_cycle = -1;
  longint window_end_bytes = 0;

  // latency
  longint worst_latency = 0;
  longint worst_raw_latency = 0;
  bit egress_stalled_run = 1'b0;

  // Named reset tests. Each domain's ports are judged only once a reset has acted there,
  // because until then they show the simulator's start state.
  string reset_test = "";
  int reset_test_errors = 0;
  bit reset_met_access = 1'b0;
  bit core_judged = 1'b0;
  bit mgmt_judged = 1'b0;

  // Never written and without an initial value, so it holds what the simulator gave every
  // register at the start: zeros, ones or random bits.
  logic [63:0] start_state;

  // control port statistics
  int control_mgmt_cycles = 0;
  longint control_raise_core_cycle = 0;
  longint control_fall_core_cycle = 0;
  bit control_busy = 1'b0;

  // messages and verdict

  function automatic void note(string message);
    $display("[%0d] %s: %s", core_cycle, test_name, message);
  endfunction

  function automatic void error(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR [%0d] %s: %s", core_cycle, test_name, message);
    if (error_count >= ERRORS_FATAL)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (verdict_printed)
      return;
    verdict_printed = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
    $finish;
  endfunction

  function automatic void fatal(string message);
    error_count++;
    $display("ERROR [%0d] %s: %s", core_cycle, test_name, message);
    finish_run();
  endfunction

  // clocks

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.51;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Start the management clock at a phase drawn from the seed, so that the two clocks meet
  // at a different offset in each run.
  initial begin : mgmt_clock
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(((phase_seed * 7919 + 4513) % 20000) * 0.001);
    forever begin
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = ~mgmt_clk;
    end
  end

  // vectors

  function automatic int word_bytes(logic eop, logic [2:0] bytes);
    if (!eop)
      return 8;
    return (bytes == 3'd0) ? 8 : int'(bytes);
  endfunction

  task automatic load_case(input string name);
    int file;
    int code;
    string line;
    string kind;
    logic [63:0] field[5];
    int packets;
    int expect_words;
    int expect_egress;
    bit ended;

    // clear the previous case
    case_name = name;
    write_address.delete();
    write_value.delete();
    packet_offset.delete();
    packet_csum.delete();
    packet_words.delete();
    packet_first.delete();
    packet_payload.delete();
    ingress_data.delete();
    ingress_bytes.delete();
    egress_data.delete();
    case_payload_bytes = 0;
    case_pattern_bytes = 0;
    ended = 1'b0;
    expect_words = 0;
    expect_egress = 0;

    file = $fopen({vector_folder, "/", name, ".vec"}, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s/%s.vec", vector_folder, name));
      return;
    end

    // skip the comment line
    code = $fgets(line, file);
    if (code > 0 && line.len() > 0 && line.getc(0) != "#") begin
      if ($sscanf(line, "K %d", field[0]) != 1) begin
        fatal($sformatf("%s.vec: first line is neither a comment nor K: %s", name, line));
        return;
      end
      case_pattern_bytes = int'(field[0]);
    end

    // read the lines
    while (!ended) begin
      code = $fscanf(file, " %s", kind);
      if (code != 1) begin
        fatal($sformatf("%s.vec ends without X", name));
        return;
      end
      if (kind == "K") begin
        code = $fscanf(file, " %d", field[0]);
        case_pattern_bytes = int'(field[0]);
      end else if (kind == "W") begin
        code = $fscanf(file, " %h %h", field[0], field[1]);
        if (code == 2) begin
          write_address.push_back(field[0][15:0]);
          write_value.push_back(field[1][31:0]);
        end
      end else if (kind == "P") begin
        code = $fscanf(file, " %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
        if (code == 5) begin
          if (expect_words != 0 || expect_egress != 0)
            fatal($sformatf("%s.vec: packet %0d starts before the last one is complete", name, packet_words.size()));
          packet_offset.push_back(field[2][15:0]);
          packet_words.push_back(int'(field[3][15:0]));
          packet_csum.push_back(field[4][15:0]);
          packet_first.push_back(ingress_data.size());
          packet_payload.push_back(0);
          expect_words = int'(field[3][15:0]);
          expect_egress = expect_words;
          code = (expect_words > 0) ? 5 : 0;
        end
      end else if (kind == "I") begin
        code = $fscanf(file, " %h %h", field[0], field[1]);
        if (code == 2) begin
          if (expect_words == 0)
            fatal($sformatf("%s.vec: I line outside a packet", name));
          ingress_bytes.push_back(field[0][2:0]);
          ingress_data.push_back(field[1]);
          expect_words--;
        end
      end else if (kind == "E") begin
        code = $fscanf(file, " %h", field[0]);
        if (code == 1) begin
          if (expect_words != 0 || expect_egress == 0)
            fatal($sformatf("%s.vec: E line out of place", name));
          egress_data.push_back(field[0]);
          expect_egress--;
        end
      end else if (kind == "C") begin
        code = $fscanf(file, " %h %h %h %h", field[0], field[1], field[2], field[3]);
        if (code == 4) begin
          expected_text = longint'(field[0][31:0]);
          expected_binary = longint'(field[1][31:0]);
          expected_overlap = longint'(field[2][31:0]);
          expected_parity = longint'(field[3][31:0]);
        end
      end else if (kind == "X") begin
        ended = 1'b1;
        code = 1;
      end else begin
        code = 0;
      end
      if (code == 0 || (code < 0)) begin
        fatal($sformatf("%s.vec: cannot parse a %s line", name, kind));
        return;
      end
    end
    $fclose(file);

    // derive payload sizes
    packets = packet_words.size();
    for (int p = 0; p < packets; p++) begin
      int total;
      int first;
      total = 0;
      first = packet_first[p];
      for (int k = 0; k < packet_words[p]; k++) begin
        bit last;
        last = (k == packet_words[p] - 1);
        total += word_bytes(last, ingress_bytes[first + k]);
      end
      total -= int'(packet_offset[p][2:0]);
      if (total <= 0)
        fatal($sformatf("%s.vec: packet %0d has no payload byte", name, p));
      packet_payload[p] = total;
      case_payload_bytes += total;
    end
    if (egress_data.size() != ingress_data.size())
      fatal($sformatf("%s.vec: %0d ingress words against %0d egress words", name, ingress_data.size(), egress_data.size()));
    if (case_pattern_bytes != 40)
      error($sformatf("%s.vec was generated for %0d pattern bytes, not 40", name, case_pattern_bytes));
    if (renumber_binary)
      renumber_binary_set();
    note($sformatf("case %s: %0d writes, %0d packets, %0d words, %0d payload bytes, counts %0d/%0d/%0d/%0d",
                   name, write_address.size(), packets, ingress_data.size(), case_payload_bytes,
                   expected_text, expected_binary, expected_overlap, expected_parity));
  endtask

  // Load another case that runs on the tables already loaded.
  task automatic switch_case(input string name);
    logic [15:0] loaded_address[$];
    logic [31:0] loaded_value[$];
    string loaded_name;
    loaded_address = write_address;
    loaded_value = write_value;
    loaded_name = case_name;
    load_case(name);
    if (write_address.size() != loaded_address.size()) begin
      error($sformatf("case %s has %0d table writes, %s had %0d", name, write_address.size(), loaded_name, loaded_address.size()));
      return;
    end
    foreach (write_address[i])
      if (write_address[i] != loaded_address[i] || write_value[i] != loaded_value[i]) begin
        error($sformatf("case %s needs other tables than %s (write %0d)", name, loaded_name, i));
        return;
      end
  endtask

  // control port driver

  // Drive the management inputs a quarter period after the edge, clear of the capture edge.
  task automatic mgmt_drive_point();
    @(posedge mgmt_clk);
    #(MGMT_PERIOD / 4.0);
  endtask

  // One four-phase access. answered is 0 when a management reset cut it short or it timed out.
  task automatic control(input bit write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit refused, output bit answered);
    int waited;

    read_data = '0;
    refused = 1'b0;
    answered = 1'b0;

    // wait for the previous acknowledge to fall
    waited = 0;
    while (ctl_ack || !mgmt_rst_n) begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > CONTROL_TIMEOUT) begin
        error($sformatf("ctl_ack stays high before an access to %h", address));
        return;
      end
    end

    // raise the request
    mgmt_drive_point();
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    control_busy = 1'b1;
    control_raise_core_cycle = core_cycle;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge mgmt_clk);
      if (!mgmt_rst_n) begin
        #(MGMT_PERIOD / 4.0);
        ctl_req = 1'b0;
        control_busy = 1'b0;
        return;
      end
      if (ctl_ack)
        break;
      waited++;
      if (waited > CONTROL_TIMEOUT) begin
        error($sformatf("no ctl_ack for the %s of %h", write ? "write" : "read", address));
        #(MGMT_PERIOD / 4.0);
        ctl_req = 1'b0;
        control_busy = 1'b0;
        return;
      end
    end
    refused = ctl_err;
    read_data = ctl_rdata;
    answered = 1'b1;
    control_mgmt_cycles = waited + 1;
    if ((write || refused) && read_data != 32'h0)
      error($sformatf("ctl_rdata %h on a %s of %h", read_data, refused ? "refused access" : "write", address));
    check_answer_time(write, address, refused, waited);

    // finish the handshake
    #(MGMT_PERIOD / 4.0);
    ctl_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge mgmt_clk);
      if (!mgmt_rst_n || !ctl_ack)
        break;
      waited++;
      if (waited > CONTROL_TIMEOUT) begin
        error($sformatf("ctl_ack stays high after the access to %h", address));
        break;
      end
    end
    control_fall_core_cycle = core_cycle;
    control_busy = 1'b0;
  endtask

  // count mgmt_clk edges since either reset pin was low
  int reset_quiet_edges = 0;

  initial begin : reset_quiet
    forever begin
      @(posedge mgmt_clk);
      reset_quiet_edges = (core_rst_n && mgmt_rst_n) ? reset_quiet_edges + 1 : 0;
    end
  end

  function automatic void check_answer_time(input bit write, input logic [15:0] address, input bit refused, input int waited);
    int limit;
    if (refused || reset_quiet_edges < waited + RESET_QUIET_EDGES || core_period > 8.51 * 1.01)
      return;
    limit = (write && address[15:13] <= 3'd4) ? LANE_WRITE_ANSWER_EDGES : ANSWER_EDGES;
    if (waited > limit)
      error($sformatf("the %s of %h was answered at mgmt edge %0d after ctl_req was sampled, limit %0d",
                      write ? "write" : "read", address, waited, limit));
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit refused;
    bit answered;
    control(1'b1, address, data, read_data, refused, answered);
    if (!answered)
      error($sformatf("write of %h to %h not answered", data, address));
    else if (refused)
      error($sformatf("write of %h to %h answered with ctl_err", data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit refused;
    bit answered;
    control(1'b0, address, 32'h0, data, refused, answered);
    if (!answered)
      error($sformatf("read of %h not answered", address));
    else if (refused)
      error($sformatf("read of %h answered with ctl_err", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      error($sformatf("read of %h gives %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic expect_refusal(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit refused;
    bit answered;
    control(write, address, data, read_data, refused, answered);
    if (!answered)
      error($sformatf("%s of %h not answered", write ? "write" : "read", address));
    else if (!refused)
      error($sformatf("%s of %h not answered with ctl_err", write ? "write" : "read", address));
  endtask

  function automatic logic [15:0] lane_address(input int lane, input logic [12:0] address);
    return {lane[2:0], address};
  endfunction

  task automatic read_lane_counter(input int lane, input int kind, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(lane_address(lane, LANE_COUNTERS + 13'(2 * kind)), low);
    read_register(lane_address(lane, LANE_COUNTERS + 13'(2 * kind + 1)), high);
    value = longint'({high[15:0], low[15:0]});
  endtask

  // tables

  function automatic logic [31:0] table_mask(input int unit, input logic [12:0] address);
    if (unit >= 6)
      return 32'hffff_ffff;
    if (address >= LANE_TEXT_LENGTH && address < LANE_CONFIG)
      return 32'h0000_003f;
    if (address == LANE_CONFIG)
      return 32'h0000_00ff;
    return 32'h0000_ffff;
  endfunction

  function automatic bit is_table(input int unit, input logic [12:0] address);
    if (unit >= 6)
      return address < 13'd1024;
    return address <= LANE_CONFIG;
  endfunction

  function automatic int table_key(input int unit, input logic [12:0] address);
    return unit * 8192 + int'(address);
  endfunction

  // Record a write so that read-back can be checked later. A broadcast stands for four lanes.
  function automatic void record_write(input logic [15:0] address, input logic [31:0] data);
    int unit;
    logic [12:0] local_address;
    unit = int'(address[15:13]);
    local_address = address[12:0];
    if (unit == 5 || !is_table(unit, local_address))
      return;
    if (unit == 4) begin
      for (int lane = 0; lane < LANES; lane++)
        table_model[table_key(lane, local_address)] = data & table_mask(lane, local_address);
    end else begin
      table_model[table_key(unit, local_address)] = data & table_mask(unit, local_address);
    end
  endfunction

  task automatic load_tables();
    longint begin_cycle;
    begin_cycle = core_cycle;
    note($sformatf("loading %0d table writes of %s", write_address.size(), case_name));
    for (int i = 0; i < write_address.size(); i++) begin
      write_register(write_address[i], write_value[i]);
      record_write(write_address[i], write_value[i]);
      if (i % 1000 == 999)
        note($sformatf("  %0d writes done", i + 1));
    end
    note($sformatf("tables loaded in %0d cycles", core_cycle - begin_cycle));
  endtask

  // Load the class maps, lengths and class widths lane by lane and the rest by broadcast.
  task automatic load_tables_per_lane();
    longint begin_cycle;
    int lane_writes;
    begin_cycle = core_cycle;
    lane_writes = 0;
    note($sformatf("loading %0d table writes of %s, lane tables lane by lane", write_address.size(), case_name));
    for (int i = 0; i < write_address.size(); i++) begin
      if (write_address[i][15:13] == 3'd4 && write_address[i][12:0] >= LANE_CLASS) begin
        for (int lane = 0; lane < LANES; lane++) begin
          write_register(lane_address(lane, write_address[i][12:0]), write_value[i]);
          record_write(lane_address(lane, write_address[i][12:0]), write_value[i]);
          lane_writes++;
        end
      end else begin
        write_register(write_address[i], write_value[i]);
        record_write(write_address[i], write_value[i]);
      end
    end
    note($sformatf("tables loaded in %0d cycles, %0d of the writes to single lanes", core_cycle - begin_cycle, lane_writes));
  endtask

  // Give binary patterns 3 and 4 the numbers 52 and 53 and the reverse, in the entries, the
  // lengths and the records alike. A pattern number only names a length and a record, so the
  // egress must not change. In the standard set the two patterns are 16 and 6 bytes long.
  function automatic logic [5:0] binary_number(input logic [5:0] pattern);
    case (pattern)
      6'd3: return 6'd52;
      6'd4: return 6'd53;
      6'd52: return 6'd3;
      6'd53: return 6'd4;
      default: return pattern;
    endcase
  endfunction

  function automatic void renumber_binary_set();
    int moved;
    moved = 0;
    foreach (write_address[i]) begin
      logic [15:0] address;
      logic [31:0] value;
      logic [5:0] number;
      address = write_address[i];
      value = write_value[i];
      if (address[15:13] == 3'd7) begin
        write_address[i][9:4] = binary_number(address[9:4]);
      end else if (address[15:13] <= 3'd4 && address[12:0] >= LANE_BINARY_ENTRY && address[12:0] < LANE_CLASS && value[14]) begin
        number = binary_number(value[13:8]);

        // keep the entry's parity, right or wrong
        write_value[i][15] = value[15] ^ (^(number ^ value[13:8]));
        write_value[i][13:8] = number;
      end else if (address[15:13] <= 3'd4 && address[12:0] >= LANE_BINARY_LENGTH && address[12:0] < LANE_CONFIG) begin
        write_address[i][5:0] = binary_number(address[5:0]);
      end
      if (write_address[i] != address || write_value[i] != value)
        moved++;
    end
    note($sformatf("binary patterns 3 and 4 renumbered to 52 and 53 in %0d writes of %s", moved, case_name));
    if (moved == 0)
      error($sformatf("case %s has no binary pattern 3, 4, 52 or 53 to renumber", case_name));
  endfunction

  // Set the class bits above each set's class width in every class map entry. The automata use
  // only the low bits, so the egress must not change.
  function automatic void fill_spare_class_bits();
    logic [7:0] text_spare;
    logic [7:0] binary_spare;
    int filled;
    text_spare = '0;
    binary_spare = '0;
    foreach (write_address[i]) begin
      if (write_address[i][12:0] == LANE_CONFIG) begin
        text_spare = ~8'((16'd1 << write_value[i][3:0]) - 16'd1);
        binary_spare = ~8'((16'd1 << write_value[i][7:4]) - 16'd1);
      end
    end
    filled = 0;
    foreach (write_address[i]) begin
      if (write_address[i][15:13] <= 3'd4 && write_address[i][12:8] == LANE_CLASS[12:8]) begin
        write_value[i][15:0] = write_value[i][15:0] | {binary_spare, text_spare};
        filled++;
      end
    end
    note($sformatf("class bits above the widths set in %0d class map writes (%h, %h)", filled, text_spare, binary_spare));
    if (filled == 0 || (text_spare | binary_spare) == 8'h00)
      error($sformatf("case %s leaves no class bit above its widths to set", case_name));
  endfunction

  // Read an entry back and compare it with what was written; unwritten entries are skipped.
  task automatic check_entry(input int unit, input logic [12:0] address);
    logic [31:0] data;
    int key;
    key = table_key(unit, address);
    if (!table_model.exists(key))
      return;
    read_register({unit[2:0], address}, data);
    if (data != table_model[key])
      error($sformatf("unit %0d entry %h reads %h, written %h", unit, address, data, table_model[key]));
  endtask

  // session

  task automatic start_session();
    ingress_allowed = 1'b1;
    write_register(TOP_SESSION, 32'h1);
    expect_register(TOP_STATUS, 32'h3, 32'h1);
    expect_register(TOP_SESSION, 32'h1, 32'h1);
  endtask

  task automatic wait_stopped(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read_register(TOP_STATUS, status);
      if (status[1]) begin
        if (status[0])
          error("STATUS reports running and stopped together");
        ingress_allowed = 1'b0;
        return;
      end
    end
    error($sformatf("session never reports stopped (%s)", what));
  endtask

  task automatic stop_session();
    write_register(TOP_SESSION, 32'h0);
    wait_stopped("stop request");
    expect_register(TOP_SESSION, 32'h1, 32'h0);
  endtask

  task automatic check_identity();
    logic [31:0] data;
    read_register(TOP_ID, data);
    if (data != DEVICE_ID)
      error($sformatf("ID reads %h", data));
    read_register(TOP_PATTERN_BYTES, data);
    if (data != 32'd40)
      error($sformatf("PATTERN_BYTES reads %0d", data));
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane, LANE_STATUS), data);
      if (data[2:1] != lane[1:0])
        error($sformatf("lane %0d reports lane_id %0d", lane, data[2:1]));
    end
  endtask

  // Write zero to every counter and restart the bench's own totals. The last clear of a lane
  // is its last access before the traffic, so each lane ends on another counter, and the
  // order turns with the seed and with every call.
  task automatic clear_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 1; step <= LANE_COUNTER_KINDS; step++) begin
        int kind;
        kind = (lane + clear_rotation + step) % LANE_COUNTER_KINDS;
        write_register(lane_address(lane, LANE_COUNTERS + 13'(2 * kind)), 32'h0);
      end
    end
    clear_rotation++;
    write_register(TOP_STARTS, 32'h0);
    write_register(TOP_REFUSED, 32'h0);
    write_register(TOP_PROTOCOL, 32'h0);
    write_register(TOP_EGRESS_WORDS, 32'h0);
    forget_totals();
  endtask

  function automatic void forget_totals();
    count_starts = 0;
    count_egress_words = 0;
    count_packets_done = 0;
    foreach (expected_count[kind])
      expected_count[kind] = 0;
  endfunction

  // Add the lane counts of whole passes of the loaded case.
  function automatic void expect_passes(input int count);
    expected_count[COUNT_TEXT] += count * expected_text;
    expected_count[COUNT_BINARY] += count * expected_binary;
    expected_count[COUNT_OVERLAP] += count * expected_overlap;
    expected_count[COUNT_PARITY] += count * expected_parity;
  endfunction

  // Compare every counter with the vectors and with the bench's own totals.
  task automatic check_counters(input longint refused, input longint protocol);
    longint sum[LANE_COUNTER_KINDS];
    longint value;
    logic [31:0] data;
    for (int kind = 0; kind < LANE_COUNTER_KINDS; kind++)
      sum[kind] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < LANE_COUNTER_KINDS; kind++) begin
        read_lane_counter(lane, kind, value);
        sum[kind] += value;
      end
      read_register(lane_address(lane, LANE_STATUS), data);
      if (data[0])
        error($sformatf("lane %0d still busy after the session stopped", lane));
    end
    note($sformatf("lane counters: text %0d binary %0d overlap %0d late %0d parity %0d packets %0d",
                   sum[COUNT_TEXT], sum[COUNT_BINARY], sum[COUNT_OVERLAP], sum[COUNT_LATE],
                   sum[COUNT_PARITY], sum[COUNT_PACKETS]));
    if (sum[COUNT_TEXT] != expected_count[COUNT_TEXT])
      error($sformatf("text matches kept %0d, expected %0d", sum[COUNT_TEXT], expected_count[COUNT_TEXT]));
    if (sum[COUNT_BINARY] != expected_count[COUNT_BINARY])
      error($sformatf("binary matches kept %0d, expected %0d", sum[COUNT_BINARY], expected_count[COUNT_BINARY]));
    if (sum[COUNT_OVERLAP] != expected_count[COUNT_OVERLAP])
      error($sformatf("overlap drops %0d, expected %0d", sum[COUNT_OVERLAP], expected_count[COUNT_OVERLAP]));
    if (sum[COUNT_PARITY] != expected_count[COUNT_PARITY])
      error($sformatf("parity errors %0d, expected %0d", sum[COUNT_PARITY], expected_count[COUNT_PARITY]));
    if (sum[COUNT_LATE] != 0)
      error($sformatf("late record words or full span queues: %0d", sum[COUNT_LATE]));
    if (sum[COUNT_PACKETS] != count_packets_done)
      error($sformatf("lanes completed %0d packets, %0d left the block", sum[COUNT_PACKETS], count_packets_done));
    read_register(TOP_STARTS, data);
    if (longint'(data) != count_starts)
      error($sformatf("start words accepted %0d, sent %0d", data, count_starts));
    read_register(TOP_REFUSED, data);
    if (longint'(data) != refused)
      error($sformatf("start words refused %0d, expected %0d", data, refused));
    read_register(TOP_PROTOCOL, data);
    if (longint'(data) != protocol)
      error($sformatf("protocol errors %0d, expected %0d", data, protocol));
    read_register(TOP_EGRESS_WORDS, data);
    if (longint'(data) != count_egress_words)
      error($sformatf("egress words counted %0d, received %0d", data, count_egress_words));
    note($sformatf("top counters checked: %0d starts, %0d egress words", count_starts, count_egress_words));
  endtask

  // resets

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period * real'($urandom_range(10, 90)) / 100.0);
    core_rst_n = 1'b1;
  endtask

  task automatic release_mgmt_reset();
    @(posedge mgmt_clk);
    #(MGMT_PERIOD * real'($urandom_range(10, 90)) / 100.0);
    mgmt_rst_n = 1'b1;
  endtask

  function automatic real core_reset_minimum();
    return core_period * real'(CORE_RESET_CYCLES);
  endfunction

  function automatic real mgmt_reset_minimum();
    return MGMT_PERIOD * real'(MGMT_RESET_CYCLES);
  endfunction

  // A length from the minimum up to four times it.
  function automatic real reset_length(input real minimum);
    return minimum * (1.0 + real'($urandom_range(300)) / 100.0);
  endfunction

  // Assert the core reset within the next core period, clear of the edge it is called at, and
  // hold it for length ns. At the minimum length the pin is low across exactly 16 core edges.
  task automatic pulse_core_reset(input real length);
    #(core_period * real'($urandom_range(5, 95)) / 100.0);
    core_rst_n = 1'b0;
    ingress_allowed = 1'b0;
    reset_met_access = control_busy;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_mgmt_reset(input real length);
    #(MGMT_PERIOD * real'($urandom_range(5, 95)) / 100.0);
    mgmt_rst_n = 1'b0;
    reset_met_access = control_busy;
    #(length);
    mgmt_rst_n = 1'b1;
  endtask

  // Assert both resets at one instant and release each after its own minimum length.
  task automatic pulse_both_resets();
    #(core_period * real'($urandom_range(5, 95)) / 100.0);
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    ingress_allowed = 1'b0;
    reset_met_access = control_busy;
    fork
      begin
        #(core_reset_minimum());
        core_rst_n = 1'b1;
      end
      begin
        #(mgmt_reset_minimum());
        mgmt_rst_n = 1'b1;
      end
    join
  endtask

  // Print the name of a required reset test as it starts, and its verdict as it ends.
  function automatic void reset_test_begin(input string name);
    reset_test = name;
    reset_test_errors = error_count;
    note($sformatf("reset test: %s", name));
  endfunction

  function automatic void reset_test_end();
    if (error_count == reset_test_errors)
      note($sformatf("reset test: %s: PASS", reset_test));
    else
      note($sformatf("reset test: %s: FAIL (%0d errors)", reset_test, error_count - reset_test_errors));
    reset_test = "";
  endfunction

  // A run from a start of zeros tests nothing here, so it fails.
  function automatic void check_start_state();
    if (start_state == '0)
      error("every register started at 0, so this run has no random start state (it needs +verilator+rand+reset+2)");
    else if (&start_state)
      note("every register started at 1");
    else
      note($sformatf("registers started at random values (%h)", start_state));
  endfunction

  // Bring the block out of power-up reset, check its identity and load a case.
  task automatic bring_up(input string name, input int core_cycles);
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        release_core_reset();
      end
      begin
        repeat (MGMT_RESET_CYCLES + 2) @(posedge mgmt_clk);
        release_mgmt_reset();
      end
    join
    repeat (8) @(posedge mgmt_clk);
    note("out of reset");
    expect_register(TOP_STATUS, 32'h3, 32'h2);
    check_identity();
    load_case(name);
    load_tables();
  endtask

  // source model

  function automatic int answer_delay();
    return $urandom_range(answer_max, answer_min);
  endfunction

  function automatic logic [15:0] fresh_tag();
    logic [15:0] tag;
    tag = tag_base + tag_step * 16'(tag_sequence);
    tag_sequence++;
    return tag;
  endfunction

  function automatic void reset_start_slots();
    start_slot.delete();
    for (int i = 0; i < max_open; i++)
      start_slot.push_back(core_cycle);
  endfunction

  function automatic void launch_pass();
    for (int p = 0; p < packet_words.size(); p++)
      launch_queue.push_back(p);
  endfunction

  function automatic int new_flight(input int packet);
    int flight;
    flight = flight_packet.size();
    flight_packet.push_back(packet);
    flight_tag.push_back(fresh_tag());
    flight_next.push_back(0);
    flight_started.push_back(1'b0);
    flight_credit.push_back(1'b0);
    flight_ready.push_back(0);
    flight_end_sent.push_back(1'b0);
    flight_retired.push_back(1'b0);
    flight_received.push_back(0);
    flight_done.push_back(1'b0);
    flight_word_base.push_back(word_accept.size());
    flight_offset.push_back(packet_offset[packet] + 16'(8 * $urandom_range(shift_words_max)));
    flight_context.push_back(-1);
    flight_previous.push_back(-1);
    for (int k = 0; k < packet_words[packet]; k++) begin
      word_accept.push_back(-1);
      word_credit.push_back(-1);
    end
    flight_of_tag[int'(flight_tag[flight])] = flight;
    active_flights.push_back(flight);
    open_count++;
    return flight;
  endfunction

  function automatic void finish_flight(input int flight);
    if (flight_done[flight] || !flight_retired[flight])
      return;
    if (flight_received[flight] != packet_words[flight_packet[flight]])
      return;
    flight_done[flight] = 1'b1;
    flight_of_tag.delete(int'(flight_tag[flight]));
    for (int i = 0; i < active_flights.size(); i++) begin
      if (active_flights[i] == flight) begin
        active_flights.delete(i);
        break;
      end
    end
    flights_done++;
    count_packets_done++;
  endfunction

  // Forget every packet in the block, as a core reset does.
  function automatic void abort_traffic();
    int aborted;
    aborted = active_flights.size();
    foreach (active_flights[i])
      flight_done[active_flights[i]] = 1'b1;
    active_flights.delete();
    flight_of_tag.delete();
    launch_queue.delete();
    inject_sop.delete();
    inject_eop.delete();
    inject_tag.delete();
    inject_offset.delete();
    inject_bytes.delete();
    inject_data.delete();
    open_count = 0;
    free_contexts();
    port_busy = 1'b0;
    source_enable = 1'b0;
    no_credit_pending = 1'b0;
    no_credit_flight = -1;
    egress_waiting = 1'b0;
    forget_totals();
    if (aborted > 0)
      note($sformatf("core reset aborts %0d packets", aborted));
  endfunction

  function automatic void free_contexts();
    foreach (context_flight[index]) begin
      context_flight[index] = -1;
      context_last_flight[index] = -1;
    end
    context_pointer = 0;
    contexts_to_free.delete();
  endfunction

  // Give a start word the first free context at or after the pointer.
  function automatic void assign_context(input int flight);
    int index;
    index = -1;
    for (int step = CONTEXTS - 1; step >= 0; step--)
      if (context_flight[(context_pointer + step) % CONTEXTS] < 0)
        index = (context_pointer + step) % CONTEXTS;
    if (index < 0) begin
      error($sformatf("start word of tag %h accepted while every context holds a packet", flight_tag[flight]));
      return;
    end
    context_flight[index] = flight;
    flight_context[flight] = index;
    flight_previous[flight] = context_last_flight[index];
    context_last_flight[index] = flight;
    context_pointer = (index + 1) % CONTEXTS;
  endfunction

  // The top frees a context at the edge where its last credit leaves ig_cr_valid, so a start
  // word that transfers at that same edge can take it.
  function automatic void release_contexts();
    foreach (contexts_to_free[i])
      if (flight_context[contexts_to_free[i]] >= 0)
        context_flight[flight_context[contexts_to_free[i]]] = -1;
    contexts_to_free.delete();
  endfunction

  function automatic bit flights_pending();
    return launch_queue.size() != 0 || port_busy || inject_sop.size() != 0 || active_flights.size() != 0;
  endfunction

  // Take one credit pulse. It must name a started packet that has no credit outstanding.
  function automatic void take_credit(input logic [15:0] tag, input logic last);
    int flight;
    int packet;
    credits_seen++;
    if (!flight_of_tag.exists(int'(tag))) begin
      error($sformatf("credit (last %0d) for tag %h, which has no open packet", last, tag));
      return;
    end
    flight = flight_of_tag[int'(tag)];
    packet = flight_packet[flight];
    if (!flight_started[flight] || flight_retired[flight]) begin
      error($sformatf("credit for tag %h before its start word or after its last credit", tag));
      return;
    end
    if (last) begin
      if (!flight_end_sent[flight] || flight_next[flight] != packet_words[packet]) begin
        error($sformatf("last credit for tag %h before its end word was accepted", tag));
        return;
      end
      flight_retired[flight] = 1'b1;
      last_credit_cycle = core_cycle;
      retired_flight = flight;
      if (hold_watching)
        hold_retired[flight] = core_cycle;
      check_early_credit(flight);
      contexts_to_free.push_back(flight);
      open_count--;
      start_slot.push_back(core_cycle + answer_delay() + $urandom_range(start_gap_max, start_gap_min));
      finish_flight(flight);
    end else begin
      if (flight_end_sent[flight]) begin
        error($sformatf("non-last credit for tag %h after its end word", tag));
        return;
      end
      if (flight_credit[flight]) begin
        error($sformatf("second credit outstanding for tag %h", tag));
        return;
      end
      check_credit_turnaround(flight);
      flight_credit[flight] = 1'b1;
      flight_ready[flight] = core_cycle + answer_delay();
      if (flight_next[flight] == packet_words[packet] - 1 && flight_ready[flight] < core_cycle + end_word_wait)
        flight_ready[flight] = core_cycle + end_word_wait;
      word_credit[flight_word_base[flight] + flight_next[flight]] = core_cycle;
    end
  endfunction

  // Book the word that the port transferred at this edge.
  function automatic void take_accept();
    int flight;
    int packet;
    int word;
    int bytes;
    port_busy = 1'b0;
    if (port_kind == PORT_PROBE) begin
      error("a word was accepted while the core is in reset or stopped");
      return;
    end
    if (port_kind == PORT_INJECTED) begin
      injected_accepted++;
      return;
    end
    flight = port_flight;
    word = port_word;
    packet = flight_packet[flight];
    accepted_words++;
    word_accept[flight_word_base[flight] + word] = core_cycle;
    flight_next[flight] = word + 1;
    if (word == 0) begin
      flight_started[flight] = 1'b1;
      if (flight == credit_start_flight && core_cycle == last_credit_cycle)
        start_met_credit = 1'b1;
      assign_context(flight);
      if (credit_paced && core_cycle == last_credit_cycle && flight_previous[flight] == retired_flight &&
          flight_context[flight] >= 0)
        handovers[flight_context[flight] % LANES]++;
      count_starts++;
      starts_accepted++;
    end else begin
      flight_credit[flight] = 1'b0;
    end
    if (word == packet_words[packet] - 1) begin
      flight_end_sent[flight] = 1'b1;
      expect_early_credit(flight, word);
    end
    bytes = word_bytes(word == packet_words[packet] - 1, ingress_bytes[packet_first[packet] + word]);
    if (word == 0)
      bytes -= int'(packet_offset[packet][2:0]);
    payload_accepted += bytes;
    if (word == 0 && starts_accepted == window_first_start) begin
      window_start_cycle = core_cycle;
      window_start_bytes = payload_accepted;
    end
    if (word == 0 && launch_queue.size() == 0 && starts_accepted > window_first_start) begin
      window_end_cycle = core_cycle;
      window_end_bytes = payload_accepted;
    end
    if (no_credit_flight == flight && !flight_end_sent[flight])
      no_credit_pending = 1'b1;
  endfunction

  // Note when the last credit of an end word is due: no other packet in the block, eg_ready high
  // since the start word and the previous word ALONE_END_GAP cycles back.
  function automatic void expect_early_credit(input int flight, input int word);
    longint previous;
    if (word == 0 || active_flights.size() != 1 || active_flights[0] != flight)
      return;
    if (sink_low_cycle >= word_accept[flight_word_base[flight]])
      return;
    previous = word_accept[flight_word_base[flight] + word - 1];
    if (core_cycle - previous < ALONE_END_GAP)
      return;
    if (word_bytes(1'b1, ingress_bytes[packet_first[flight_packet[flight]] + word]) > EARLY_END_BYTES)
      lane_credit_after[flight] = core_cycle + EARLY_CREDIT_CYCLES;
    else
      early_credit_due[flight] = core_cycle + EARLY_CREDIT_CYCLES;
  endfunction

  function automatic void check_early_credit(input int flight);
    if (lane_credit_after.exists(flight)) begin
      if (core_cycle <= lane_credit_after[flight])
        error($sformatf("tag %h, alone in lane %0d context %0d: end word of more than %0d bytes took the top's early last credit",
                        flight_tag[flight], flight_context[flight] % LANES, flight_context[flight] / LANES,
                        EARLY_END_BYTES));
      else
        lane_credits_checked[flight_context[flight]]++;
      lane_credit_after.delete(flight);
    end
    if (!early_credit_due.exists(flight))
      return;
    if (core_cycle != early_credit_due[flight])
      error($sformatf("tag %h, alone in lane %0d context %0d: last credit %0d cycles after its end word, expected %0d",
                      flight_tag[flight], flight_context[flight] % LANES, flight_context[flight] / LANES,
                      core_cycle - early_credit_due[flight] + EARLY_CREDIT_CYCLES, EARLY_CREDIT_CYCLES));
    else
      early_credits_checked[flight_context[flight]]++;
    early_credit_due.delete(flight);
  endfunction

  // Cycles of feed gap that fall between the acceptance of word j and the egress cycle.
  function automatic longint gap_cycles(input int flight, input int word, input longint egress_cycle);
    longint total;
    longint accepted;
    longint gap_start;
    longint gap_end;
    int base;
    base = flight_word_base[flight];
    accepted = word_accept[base + word];
    total = 0;
    for (int k = word + 1; k < packet_words[flight_packet[flight]]; k++) begin
      if (word_credit[base + k] < 0)
        break;
      gap_start = word_credit[base + k] + ANSWER_ALLOWANCE;
      gap_end = (word_accept[base + k] >= 0) ? word_accept[base + k] : egress_cycle;
      if (gap_end > egress_cycle)
        gap_end = egress_cycle;
      if (gap_start < accepted)
        gap_start = accepted;
      if (gap_end > gap_start)
        total += gap_end - gap_start;
    end
    return total;
  endfunction

  // Check one egress word against the vectors.
  function automatic void take_egress();
    int flight;
    int packet;
    int word;
    int first;
    int last_word;
    logic [2:0] bytes;
    logic [15:0] csum;
    longint raw;
    longint net;
    egress_seen++;
    count_egress_words++;
    if (!flight_of_tag.exists(int'(eg_tag))) begin
      error($sformatf("egress word for tag %h, which has no open packet (offset %h)", eg_tag, eg_offset));
      return;
    end
    flight = flight_of_tag[int'(eg_tag)];
    packet = flight_packet[flight];
    first = packet_first[packet];
    last_word = packet_words[packet] - 1;
    word = int'(eg_offset) - int'(flight_offset[flight][15:3]);
    if (eg_offset[15:13] != 3'b000)
      error($sformatf("tag %h: eg_offset %h has bits 15:13 set", eg_tag, eg_offset));
    if (word < 0 || word > last_word) begin
      error($sformatf("tag %h: egress offset %h is outside the packet", eg_tag, eg_offset));
      return;
    end
    if (word < flight_received[flight]) begin
      error($sformatf("tag %h: word %0d left twice", eg_tag, word));
      return;
    end
    if (word > flight_received[flight]) begin
      error($sformatf("tag %h: word %0d left before word %0d", eg_tag, word, flight_received[flight]));
      return;
    end
    if (word >= flight_next[flight]) begin
      error($sformatf("tag %h: word %0d left before it was accepted", eg_tag, word));
      return;
    end

    // packets of one context leave in order
    if (flight_previous[flight] >= 0 && !flight_done[flight_previous[flight]])
      error($sformatf("tag %h word %0d left before tag %h, which held its context before it, had left whole",
                      eg_tag, word, flight_tag[flight_previous[flight]]));

    // check the delay line depth of an open packet
    if (!flight_end_sent[flight] && 8 * (flight_next[flight] - word - 1) < case_pattern_bytes + 11)
      error($sformatf("tag %h word %0d left with only %0d later words accepted and its end word not yet sent",
                      eg_tag, word, flight_next[flight] - word - 1));

    bytes = (word == last_word) ? ingress_bytes[first + word] : 3'd0;
    csum = (word == last_word) ? packet_csum[packet] : 16'h0;
    if (eg_sop != (word == 0) || eg_eop != (word == last_word))
      error($sformatf("tag %h word %0d: sop %0d eop %0d", eg_tag, word, eg_sop, eg_eop));
    if (eg_bytes != bytes)
      error($sformatf("tag %h word %0d: eg_bytes %0d, expected %0d", eg_tag, word, eg_bytes, bytes));
    if (late_rule)
      late_egress(flight, packet, word);
    else if (eg_csum != csum)
      error($sformatf("tag %h word %0d: eg_csum %h, expected %h", eg_tag, word, eg_csum, csum));
    if (!late_rule && eg_data != egress_data[first + word])
      error($sformatf("tag %h (%s packet %0d) word %0d: data %h, expected %h, ingress %h", eg_tag, case_name,
                      packet, word, eg_data, egress_data[first + word], ingress_data[first + word]));

    // measure latency
    raw = core_cycle - word_accept[flight_word_base[flight] + word];
    net = raw - gap_cycles(flight, word, core_cycle);
    if (raw > worst_raw_latency)
      worst_raw_latency = raw;
    if (net > worst_latency)
      worst_latency = net;
    if (credit_paced && flight_context[flight] >= 0) begin
      if (net > lane_latency[flight_context[flight] % LANES])
        lane_latency[flight_context[flight] % LANES] = net;
      if (net > paced_worst) begin
        paced_worst = net;
        paced_worst_flight = flight;
        paced_worst_word = word;
      end
    end
    if (align_calibrating || align_watching)
      align_egress(flight, word, net);
    if (short_watching)
      short_egress(flight, word, net);
    if (hold_watching)
      hold_egress(flight, word, net);

    flight_received[flight]++;
    finish_flight(flight);
  endfunction

  // Keep each context's calibration offset, or follow how the lined-up words leave: the wait
  // of a lead packet's word against its context's offset, and runs of back-to-back egress words.
  function automatic void align_egress(input int flight, input int word, input longint net);
    int index;
    longint lead;
    index = flight_context[flight];
    if (index < 0)
      return;
    if (net > round_latency[index % LANES])
      round_latency[index % LANES] = net;
    lead = core_cycle - word_accept[flight_word_base[flight]] - WORD_CYCLES * word;
    if (align_calibrating) begin
      if (lead < align_offset[index])
        align_offset[index] = lead;
      return;
    end
    if (align_due.exists(flight_packet[flight]) &&
        core_cycle - align_due[flight_packet[flight]] - WORD_CYCLES * word > align_wait_worst) begin
      align_wait_worst = core_cycle - align_due[flight_packet[flight]] - WORD_CYCLES * word;
      align_wait_context = index;
    end

    // follow the run of words on consecutive edges
    if (core_cycle != burst_cycle + 1) begin
      burst_words = 0;
      burst_contexts = '0;
    end
    burst_cycle = core_cycle;
    burst_words++;
    if (burst_words > burst_longest)
      burst_longest = burst_words;
    if (!burst_contexts[index]) begin
      burst_contexts[index] = 1'b1;
      if (&burst_contexts)
        full_bursts++;
    end
  endfunction

  // Pick the next word for the port: injected words first, then the oldest ready word.
  function automatic void choose_word();
    int chosen;
    longint chosen_time;
    int candidates;
    bit start_ready;
    chosen = -1;
    chosen_time = 0;
    candidates = 0;
    if (hold_source) begin
      choose_hold_word();
      return;
    end
    if (credit_paced) begin
      choose_paced_word();
      return;
    end

    // send an injected word
    if (no_credit_pending) begin
      int flight;
      int packet;
      int word;
      flight = no_credit_flight;
      packet = flight_packet[flight];
      word = flight_next[flight];
      no_credit_pending = 1'b0;
      no_credit_flight = -1;
      port_busy = 1'b1;
      port_kind = PORT_INJECTED;
      ig_sop = 1'b0;
      ig_eop = (word == packet_words[packet] - 1);
      ig_tag = flight_tag[flight];
      ig_offset = 16'h0;
      ig_bytes = (word == packet_words[packet] - 1) ? ingress_bytes[packet_first[packet] + word] : 3'd0;
      ig_data = ingress_data[packet_first[packet] + word];
      return;
    end
    if (inject_sop.size() != 0) begin
      port_busy = 1'b1;
      port_kind = PORT_INJECTED;
      ig_sop = inject_sop.pop_front();
      ig_eop = inject_eop.pop_front();
      ig_tag = inject_tag.pop_front();
      ig_offset = inject_offset.pop_front();
      ig_bytes = inject_bytes.pop_front();
      ig_data = inject_data.pop_front();
      return;
    end

    // find the ready words
    foreach (active_flights[i]) begin
      int flight;
      flight = active_flights[i];
      if (!flight_started[flight] || !flight_credit[flight])
        continue;
      if (flight == held_flight && flight_next[flight] == held_word)
        continue;
      if (flight_ready[flight] > core_cycle + 1)
        continue;
      candidates++;
      if (chosen < 0 || (random_pick ? ($urandom_range(candidates - 1) == 0) : (flight_ready[flight] < chosen_time))) begin
        chosen = flight;
        chosen_time = flight_ready[flight];
      end
    end
    start_ready = launch_queue.size() != 0 && open_count < max_open && start_slot.size() != 0;
    if (start_ready)
      start_ready = start_slot[0] <= core_cycle + 1;

    // Start a new group only once every context is free again, so that the group meets the
    // rotating pointer from a free start.
    if (start_ready && group_size > 0 && group_started >= group_size) begin
      if (open_count == 0)
        group_started = 0;
      else
        start_ready = 1'b0;
    end
    if (start_ready) begin
      candidates++;
      if (chosen < 0 || (random_pick ? ($urandom_range(candidates - 1) == 0) : (start_slot[0] < chosen_time)))
        chosen = -2;
    end

    // Start a packet in the cycle of a last credit with every context taken, when asked. It
    // takes no start slot, since the context it needs is not free yet.
    if (start_on_last_credit && ig_cr_valid && ig_cr_last && open_count == max_open && launch_queue.size() != 0) begin
      start_on_last_credit = 1'b0;
      chosen = -3;
    end
    if (chosen == -1)
      return;

    // open a new packet
    if (chosen < -1) begin
      if (chosen == -2)
        void'(start_slot.pop_front());
      else
        credit_start_flight = flight_packet.size();
      group_started++;
      chosen = new_flight(launch_queue.pop_front());
    end
    drive_packet_word(chosen);
  endfunction

  // Answer the credit on ig_cr_valid with its word, so that both meet at the next edge. A last
  // credit frees the port for a start word, which takes the context that the credit frees when
  // the other seven hold packets.
  function automatic void choose_paced_word();
    int flight;
    if (!(ig_cr_valid && ig_cr_last) && answer_owed_credit())
      return;

    // start the packet that follows the retiring one in its context
    if (ig_cr_valid && ig_cr_last && flight_of_tag.exists(int'(ig_cr_tag)) &&
        follower.exists(flight_of_tag[int'(ig_cr_tag)])) begin
      int retiring;
      retiring = flight_of_tag[int'(ig_cr_tag)];
      flight = new_flight(follower[retiring]);
      follower.delete(retiring);
      drive_packet_word(flight);
      return;
    end
    if (ig_cr_valid && !ig_cr_last) begin
      if (!flight_of_tag.exists(int'(ig_cr_tag)))
        return;
      flight = flight_of_tag[int'(ig_cr_tag)];
      if (flight_started[flight] && !flight_end_sent[flight] && !flight_credit[flight])
        drive_packet_word(flight);
      return;
    end
    if (launch_queue.size() == 0 || (open_count >= max_open && !(ig_cr_valid && ig_cr_last)))
      return;
    if (launch_queue[0] < 0 && !second_in_step(-1 - launch_queue[0]))
      return;
    if (launch_queue[0] < 0) begin
      int position;
      position = -1 - launch_queue.pop_front();
      flight = new_flight(pick_second(position));
      follower[flight] = short_base + 2 * LANES + position;
    end else begin
      flight = new_flight(launch_queue.pop_front());
      if (successor.exists(flight_packet[flight]))
        follower[flight] = successor[flight_packet[flight]];
    end
    drive_packet_word(flight);
  endfunction

  // Answer the oldest credit that a timed start word kept off the port at its own edge.
  function automatic bit answer_owed_credit();
    int chosen;
    chosen = -1;
    foreach (active_flights[i]) begin
      int flight;
      flight = active_flights[i];
      if (!flight_started[flight] || !flight_credit[flight] || flight_end_sent[flight])
        continue;
      if (chosen < 0 || flight_ready[flight] < flight_ready[chosen])
        chosen = flight;
    end
    if (chosen < 0)
      return 1'b0;
    drive_packet_word(chosen);
    return 1'b1;
  endfunction

  function automatic void drive_timed();
    int kind;
    int index;
    int flight;
    void'(timed_cycle.pop_front());
    kind = timed_kind.pop_front();
    index = timed_index.pop_front();
    flight = timed_flight.pop_front();
    case (kind)
      TIMED_START: begin
        flight = new_flight(index);
        timed_flight_started = flight;
        drive_packet_word(flight);
      end
      TIMED_NEXT: begin
        if (flight == held_flight)
          held_flight = -1;
        drive_packet_word(flight);
      end
      default: begin
        port_busy = 1'b1;
        port_kind = PORT_INJECTED;
        ig_sop = kind == TIMED_REFUSED_START;
        ig_eop = 1'b1;
        ig_tag = (kind == TIMED_REFUSED_START) ? timed_refused_tag : flight_tag[flight];
        ig_offset = 16'h0;
        ig_bytes = 3'd0;
        ig_data = 64'h5a5a_0000_0000_a5a5 | 64'(index);
      end
    endcase
  endfunction

  function automatic void drive_packet_word(input int flight);
    int packet;
    int word;
    int index;
    packet = flight_packet[flight];
    word = flight_next[flight];
    index = packet_first[packet] + word;
    port_busy = 1'b1;
    port_kind = PORT_PACKET;
    port_flight = flight;
    port_word = word;
    ig_sop = (word == 0);
    ig_eop = (word == packet_words[packet] - 1);
    ig_tag = flight_tag[flight];
    ig_offset = (word == 0) ? flight_offset[flight] : 16'h0;
    ig_bytes = (word == packet_words[packet] - 1) ? ingress_bytes[index] : 3'd0;
    ig_data = ingress_data[index];
  endfunction

  function automatic void drive_probe();
    port_busy = 1'b1;
    port_kind = PORT_PROBE;
    ig_sop = 1'b1;
    ig_eop = 1'b1;
    ig_tag = 16'hfffe;
    ig_offset = 16'h0000;
    ig_bytes = 3'd0;
    ig_data = 64'h0;
  endfunction

  // core-domain process

  function automatic logic [151:0] egress_word();
    return {eg_sop, eg_eop, eg_tag, eg_offset, eg_bytes, eg_data, eg_csum};
  endfunction

  function automatic void observe_core();
    // track the core reset
    if (!core_rst_n) begin
      if (core_reset_age == 0)
        abort_traffic();
      core_reset_age++;
      if (core_reset_age >= CORE_PORTS_LOW_AGE) begin
        core_judged = 1'b1;
        if (ig_ready)
          error("ig_ready high during core reset");
        if (eg_valid)
          error("eg_valid high during core reset");
        if (ig_cr_valid)
          error("ig_cr_valid high during core reset");
        if (ig_valid && ig_ready)
          take_accept();
      end
      egress_waiting = 1'b0;
      return;
    end
    if (core_reset_age > 0 && core_reset_age < CORE_PORTS_LOW_AGE)
      note("core reset shorter than its acting time");
    if (core_reset_age > 0)
      release_cycle = core_cycle;
    core_reset_age = 0;
    if (!core_judged)
      return;

    // check ready against the session state
    if (ig_ready && !ingress_allowed)
      error("ig_ready high while the session is stopped");
    if (!ig_ready && ingress_allowed)
      hold_cycles++;
    if (hold_watching)
      hold_follow();

    // find the edge where hold rises and the edge where it ends
    if (watch_hold) begin
      if (anchor_cycle < 0 && ig_ready)
        anchor_cycle = core_cycle;
      if (anchor_cycle >= 0 && hold_rise_cycle < 0 && ready_before && !ig_ready && ingress_allowed)
        hold_rise_cycle = core_cycle - 1;
      if (hold_rise_cycle >= 0 && hold_end_cycle < 0 && ig_ready)
        hold_end_cycle = core_cycle;
      ready_before = ig_ready;
      if (ig_cr_valid) begin
        credit_cycle_log.push_back(core_cycle);
        credit_flight_log.push_back(flight_of_tag.exists(int'(ig_cr_tag)) ? flight_of_tag[int'(ig_cr_tag)] : -1);
        credit_last_log.push_back(ig_cr_last);
      end
    end

    // Take credits before acceptance. A credit that arrives with the word using the previous
    // one was sent while that credit was still outstanding, and must show as a second one.
    if (ig_cr_valid)
      take_credit(ig_cr_tag, ig_cr_last);
    release_contexts();
    if (ig_valid && ig_ready)
      take_accept();

    // check the egress handshake
    if (egress_waiting && !eg_valid)
      error("eg_valid fell without a transfer");
    if (egress_waiting && eg_valid && egress_word() != egress_held)
      error($sformatf("egress word for tag %h changed while it waited for eg_ready", eg_tag));
    egress_held = egress_word();
    if (eg_valid && eg_ready)
      take_egress();
    egress_waiting = eg_valid && !eg_ready;

    // arm an egress stall on an event
    if (stall_armed) begin
      bit hit;
      case (stall_trigger)
        0: hit = ig_cr_valid;
        1: hit = eg_valid && eg_ready && eg_eop;
        default: hit = eg_valid && eg_ready;
      endcase
      if (hit) begin
        stall_armed = 1'b0;
        stall_countdown = stall_offset;
      end
    end
  endfunction

  function automatic void drive_core();
    if (hold_source && core_rst_n)
      hold_note_credit();

    // drive the ingress port
    if (!core_rst_n || probe_ingress) begin
      if (!port_busy || port_kind != PORT_PROBE)
        drive_probe();
    end else if (timed_cycle.size() != 0 && timed_cycle[0] == core_cycle + 1) begin
      if (port_busy && port_kind != PORT_PROBE)
        error($sformatf("the port still holds a word at the edge %0d where a timed word is due", core_cycle + 1));
      drive_timed();
    end else if (!port_busy || port_kind == PORT_PROBE) begin
      port_busy = 1'b0;
      if (source_enable)
        choose_word();
    end
    ig_valid = port_busy;
    if (!port_busy) begin
      ig_sop = 1'b0;
      ig_eop = 1'b0;
    end

    // drive the egress ready
    if (stall_countdown == 0) begin
      stall_left = stall_length;
      stall_countdown = -1;
    end else if (stall_countdown > 0) begin
      stall_countdown--;
    end
    if (stall_left > 0) begin
      eg_ready = 1'b0;
      stall_left--;
    end else begin
      eg_ready = ($urandom_range(99) < sink_ready_percent);
    end
    if (core_cycle + 1 >= quiet_from && core_cycle + 1 <= quiet_to)
      eg_ready = 1'b0;
    if (!eg_ready)
      sink_low_cycle = core_cycle;
  endfunction

  // Sample at the edge and drive a fifth of a period later, clear of the gated clocks.
  initial begin : core_domain
    forever begin
      @(posedge core_clk);
      core_cycle++;
      observe_core();
      #(core_period / 5.0);
      drive_core();
    end
  end

  // management-domain checks

  int mgmt_reset_age = 0;
  bit ack_seen = 1'b0;
  logic [32:0] answer_held = '0;

  initial begin : mgmt_domain
    forever begin
      @(posedge mgmt_clk);
      if (!mgmt_rst_n) begin
        mgmt_reset_age++;
        if (mgmt_reset_age >= MGMT_ACK_LOW_AGE) begin
          mgmt_judged = 1'b1;
          if (ctl_ack)
            error("ctl_ack high during management reset");
        end
      end else begin
        mgmt_reset_age = 0;
      end

      // check that ctl_ack answers a request and that the answer holds while it is high
      if (mgmt_judged && mgmt_rst_n && ctl_ack && !ack_seen && !ctl_req)
        error("ctl_ack rose without ctl_req");
      if (mgmt_judged && mgmt_rst_n && ctl_ack && ack_seen && {ctl_err, ctl_rdata} != answer_held)
        error("ctl_err or ctl_rdata changed while ctl_ack was high");
      ack_seen = mgmt_rst_n && ctl_ack;
      answer_held = {ctl_err, ctl_rdata};
    end
  end

  // traffic helpers

  function automatic void set_source(input int answer_low, input int answer_high, input int gap_low,
                                     input int gap_high, input bit pick_random);
    answer_min = answer_low;
    answer_max = answer_high;
    start_gap_min = gap_low;
    start_gap_max = gap_high;
    random_pick = pick_random;
  endfunction

  // Send whole passes of the case and wait until every packet has left.
  task automatic run_passes(input int count, input string what);
    for (int pass = 0; pass < count; pass++)
      launch_pass();
    expect_passes(count);
    reset_start_slots();
    source_enable = 1'b1;
    wait_traffic(what);
  endtask

  task automatic wait_traffic(input string what);
    longint progress;
    longint last_progress;
    longint idle;
    longint begin_cycle;
    begin_cycle = core_cycle;
    last_progress = -1;
    idle = 0;
    while (flights_pending()) begin
      @(posedge core_clk);
      progress = accepted_words + egress_seen + credits_seen;
      if (progress != last_progress) begin
        idle = 0;
        last_progress = progress;
      end else begin
        idle++;
      end
      if (idle > STALL_TIMEOUT && stall_left == 0) begin
        report_stuck(what);
        fatal($sformatf("%s: no progress for %0d cycles", what, STALL_TIMEOUT));
        return;
      end
      if ((core_cycle - begin_cycle) % 20000 == 0)
        note($sformatf("%s: %0d packets done, %0d egress words", what, flights_done, egress_seen));
    end
    note($sformatf("%s: traffic done in %0d cycles", what, core_cycle - begin_cycle));
  endtask

  function automatic void report_stuck(input string what);
    int shown;
    shown = 0;
    note($sformatf("%s: %0d open, %0d waiting to start, port busy %0d, ig_ready %0d, eg_valid %0d",
                   what, open_count, launch_queue.size(), port_busy, ig_ready, eg_valid));
    foreach (active_flights[i]) begin
      int flight;
      flight = active_flights[i];
      if (shown >= 12)
        break;
      shown++;
      note($sformatf("  tag %h packet %0d: next word %0d of %0d, credit %0d, end sent %0d, retired %0d, %0d words out",
                     flight_tag[flight], flight_packet[flight], flight_next[flight],
                     packet_words[flight_packet[flight]], flight_credit[flight], flight_end_sent[flight],
                     flight_retired[flight], flight_received[flight]));
    end
  endfunction

  // Print the latency figures of a run whose egress was never stalled.
  task automatic report_latency();
    note($sformatf("worst byte latency %0d cycles net of feed gaps, %0d cycles raw", worst_latency, worst_raw_latency));
    if (!egress_stalled_run) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE pattern_bytes %0d", case_pattern_bytes);
    end
  endtask

  task automatic finish_session(input longint refused, input longint protocol);
    stop_session();
    check_counters(refused, protocol);
  endtask

  // tests

  // Keep all eight contexts busy with back-to-back packets and measure the payload rate. With
  // +phase=collector_hold only that phase runs, on the workload's tables.
  task automatic test_workload();
    real rate;
    int answer;
    string phase;
    answer = ANSWER_ALLOWANCE;
    phase = "";
    void'($value$plusargs("answer=%d", answer));
    void'($value$plusargs("phase=%s", phase));
    if (phase != "" && (phase != "collector_hold" || case_override != "")) begin
      error($sformatf("unknown phase %s, or a phase with +case", phase));
      return;
    end
    bring_up(case_override != "" ? case_override : "workload", 40);
    sink_ready_percent = 100;
    if (phase == "") begin
      set_source(answer, answer, 0, 0, 1'b0);
      start_session();
      run_passes(passes > 0 ? passes : 2, "workload");
      if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle + 1000) begin
        error("the workload is too short for a steady window");
      end else begin
        rate = real'(window_end_bytes - window_start_bytes) / real'(window_end_cycle - window_start_cycle) * CORE_MHZ;
        note($sformatf("steady window %0d cycles, %0d payload bytes", window_end_cycle - window_start_cycle,
                       window_end_bytes - window_start_bytes));
        $display("FIGURE throughput_mbyte_s %0.2f", rate);
      end
      finish_session(0, 0);
    end
    if (case_override == "") begin
      if (phase == "") begin
        run_paced_latency();
        run_aligned_latency();
        run_short_word_latency();
      end
      run_collector_hold();
    end
    report_latency();
  endtask

  // Run whole-word packets from a source that answers every credit at once and starts each
  // packet at the edge of a last credit, with eight packets open, and hold every byte to the
  // latency bound in every lane.
  task automatic run_paced_latency();
    switch_case("latency");
    clear_counters();
    clear_paced();
    max_open = CONTEXTS;
    credit_paced = 1'b1;
    start_session();
    run_passes(1, "credit-paced latency");
    credit_paced = 1'b0;
    finish_session(0, 0);
    judge_paced("credit-paced latency");
  endtask

  function automatic void clear_paced();
    foreach (handovers[lane]) begin
      handovers[lane] = 0;
      lane_latency[lane] = 0;
    end
    paced_worst = 0;
    paced_worst_flight = -1;
    retired_flight = -1;
  endfunction

  // Judge a credit-paced phase's own worst byte in every lane.
  function automatic void judge_paced(input string what);
    longint bound;
    int flight;
    bound = 80 + 2 * case_pattern_bytes;
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("%s: lane %0d worst byte %0d cycles, %0d start words at the edge of the last credit of their context",
                     what, lane, lane_latency[lane], handovers[lane]));
      if (handovers[lane] == 0)
        error($sformatf("%s: lane %0d took no start word at the edge of its context's last credit", what, lane));
      if (lane_latency[lane] > bound)
        error($sformatf("%s: lane %0d worst byte %0d cycles exceeds the bound of %0d",
                        what, lane, lane_latency[lane], bound));
    end
    flight = paced_worst_flight;
    if (flight >= 0)
      note($sformatf("%s: worst byte %0d cycles, tag %h word %0d in lane %0d context %0d",
                     what, paced_worst, flight_tag[flight], paced_worst_word, flight_context[flight] % LANES,
                     flight_context[flight] / LANES));
  endfunction

  task automatic wait_timed_words();
    while (timed_cycle.size() != 0 || port_busy)
      @(posedge core_clk);
  endtask

  // Line the eight contexts up so that their output words reach the collector within two
  // cycles, then keep them there with a credit-paced source. Each round starts from an idle
  // block with its own eight long packets, and the rounds together send the case once.
  task automatic run_aligned_latency();
    int lead[$];
    int rest[$];
    int order[CONTEXTS];
    longint start_edge;
    longint spread_first;
    longint target;
    string offsets;
    string figures;

    // take the long packets of the case as lead packets
    foreach (packet_words[packet]) begin
      if (lead.size() < ALIGN_ROUNDS * CONTEXTS && packet_payload[packet] >= ALIGN_LEAD_MIN &&
          packet_payload[packet] <= ALIGN_LEAD_MAX)
        lead.push_back(packet);
      else
        rest.push_back(packet);
    end
    if (lead.size() < ALIGN_ROUNDS * CONTEXTS) begin
      error($sformatf("case %s has only %0d packets of %0d to %0d payload bytes, %0d needed", case_name, lead.size(),
                      ALIGN_LEAD_MIN, ALIGN_LEAD_MAX, ALIGN_ROUNDS * CONTEXTS));
      return;
    end

    // calibrate with start words 2 edges apart
    foreach (align_offset[index])
      align_offset[index] = 1000000;
    clear_paced();
    max_open = CONTEXTS;
    credit_paced = 1'b1;
    start_session();
    align_calibrating = 1'b1;
    source_enable = 1'b1;
    start_edge = core_cycle + 16;
    start_edge += start_edge % 2;
    for (int i = 0; i < CONTEXTS; i++)
      queue_timed(start_edge + 2 * i, TIMED_START, lead[i], -1);
    wait_timed_words();
    wait_traffic("alignment calibration");
    align_calibrating = 1'b0;
    stop_session();
    offsets = "";
    foreach (align_offset[index]) begin
      offsets = {offsets, $sformatf(" %0d", align_offset[index])};
      if (align_offset[index] >= 1000000)
        error($sformatf("alignment calibration: lane %0d context %0d left no word", index % LANES, index / LANES));
    end
    note($sformatf("alignment calibration: cycles from start word to word k, less 16k, by context:%s", offsets));

    // run the rounds in one session
    clear_counters();
    clear_paced();
    start_session();
    expect_passes(1);
    for (int round = 0; round < ALIGN_ROUNDS; round++) begin
      align_due.delete();
      align_wait_worst = 0;
      align_wait_context = -1;
      burst_cycle = -1;
      burst_words = 0;
      burst_longest = 0;
      burst_contexts = '0;
      full_bursts = 0;
      foreach (round_latency[lane])
        round_latency[lane] = 0;
      align_watching = 1'b1;

      // start each context at an even edge that puts its words on the common phase
      foreach (order[i])
        order[i] = (context_pointer + i) % CONTEXTS;
      start_edge = core_cycle + 16;
      start_edge += start_edge % 2;
      target = (start_edge + align_offset[order[0]]) % WORD_CYCLES;
      spread_first = start_edge;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (i > 0) begin
          start_edge += 2;
          while ((start_edge + align_offset[order[i]] - target) % WORD_CYCLES > 1)
            start_edge += 2;
        end
        align_due[lead[round * CONTEXTS + i]] = start_edge + align_offset[order[i]];
        queue_timed(start_edge, TIMED_START, lead[round * CONTEXTS + i], -1);
      end
      note($sformatf("lined-up latency round %0d: start words over %0d cycles from lane %0d context %0d, words due at phase %0d or %0d of %0d",
                     round, start_edge - spread_first, order[0] % LANES, order[0] / LANES, target,
                     (target + 1) % WORD_CYCLES, WORD_CYCLES));
      wait_timed_words();

      // send this round's share of the other packets
      for (int i = round * rest.size() / ALIGN_ROUNDS; i < (round + 1) * rest.size() / ALIGN_ROUNDS; i++)
        launch_queue.push_back(rest[i]);
      wait_traffic($sformatf("lined-up latency round %0d", round));
      align_watching = 1'b0;

      // report how closely the words lined up
      figures = "";
      foreach (round_latency[lane])
        figures = {figures, $sformatf(" %0d", round_latency[lane])};
      if (align_wait_context >= 0)
        figures = {figures, $sformatf(", longest collector wait of a lead word %0d cycles (lane %0d context %0d)",
                                      align_wait_worst, align_wait_context % LANES, align_wait_context / LANES)};
      note($sformatf("lined-up latency round %0d: worst byte by lane%s, longest run of egress words %0d, %0d runs with a word of every context",
                     round, figures, burst_longest, full_bursts));
      if (align_wait_worst < ALIGN_WAIT_MIN || full_bursts == 0)
        error($sformatf("lined-up latency round %0d: the contexts did not line up (a lead word waited at most %0d cycles, %0d wanted)",
                        round, align_wait_worst, ALIGN_WAIT_MIN));
    end
    credit_paced = 1'b0;
    finish_session(0, 0);
    judge_paced("lined-up latency");
  endtask

  // Keep each lane's worst byte of the round, and when the long packet's first word and the three
  // 1-byte words of the other context left.
  function automatic void short_egress(input int flight, input int word, input longint net);
    int lane;
    int role;
    int packet;
    packet = flight_packet[flight];
    if (flight_context[flight] < 0 || !short_role.exists(packet))
      return;
    lane = flight_context[flight] % LANES;
    role = short_role[packet];
    if (net > short_worst[lane])
      short_worst[lane] = net;
    if (role == ROLE_LONG && word == 0)
      short_lead_word[lane] = net;
    if ((role == ROLE_SECOND && word == packet_words[packet] - 1) || role == ROLE_TWO_BYTE ||
        (role == ROLE_LONG && word == 0)) begin
      if (short_seen_words[lane] == 0)
        short_seen_first[lane] = core_cycle;
      short_seen_last[lane] = core_cycle;
      short_seen_words[lane]++;
    end
  endfunction

  function automatic bit short_shape(input int packet, input int role);
    int last;
    bit whole;
    last = packet_first[packet] + packet_words[packet] - 1;
    whole = packet_offset[packet][2:0] == 3'd0 && ingress_bytes[last] == 3'd0;
    case (role)
      ROLE_FIRST: return whole;
      ROLE_LONG: return whole && packet_payload[packet] > packet_payload[packet - LANES];
      ROLE_TWO_BYTE: return packet_words[packet] == 2 && packet_offset[packet][2:0] == 3'd7 && ingress_bytes[last] == 3'd1;
      default: return packet_words[packet] > 2 && ingress_bytes[last] == 3'd1;
    endcase
  endfunction

  // first packet at a position, once started
  function automatic int short_first(input int position);
    for (int flight = short_first_flight; flight < flight_packet.size(); flight++)
      if (flight_packet[flight] == short_base + position && flight_started[flight])
        return flight;
    return -1;
  endfunction

  // cycles from its start word to the next edge
  function automatic int short_lead(input int position);
    int first;
    first = short_first(position);
    if (first < 0)
      return -1;
    return int'(core_cycle + 1 - word_accept[flight_word_base[first]]);
  endfunction

  // A length moves the last byte in steps of 2 cycles, so hold a second packet's start word back an
  // edge when its target is an odd number of cycles away.
  function automatic bit second_in_step(input int position);
    return (short_target[position] - short_lead(position)) % 2 == 0;
  endfunction

  // Pick the second packet of a position as its start word goes out. The packets match nothing, so
  // one can be sent any number of times without changing the expected counts.
  function automatic int pick_second(input int position);
    int lead;
    int wanted;
    int nearest;
    int candidates[$];
    int packet;
    int lane;
    lead = short_lead(position);
    wanted = packet_payload[short_base + position] + (short_target[position] - lead) / 2;
    nearest = -1;
    foreach (short_pool[i]) begin
      int distance;
      distance = (packet_payload[short_pool[i]] > wanted) ? packet_payload[short_pool[i]] - wanted
                                                          : wanted - packet_payload[short_pool[i]];
      if (nearest < 0 || distance < nearest) begin
        nearest = distance;
        candidates.delete();
      end
      if (distance == nearest)
        candidates.push_back(short_pool[i]);
    end
    packet = candidates[$urandom_range(candidates.size() - 1)];
    lane = (lead < 0) ? 0 : flight_context[short_first(position)] % LANES;
    short_length[lane] = packet_payload[packet];
    short_reached[lane] = lead + 2 * (packet_payload[packet] - packet_payload[short_base + position]);
    if (lead < 0 || nearest != 0)
      error($sformatf("short-word latency: no second packet of %0d bytes for lane %0d (start word %0d cycles after the first packet's)",
                      wanted, lane, lead));
    return packet;
  endfunction

  // Put a start word behind three 1-byte words of the other context of its lane, in every lane,
  // with a credit-paced source and rounds that start from an idle block.
  task automatic run_short_word_latency();
    int rounds;
    int phase;
    int round_handovers;
    int lined_up;
    longint hold_before;
    string targets;
    string lengths;
    string reached;
    string worst;
    string leads;
    string spreads;

    // find the rounds and the second packets
    switch_case("short_words");
    short_role.delete();
    short_pool.delete();
    rounds = 0;
    while ((rounds + 1) * ROUND_PACKETS <= packet_words.size() && !short_shape(rounds * ROUND_PACKETS, ROLE_SECOND))
      rounds++;
    foreach (packet_words[packet]) begin
      short_role[packet] = (packet < rounds * ROUND_PACKETS) ? (packet / LANES) % 3 : ROLE_SECOND;
      if (!short_shape(packet, short_role[packet]))
        error($sformatf("case %s: packet %0d does not have the shape of role %0d", case_name, packet, short_role[packet]));
      if (short_role[packet] == ROLE_SECOND)
        short_pool.push_back(packet);
    end
    if (rounds == 0 || short_pool.size() == 0) begin
      error($sformatf("case %s has %0d rounds and %0d second packets", case_name, rounds, short_pool.size()));
      return;
    end
    note($sformatf("short-word latency: %0d rounds, %0d second packets of %0d to %0d bytes", rounds, short_pool.size(),
                   packet_payload[short_pool[0]], packet_payload[short_pool[short_pool.size() - 1]]));

    // The first lane of a round decides most often whether the collector queues up, so its target
    // steps through the range from a point that the seed chooses. The other targets are drawn.
    phase = $urandom_range(SHORT_TARGET_MAX - SHORT_TARGET_MIN);

    // run the rounds in one session
    clear_counters();
    clear_paced();
    max_open = CONTEXTS;
    credit_paced = 1'b1;
    start_session();
    expect_passes(1);
    hold_before = hold_cycles;
    for (int round = 0; round < rounds; round++) begin
      short_base = round * ROUND_PACKETS;
      short_first_flight = flight_packet.size();
      round_handovers = 0;
      foreach (handovers[lane])
        round_handovers -= handovers[lane];
      foreach (short_worst[lane]) begin
        short_worst[lane] = 0;
        short_lead_word[lane] = 0;
        short_seen_words[lane] = 0;
        short_length[lane] = 0;
        short_reached[lane] = 0;
      end

      // The first four start words take the contexts from the pointer on, one in each lane, and the
      // next four the other contexts of the same lanes. A negative entry stands for the second
      // packet of a position, picked as its start word goes out.
      successor.delete();
      follower.delete();
      targets = "";
      for (int k = 0; k < LANES; k++) begin
        launch_queue.push_back(short_base + k);
        successor[short_base + k] = short_base + LANES + k;
      end
      for (int k = 0; k < LANES; k++) begin
        launch_queue.push_back(-1 - k);
        if (k == 0)
          short_target[k] = SHORT_TARGET_MIN + (round + phase) % (SHORT_TARGET_MAX - SHORT_TARGET_MIN + 1);
        else
          short_target[k] = $urandom_range(SHORT_TARGET_MAX, SHORT_TARGET_MIN);
        targets = {targets, $sformatf(" %0d", short_target[k])};
      end
      note($sformatf("short-word latency round %0d: from lane %0d context %0d, second packets ending%s cycles after the first",
                     round, context_pointer % LANES, context_pointer / LANES, targets));
      short_watching = 1'b1;
      source_enable = 1'b1;
      wait_traffic($sformatf("short-word latency round %0d", round));
      short_watching = 1'b0;

      // check that every follower took its predecessor's context at the edge of its last credit
      foreach (handovers[lane])
        round_handovers += handovers[lane];
      if (follower.size() != 0 || round_handovers != 2 * LANES)
        error($sformatf("short-word latency round %0d: %0d of %0d packets started at the last credit of their predecessor",
                        round, round_handovers, 2 * LANES));
      for (int flight = short_first_flight; flight < flight_packet.size(); flight++) begin
        int role;
        int previous;
        int wanted;
        role = short_role[flight_packet[flight]];
        previous = flight_previous[flight];
        wanted = (role == ROLE_LONG) ? ROLE_FIRST : ROLE_SECOND;
        if ((role == ROLE_LONG || role == ROLE_TWO_BYTE) &&
            (previous < short_first_flight || short_role[flight_packet[previous]] != wanted))
          error($sformatf("short-word latency round %0d: tag %h did not follow the round's %s packet in its context",
                          round, flight_tag[flight], (wanted == ROLE_FIRST) ? "first" : "second"));
      end

      // report the round by lane
      lengths = "";
      reached = "";
      worst = "";
      leads = "";
      spreads = "";
      lined_up = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lengths = {lengths, $sformatf(" %0d", short_length[lane])};
        reached = {reached, $sformatf(" %0d", short_reached[lane])};
        worst = {worst, $sformatf(" %0d", short_worst[lane])};
        leads = {leads, $sformatf(" %0d", short_lead_word[lane])};
        spreads = {spreads, $sformatf(" %0d", short_seen_last[lane] - short_seen_first[lane])};
        if (short_seen_words[lane] != 4)
          error($sformatf("short-word latency round %0d: lane %0d passed %0d of its 4 watched words", round, lane,
                          short_seen_words[lane]));
        else if (short_seen_last[lane] - short_seen_first[lane] <= SHORT_WINDOW)
          lined_up++;
      end
      note($sformatf("short-word latency round %0d: second packets of%s bytes ending%s cycles after the first, by lane",
                     round, lengths, reached));
      note($sformatf("short-word latency round %0d: worst byte by lane%s, long packet's first word%s, cycles from the first to the last of it and the three 1-byte words%s",
                     round, worst, leads, spreads));
      for (int lane = 0; lane < LANES; lane++)
        if (short_worst[lane] > 80 + 2 * case_pattern_bytes)
          error($sformatf("short-word latency round %0d: lane %0d worst byte %0d cycles exceeds the bound of %0d",
                          round, lane, short_worst[lane], 80 + 2 * case_pattern_bytes));
      if (lined_up == 0)
        error($sformatf("short-word latency round %0d: in no lane did the 1-byte words and the long packet's first word leave within %0d cycles",
                        round, SHORT_WINDOW));
    end
    credit_paced = 1'b0;
    successor.delete();
    note($sformatf("short-word latency: hold asserted for %0d cycles", hold_cycles - hold_before));
    finish_session(0, 0);
    judge_paced("short-word latency");
  endtask

  // Find the free edge nearest to base + offset within low to high, the earlier one on a tie.
  function automatic longint hold_free_cycle(input longint base, input int offset, input longint low, input longint high);
    for (int step = 0; step <= 2 * ANSWER_ALLOWANCE + 2; step++) begin
      longint cycle;
      cycle = base + offset + ((step % 2 == 0) ? step / 2 : -(step + 1) / 2);
      if (cycle >= low && cycle <= high && !hold_edge_owner.exists(cycle))
        return cycle;
    end
    return -1;
  endfunction

  // Reserve a further word at the round's answer, or at the nearest free edge within 8 of its
  // credit when a start word holds that one.
  function automatic void hold_reserve_word(input int flight, input longint credit);
    longint cycle;
    cycle = hold_free_cycle(credit, hold_answer, credit, credit + ANSWER_ALLOWANCE);
    hold_word_credit[flight] = credit;
    hold_word_waited[flight] = 1'b0;
    hold_word_moved[flight] = cycle != credit + hold_answer;
    if (cycle < 0)
      cycle = credit + hold_answer;
    else
      hold_edge_owner[cycle] = flight;
    hold_word_due[flight] = cycle;
  endfunction

  // Reserve a start word at a drawn edge of the round's two. When further words hold both, one of
  // them moves to another free edge within 8 of its own credit, because a start word has no
  // other edge to go to.
  function automatic void hold_reserve_start(input int index, input longint freed);
    int first;
    int span;
    longint cycle;
    first = $urandom_range(hold_delay_high, hold_delay_low);
    span = hold_delay_high - hold_delay_low + 1;
    cycle = -1;
    for (int step = 0; step < span && cycle < 0; step++) begin
      longint wanted;
      wanted = freed + hold_delay_low + (first - hold_delay_low + step) % span;
      if (!hold_edge_owner.exists(wanted))
        cycle = wanted;
    end
    for (int step = 0; step < span && cycle < 0; step++) begin
      longint wanted;
      longint moved;
      int flight;
      wanted = freed + hold_delay_low + (first - hold_delay_low + step) % span;
      flight = hold_edge_owner[wanted];
      if (flight < 0)
        continue;
      moved = hold_free_cycle(wanted, 0, (hold_word_credit[flight] > freed) ? hold_word_credit[flight] : freed,
                              hold_word_credit[flight] + ANSWER_ALLOWANCE);
      if (moved < 0)
        continue;
      hold_edge_owner[moved] = flight;
      hold_word_due[flight] = moved;
      hold_word_moved[flight] = 1'b1;
      cycle = wanted;
    end
    hold_freed[index] = freed;
    hold_opening[index] = 1'b0;
    hold_waited[index] = 1'b0;
    hold_moved[index] = 1'b0;
    hold_drawn[index] = first;
    if (cycle < 0) begin
      cycle = freed + first;
    end else begin
      hold_edge_owner[cycle] = -1 - index;
    end
    hold_wanted[index] = cycle;
  endfunction

  // Note the credit that the next edge samples, so that its word can transfer at that edge.
  function automatic void hold_note_credit();
    int flight;
    if (hold_presented && port_busy)
      error($sformatf("collector hold: tag %h word %0d was presented with ig_ready high and not taken", ig_tag, port_word));
    hold_presented = 1'b0;
    if (!ig_cr_valid || !flight_of_tag.exists(int'(ig_cr_tag)))
      return;
    flight = flight_of_tag[int'(ig_cr_tag)];
    if (!ig_cr_last)
      hold_reserve_word(flight, core_cycle + 1);
    else if (hold_round_open && flight_context[flight] >= 0)
      hold_reserve_start(flight_context[flight], core_cycle + 1);
  endfunction

  // The context that a start word transferring at the next edge takes: the first free one at or
  // after the pointer, counting the one that the credit on ig_cr_valid frees at that edge.
  function automatic int hold_next_context();
    int freeing;
    freeing = -1;
    if (ig_cr_valid && ig_cr_last && flight_of_tag.exists(int'(ig_cr_tag)))
      freeing = flight_context[flight_of_tag[int'(ig_cr_tag)]];
    for (int step = 0; step < CONTEXTS; step++) begin
      int index;
      index = (context_pointer + step) % CONTEXTS;
      if (context_flight[index] < 0 || index == freeing)
        return index;
    end
    return -1;
  endfunction

  // Send the due word whose time runs out first: a further word's at the eighth edge after its
  // credit, a start word's at the third after its freeing credit, an opening start word's never.
  // A further word at its eighth edge always goes, because a later one would count as a feed gap.
  // The top gives a start word the first free context from its pointer, which need not be the
  // context whose start was due, so the word serves the context that it will take.
  function automatic void choose_hold_word();
    longint cycle;
    longint start_deadline;
    bit start_due;
    int flight;
    cycle = core_cycle + 1;

    // find the due words
    start_due = 1'b0;
    start_deadline = -1;
    foreach (hold_freed[i]) begin
      longint deadline;
      if (hold_freed[i] < 0)
        continue;
      deadline = hold_opening[i] ? hold_wanted[i] + STALL_TIMEOUT : hold_freed[i] + HOLD_DELAY_MAX;
      if (hold_wanted[i] <= cycle)
        start_due = 1'b1;
      if (start_deadline < 0 || deadline < start_deadline)
        start_deadline = deadline;
    end
    flight = -1;
    foreach (hold_word_due[f])
      if (hold_word_due[f] <= cycle && (flight < 0 || hold_word_credit[f] < hold_word_credit[flight]))
        flight = f;

    // send one while ig_ready is high
    if (ig_ready) begin
      if (start_due && (flight < 0 || (start_deadline <= hold_word_credit[flight] + ANSWER_ALLOWANCE &&
                                       hold_word_credit[flight] + ANSWER_ALLOWANCE > cycle))) begin
        if (hold_start(hold_next_context()))
          flight = -1;
      end
      if (flight >= 0) begin
        hold_answer_waited[flight_word_base[flight] + flight_next[flight]] = hold_word_waited[flight];
        hold_answer_moved[flight_word_base[flight] + flight_next[flight]] = hold_word_moved[flight];
        if (hold_edge_owner.exists(hold_word_due[flight]) && hold_edge_owner[hold_word_due[flight]] == flight)
          hold_edge_owner.delete(hold_word_due[flight]);
        hold_word_due.delete(flight);
        hold_presented = 1'b1;
        drive_packet_word(flight);
      end
    end

    // mark the due words that stay back, held by hold or moved by another word
    foreach (hold_freed[i])
      if (hold_freed[i] >= 0 && hold_wanted[i] <= cycle) begin
        if (ig_ready)
          hold_moved[i] = 1'b1;
        else
          hold_waited[i] = 1'b1;
      end
    foreach (hold_word_due[f])
      if (hold_word_due[f] <= cycle) begin
        if (ig_ready)
          hold_word_moved[f] = 1'b1;
        else
          hold_word_waited[f] = 1'b1;
      end
  endfunction

  // Start the next packet of a context. Once a context has had its pairs, the round sends no
  // more start words, since the top would give them to that context first.
  function automatic bit hold_start(input int index);
    int kind;
    int packet;
    int flight;
    if (index < 0) begin
      error("collector hold: a start word is due and no context is free");
      return 1'b0;
    end
    kind = hold_next_kind[index];
    if (hold_freed[index] < 0 || (kind == KIND_LONG && hold_pairs_started[index] >= HOLD_PAIRS)) begin
      foreach (hold_freed[i])
        hold_freed[i] = -1;
      hold_round_open = 1'b0;
      return 1'b0;
    end
    if (kind == KIND_LONG) begin
      packet = hold_pool[hold_round_words[hold_pairs_started[index]]][index];
      hold_pairs_started[index]++;
      hold_longs_sent++;
    end else begin
      packet = hold_two_byte[hold_two_byte_next];
      hold_two_byte_next = (hold_two_byte_next + 1) % hold_two_byte.size();
    end
    flight = new_flight(packet);
    hold_aimed_context[flight] = index;
    hold_drawn_delay[flight] = hold_drawn[index];
    hold_opening_start[flight] = hold_opening[index];
    hold_start_waited[flight] = hold_waited[index];
    hold_start_moved[flight] = hold_moved[index];
    hold_next_kind[index] = (kind == KIND_LONG) ? KIND_TWO_BYTE : KIND_LONG;
    if (hold_edge_owner.exists(hold_wanted[index]) && hold_edge_owner[hold_wanted[index]] == -1 - index)
      hold_edge_owner.delete(hold_wanted[index]);
    hold_freed[index] = -1;
    hold_presented = 1'b1;
    drive_packet_word(flight);
    return 1'b1;
  endfunction

  function automatic void hold_follow();
    bit low;
    low = !ig_ready && eg_ready && ingress_allowed;
    if (low)
      hold_low_cycles++;
    if (low && !hold_was_low)
      hold_rises.push_back(core_cycle);
    hold_was_low = low;
  endfunction

  // Hold every byte of the phase to the bound and keep each lane's worst.
  function automatic void hold_egress(input int flight, input int word, input longint net);
    int lane;
    int rises;
    longint bound;
    longint accepted;
    if (flight_context[flight] < 0)
      return;
    lane = flight_context[flight] % LANES;
    bound = 80 + 2 * case_pattern_bytes;
    accepted = word_accept[flight_word_base[flight] + word];
    if (net > hold_lane_worst[lane])
      hold_lane_worst[lane] = net;
    if (net > hold_round_worst[lane])
      hold_round_worst[lane] = net;
    if (net <= bound && net <= hold_worst)
      return;

    // count the rises of hold since the word was accepted
    rises = 0;
    foreach (hold_rises[i])
      if (hold_rises[i] > accepted && hold_rises[i] <= core_cycle)
        rises++;
    if (net > hold_worst) begin
      hold_worst = net;
      hold_worst_flight = flight;
      hold_worst_word = word;
      hold_worst_rises = rises;
    end
    if (net > bound) begin
      hold_over++;
      error($sformatf("collector hold: lane %0d context %0d tag %h word %0d left %0d cycles after its ingress word, over the bound of %0d (hold rose %0d times in between)",
                      lane, flight_context[flight] / LANES, flight_tag[flight], word, net, bound, rises));
    end
  endfunction

  // Sort the case into long packets by whole words and 2-byte packets, and find the match counts
  // of one long packet, which are the same for all of them.
  function automatic bit hold_sort_case(output longint per_long[LANE_COUNTER_KINDS]);
    int longs;
    longs = 0;
    hold_kind.delete();
    hold_pool.delete();
    hold_two_byte.delete();
    hold_two_byte_next = 0;
    foreach (per_long[kind])
      per_long[kind] = 0;
    foreach (packet_words[packet]) begin
      int last;
      last = packet_first[packet] + packet_words[packet] - 1;
      if (packet_offset[packet][2:0] == 3'd0 && ingress_bytes[last] == 3'd1 && packet_words[packet] >= 3) begin
        hold_kind[packet] = KIND_LONG;
        hold_pool[(packet_payload[packet] - 1) / 8].push_back(packet);
        longs++;
      end else if (packet_offset[packet][2:0] == 3'd7 && ingress_bytes[last] == 3'd1 && packet_words[packet] == 2) begin
        hold_kind[packet] = KIND_TWO_BYTE;
        hold_two_byte.push_back(packet);
      end else begin
        error($sformatf("case %s: packet %0d is neither a long packet with a 1-byte end word nor a 2-byte packet",
                        case_name, packet));
        return 1'b0;
      end
    end
    for (int words = HOLD_WORDS_MIN; words <= HOLD_WORDS_MAX; words++)
      if (!hold_pool.exists(words) || hold_pool[words].size() < CONTEXTS) begin
        error($sformatf("case %s has fewer than %0d long packets of %0d payload bytes", case_name, CONTEXTS,
                        8 * words + 1));
        return 1'b0;
      end
    if (hold_two_byte.size() == 0 || expected_text % longs != 0 || expected_binary % longs != 0 ||
        expected_overlap % longs != 0 || expected_parity % longs != 0) begin
      error($sformatf("case %s: %0d 2-byte packets, and counts %0d/%0d/%0d/%0d that %0d long packets do not share evenly",
                      case_name, hold_two_byte.size(), expected_text, expected_binary, expected_overlap,
                      expected_parity, longs));
      return 1'b0;
    end
    per_long[COUNT_TEXT] = expected_text / longs;
    per_long[COUNT_BINARY] = expected_binary / longs;
    per_long[COUNT_OVERLAP] = expected_overlap / longs;
    per_long[COUNT_PARITY] = expected_parity / longs;
    return 1'b1;
  endfunction

  // Run the pairs of every context in rounds from an idle block, with eight packets open and
  // eg_ready high, and hold every byte to the latency bound.
  task automatic run_collector_hold();
    longint per_long[LANE_COUNTER_KINDS];
    int answers[HOLD_ROUNDS];
    int answer_seen[ANSWER_ALLOWANCE + 1];
    int delay_seen[HOLD_DELAY_MAX + 1];
    int phase_starts;
    int phase_in_time;
    longint bound;
    longint opening;
    longint waited_for;

    // sort the case
    switch_case("collector_hold");
    if (!hold_sort_case(per_long))
      return;
    bound = 80 + 2 * case_pattern_bytes;

    // round 0 answers at once, the others take each answer once in an order drawn from the seed
    answers[0] = 0;
    for (int round = 1; round < HOLD_ROUNDS; round++)
      answers[round] = round - 1;
    for (int i = HOLD_ROUNDS - 1; i > 1; i--) begin
      int j;
      int swap;
      j = 1 + $urandom_range(i - 1);
      swap = answers[i];
      answers[i] = answers[j];
      answers[j] = swap;
    end
    note($sformatf("collector hold: %0d rounds of %0d pairs in every context, %0d long packets of %0d to %0d bytes and %0d 2-byte packets to pick from",
                   HOLD_ROUNDS, HOLD_PAIRS, packet_words.size() - hold_two_byte.size(), 8 * HOLD_WORDS_MIN + 1,
                   8 * HOLD_WORDS_MAX + 1, hold_two_byte.size()));

    // run the rounds in one session
    clear_counters();
    max_open = CONTEXTS;
    start_session();
    foreach (answer_seen[a])
      answer_seen[a] = 0;
    foreach (delay_seen[d])
      delay_seen[d] = 0;
    foreach (hold_lane_worst[lane])
      hold_lane_worst[lane] = 0;
    hold_rises.delete();
    hold_low_cycles = 0;
    hold_was_low = 1'b0;
    hold_worst = 0;
    hold_worst_flight = -1;
    hold_over = 0;
    hold_longs_sent = 0;
    phase_starts = 0;
    phase_in_time = 0;
    hold_watching = 1'b1;
    for (int round = 0; round < HOLD_ROUNDS; round++) begin
      int first_flight;
      int rises_before;
      longint low_before;
      int longs;
      int two_bytes;
      int delays[HOLD_DELAY_MAX + 1];
      int starts_late;
      int starts_in_time;
      int aimed;
      int starts_held;
      int answers_held;
      int answers_moved;
      int answer_low;
      int answer_high;
      int pairs[CONTEXTS];
      string words;
      string worst;
      string delay_counts;
      string pair_counts;

      // draw the round
      hold_answer = answers[round];
      hold_delay_low = (round == 0) ? 0 : $urandom_range(HOLD_DELAY_MAX - 1);
      hold_delay_high = hold_delay_low + 1;
      words = "";
      foreach (hold_round_words[j]) begin
        hold_round_words[j] = (round == 0) ? HOLD_FIRST_WORDS : $urandom_range(HOLD_WORDS_MAX, HOLD_WORDS_MIN);
        words = {words, $sformatf(" %0d", 8 * hold_round_words[j] + 1)};
      end
      first_flight = flight_packet.size();
      rises_before = hold_rises.size();
      low_before = hold_low_cycles;
      foreach (hold_round_worst[lane])
        hold_round_worst[lane] = 0;
      hold_edge_owner.delete();
      hold_word_due.delete();
      hold_word_credit.delete();
      hold_word_waited.delete();
      hold_word_moved.delete();

      // open with a long packet in every context, on consecutive edges from the pointer
      opening = core_cycle + 4;
      for (int k = 0; k < CONTEXTS; k++) begin
        int index;
        index = (context_pointer + k) % CONTEXTS;
        hold_freed[index] = opening;
        hold_wanted[index] = opening + k;
        hold_opening[index] = 1'b1;
        hold_waited[index] = 1'b0;
        hold_moved[index] = 1'b0;
        hold_next_kind[index] = KIND_LONG;
        hold_pairs_started[index] = 0;
        hold_edge_owner[opening + k] = -1 - index;
      end
      note($sformatf("collector hold round %0d: pairs of%s payload bytes, answers %0d edges after the credit, start words %0d or %0d edges after the freeing credit, from lane %0d context %0d",
                     round, words, hold_answer, hold_delay_low, hold_delay_high, context_pointer % LANES,
                     context_pointer / LANES));
      hold_round_open = 1'b1;
      hold_source = 1'b1;
      source_enable = 1'b1;
      waited_for = 0;
      while (hold_round_open && waited_for < STALL_TIMEOUT) begin
        @(posedge core_clk);
        waited_for++;
      end
      if (hold_round_open) begin
        report_stuck($sformatf("collector hold round %0d", round));
        fatal($sformatf("collector hold round %0d: start words still due after %0d cycles", round, STALL_TIMEOUT));
        return;
      end
      wait_traffic($sformatf("collector hold round %0d", round));

      // check the shape of the round
      longs = 0;
      two_bytes = 0;
      starts_late = 0;
      starts_in_time = 0;
      aimed = 0;
      starts_held = 0;
      answers_held = 0;
      answers_moved = 0;
      answer_low = 1 << 20;
      answer_high = -1;
      foreach (delays[d])
        delays[d] = 0;
      foreach (pairs[index])
        pairs[index] = 0;
      for (int flight = first_flight; flight < flight_packet.size(); flight++) begin
        int kind;
        int index;
        int previous;
        int base;
        longint delay;
        kind = hold_kind[flight_packet[flight]];
        index = flight_context[flight];
        base = flight_word_base[flight];
        if (kind == KIND_LONG)
          longs++;
        else
          two_bytes++;
        if (index != hold_aimed_context[flight])
          error($sformatf("collector hold round %0d: tag %h took lane %0d context %0d, the source aimed at lane %0d context %0d",
                          round, flight_tag[flight], index % LANES, index / LANES, hold_aimed_context[flight] % LANES,
                          hold_aimed_context[flight] / LANES));

        // each further word at the round's answer, unless hold or another word kept it back
        for (int k = 1; k < packet_words[flight_packet[flight]]; k++) begin
          longint answer;
          answer = word_accept[base + k] - word_credit[base + k];
          if (hold_answer_waited.exists(base + k) && hold_answer_waited[base + k]) begin
            answers_held++;
          end else if (answer < 0 || answer > ANSWER_ALLOWANCE) begin
            error($sformatf("collector hold round %0d: tag %h word %0d transferred %0d edges after its credit",
                            round, flight_tag[flight], k, answer));
          end else begin
            if (hold_answer_moved.exists(base + k) && hold_answer_moved[base + k])
              answers_moved++;
            else if (answer != hold_answer)
              error($sformatf("collector hold round %0d: tag %h word %0d transferred %0d edges after its credit, not %0d",
                              round, flight_tag[flight], k, answer, hold_answer));
            answer_seen[answer]++;
            if (answer < answer_low)
              answer_low = int'(answer);
            if (answer > answer_high)
              answer_high = int'(answer);
          end
        end

        // each later start word in a context that the other kind left, 0 to 3 edges after its last credit
        previous = flight_previous[flight];
        if (hold_opening_start[flight]) begin
          if (previous >= first_flight)
            error($sformatf("collector hold round %0d: opening tag %h found a packet of the round in its context",
                            round, flight_tag[flight]));
          continue;
        end
        if (previous < first_flight || hold_kind[flight_packet[previous]] == kind || !hold_retired.exists(previous)) begin
          error($sformatf("collector hold round %0d: tag %h in lane %0d context %0d does not follow a %s packet of the round",
                          round, flight_tag[flight], index % LANES, index / LANES,
                          (kind == KIND_LONG) ? "2-byte" : "long"));
          continue;
        end
        if (kind == KIND_TWO_BYTE)
          pairs[index]++;
        delay = word_accept[base] - hold_retired[previous];
        if (hold_start_waited[flight]) begin
          starts_held++;
        end else if (delay < 0 || (delay > HOLD_DELAY_MAX && !hold_start_moved[flight])) begin
          error($sformatf("collector hold round %0d: tag %h started %0d edges after the last credit that freed lane %0d context %0d, 0 to %0d wanted",
                          round, flight_tag[flight], delay, index % LANES, index / LANES, HOLD_DELAY_MAX));
        end else if (delay > HOLD_DELAY_MAX) begin
          starts_late++;
        end else begin
          delays[delay]++;
          delay_seen[delay]++;
          starts_in_time++;
          if (delay == hold_drawn_delay[flight])
            aimed++;
        end
      end
      phase_starts += longs + two_bytes - CONTEXTS;
      phase_in_time += starts_in_time;
      foreach (pairs[index])
        if (pairs[index] < HOLD_PAIRS_MIN)
          error($sformatf("collector hold round %0d: lane %0d context %0d carried %0d pairs, %0d wanted", round,
                          index % LANES, index / LANES, pairs[index], HOLD_PAIRS_MIN));

      // report the round
      worst = "";
      foreach (hold_round_worst[lane])
        worst = {worst, $sformatf(" %0d", hold_round_worst[lane])};
      delay_counts = "";
      foreach (delays[d])
        delay_counts = {delay_counts, $sformatf(" %0d", delays[d])};
      pair_counts = "";
      foreach (pairs[index])
        pair_counts = {pair_counts, $sformatf(" %0d", pairs[index])};
      note($sformatf("collector hold round %0d: %0d long and %0d 2-byte packets, pairs by context%s; start words 0 to %0d edges after the freeing credit%s, %0d at the drawn edge, %0d later because another word or context went first, %0d held back by hold; answers %0d to %0d edges, %0d moved for a start word, %0d held back by hold",
                     round, longs, two_bytes, pair_counts, HOLD_DELAY_MAX, delay_counts, aimed, starts_late,
                     starts_held, answer_low, answer_high, answers_moved, answers_held));
      note($sformatf("collector hold round %0d: worst byte by lane%s, hold raised %0d times for %0d cycles",
                     round, worst, hold_rises.size() - rises_before, hold_low_cycles - low_before));
    end
    hold_source = 1'b0;
    hold_watching = 1'b0;

    // every long packet adds the same matches
    foreach (per_long[kind])
      expected_count[kind] += hold_longs_sent * per_long[kind];
    finish_session(0, 0);

    // report the phase
    note($sformatf("collector hold: %0d of %0d start words went 0 to %0d edges after their freeing credit",
                   phase_in_time, phase_starts, HOLD_DELAY_MAX));
    if (4 * phase_in_time < 3 * phase_starts)
      error("collector hold: fewer than three quarters of the start words went in time, so the rounds did not build the case");
    if (answer_seen[0] == 0 || answer_seen[ANSWER_ALLOWANCE] == 0 || delay_seen[0] == 0 || delay_seen[1] == 0)
      error($sformatf("collector hold: answers at 0 and %0d edges %0d and %0d times, start words 0 and 1 edge after the freeing credit %0d and %0d times, all wanted",
                      ANSWER_ALLOWANCE, answer_seen[0], answer_seen[ANSWER_ALLOWANCE], delay_seen[0], delay_seen[1]));
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("collector hold: lane %0d worst byte %0d cycles", lane, hold_lane_worst[lane]));
    if (hold_worst_flight < 0) begin
      error("collector hold: no word left the block");
      return;
    end
    note($sformatf("collector hold: worst byte %0d cycles, tag %h word %0d in lane %0d context %0d, hold raised %0d times between its ingress and egress",
                   hold_worst, flight_tag[hold_worst_flight], hold_worst_word, flight_context[hold_worst_flight] % LANES,
                   flight_context[hold_worst_flight] / LANES, hold_worst_rises));
    note($sformatf("collector hold: hold raised %0d times for %0d cycles with eg_ready high, %0d words over the bound of %0d",
                   hold_rises.size(), hold_low_cycles, hold_over, bound));
  endtask

  // Interleave packets in random order with random credit answers.
  task automatic test_random();
    bring_up(case_override != "" ? case_override : "random", 40);
    set_source(1, 24, 0, 12, 1'b1);
    sink_ready_percent = 100;
    start_session();

    // use tags from both ends of the range and frame offsets up to the last frame word
    tag_base = 16'h0000;
    tag_step = 16'hffff;
    shift_words_max = 8000;
    run_passes(passes > 0 ? passes : 1, "random");

    // let every context drain and idle, then run a pass through three contexts with a fast source
    repeat (600) @(posedge core_clk);
    check_lanes_idle("with every packet delivered");
    max_open = 3;
    set_source(1, 4, 0, 2, 1'b1);
    run_passes(1, "random in three contexts");
    finish_session(0, 0);
    report_latency();
  endtask

  // Overlapping text and binary matches, started at every phase of the slot counter.
  task automatic test_overlap();
    bring_up(case_override != "" ? case_override : "overlap", 40);
    sink_ready_percent = 100;
    start_session();
    for (int phase = 0; phase < 4; phase++) begin
      set_source(1 + 2 * phase, 1 + 2 * phase, phase, phase + 3, phase[0]);
      run_passes(1, $sformatf("overlap phase %0d", phase));

      // shift the next pass against the slot counter
      repeat (phase + 1) @(posedge core_clk);
    end
    finish_session(0, 0);
    report_latency();
  endtask

  task automatic test_repeat();
    bring_up(case_override != "" ? case_override : "repeat", 40);
    set_source(ANSWER_ALLOWANCE, ANSWER_ALLOWANCE, 0, 0, 1'b0);
    group_size = CONTEXTS;
    sink_ready_percent = 100;
    start_session();
    run_passes(passes > 0 ? passes : 2, "repeat");
    finish_session(0, 0);
    report_latency();
  endtask

  // Long spans followed by back-to-back short spans in both contexts of every lane. Each
  // context then holds 8 spans in its queue, and none may be dropped or written late.
  task automatic test_backlog();
    longint late;
    bring_up(case_override != "" ? case_override : "backlog", 40);
    set_source(ANSWER_ALLOWANCE, ANSWER_ALLOWANCE, 0, 0, 1'b0);
    group_size = CONTEXTS;
    sink_ready_percent = 100;
    start_session();
    run_passes(passes > 0 ? passes : 1, "backlog");

    // report the late count of each lane
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, COUNT_LATE, late);
      note($sformatf("lane %0d: %0d late record words or full span queues", lane, late));
    end
    finish_session(0, 0);
    report_latency();
    test_late_rule();
  endtask

  // A slow source leaves gaps inside the host names.
  task automatic test_hostnames();
    bring_up(case_override != "" ? case_override : "hostnames", 40);
    set_source(12, 60, 0, 20, 1'b1);
    sink_ready_percent = 100;
    start_session();
    run_passes(passes > 0 ? passes : 1, "hostnames");
    finish_session(0, 0);
    report_latency();
  endtask

  // Single-word packets queue behind long ones; every byte must meet the latency bound. Then
  // single-word packets alone carry every lane's packet counter into its high half.
  task automatic test_short();
    bit carry;
    carry = case_override == "";
    bring_up(case_override != "" ? case_override : "short", 40);
    set_source(ANSWER_ALLOWANCE, ANSWER_ALLOWANCE, 0, 0, 1'b0);
    sink_ready_percent = 100;
    start_session();
    run_passes(passes > 0 ? passes : 2, "short");
    if (carry) begin
      switch_case("counters");
      run_counter_carry();
    end
    finish_session(0, 0);
    if (carry)
      check_carried();
    if (worst_latency > 80 + 2 * case_pattern_bytes)
      error($sformatf("worst byte latency %0d cycles exceeds the bound of %0d", worst_latency, 80 + 2 * case_pattern_bytes));
    report_latency();
  endtask

  // Send the counters case until every lane should have completed over 2^16 packets.
  task automatic run_counter_carry();
    int carry_passes;
    carry_passes = int'((LANES * (COUNTER_CARRY + CARRY_MARGIN) + packet_words.size() - 1) / packet_words.size());
    void'($value$plusargs("carry_passes=%d", carry_passes));
    note($sformatf("sending %0d passes of %s, %0d packets", carry_passes, case_name, carry_passes * packet_words.size()));
    for (int pass = 0; pass < carry_passes; pass++)
      launch_pass();
    expect_passes(carry_passes);
    set_source(1, 1, 0, 0, 1'b0);
    reset_start_slots();
    source_enable = 1'b1;
    fork
      wait_traffic("counter carry");
      poll_packet_counters();
    join
  endtask

  // Read every lane's packet counter, low half first, while traffic runs. The values must never
  // fall, and a second read of a high half must return the half latched by the low read even
  // when the counter has carried since.
  task automatic poll_packet_counters();
    logic [12:0] low_address;
    logic [12:0] high_address;
    logic [31:0] low;
    logic [31:0] high[LANES];
    logic [31:0] again;
    longint seen[LANES];
    longint value;
    longint total;
    int rounds;
    low_address = LANE_COUNTERS + 13'(2 * COUNT_PACKETS);
    high_address = low_address + 13'd1;
    foreach (seen[lane])
      seen[lane] = 0;
    rounds = 0;
    while (flights_pending()) begin
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_register(lane_address(lane, low_address), low);
        read_register(lane_address(lane, high_address), high[lane]);
        value = longint'({high[lane][15:0], low[15:0]});
        if (value < seen[lane])
          error($sformatf("lane %0d packet counter reads %0d after %0d", lane, value, seen[lane]));
        seen[lane] = value;
        total += value;
      end
      if (total > count_starts)
        error($sformatf("lanes count %0d completed packets against %0d start words", total, count_starts));

      // read the high halves again
      for (int lane = 0; lane < LANES; lane++) begin
        read_register(lane_address(lane, high_address), again);
        if (again != high[lane])
          error($sformatf("lane %0d packet counter high half reads %h, latched %h", lane, again, high[lane]));
      end
      rounds++;
    end
    note($sformatf("packet counters polled %0d times in every lane", rounds));
  endtask

  // Each lane must have counted past 2^16, or the run did not test the carry.
  task automatic check_carried();
    longint value;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, COUNT_PACKETS, value);
      note($sformatf("lane %0d completed %0d packets", lane, value));
      if (value < COUNTER_CARRY)
        error($sformatf("lane %0d completed only %0d packets, too few to carry its packet counter", lane, value));
    end
  endtask

  // Sweep stalls run from 6 to 61 cycles. This traffic takes a lane's buffer past 7 words some 35
  // to 50 cycles into a stall, so the shorter stalls end before hold rises and the longer ones raise it.
  localparam int SWEEP_OFFSETS = 12;
  localparam int SWEEP_STALL_SHORTEST = 6;
  localparam int SWEEP_STALL_STEP = 5;

  function automatic string sweep_trigger_name(input int trigger);
    case (trigger)
      0: return "a credit";
      1: return "an egress end word";
      default: return "an egress word";
    endcase
  endfunction

  // Random egress backpressure, one long stall with control accesses, and a sweep of short stalls.
  task automatic test_backpressure();
    logic [31:0] data;
    longint previous;
    longint stall_begin;
    longint counted;
    egress_stalled_run = 1'b1;
    bring_up(case_override != "" ? case_override : "random", 40);
    set_source(1, 12, 0, 4, 1'b1);
    shift_words_max = 4000;
    sink_ready_percent = 60;
    start_session();

    // run a pass under random ready
    run_passes(1, "random ready");

    // stall the egress for a long time with the source still sending
    launch_pass();
    expect_passes(1);
    reset_start_slots();
    source_enable = 1'b1;
    sink_ready_percent = 100;
    repeat (200) @(posedge core_clk);
    stall_left = 100000;
    stall_begin = core_cycle;
    repeat (400) @(posedge core_clk);
    read_register(TOP_STATUS, data);
    if (!data[2])
      error($sformatf("STATUS shows no hold %0d cycles into an egress stall", core_cycle - stall_begin));
    previous = accepted_words + credits_seen + egress_seen;
    read_register(TOP_EGRESS_WORDS, data);
    counted = longint'(data);
    if (counted != count_egress_words)
      error($sformatf("egress word counter reads %0d during the stall, %0d words left", counted, count_egress_words));
    note($sformatf("counter read answered in %0d management cycles during the stall", control_mgmt_cycles));
    expect_refusal(1'b1, UNIT_ALL_LANES | LANE_CLASS, 32'h0);
    note($sformatf("refused table write answered in %0d management cycles during the stall", control_mgmt_cycles));
    expect_refusal(1'b1, UNIT_TEXT_STORE, 32'h0);
    check_lanes_busy(stall_begin - 32);
    if (accepted_words + credits_seen + egress_seen != previous)
      error("traffic moved on a port while hold was asserted");
    repeat (2500) @(posedge core_clk);
    if (accepted_words + credits_seen + egress_seen != previous)
      error("traffic moved on a port while hold was asserted");
    expect_register(TOP_STATUS, 32'h7, 32'h5);
    stall_left = 0;
    note($sformatf("long stall of %0d cycles released", core_cycle - stall_begin));
    wait_traffic("after the long stall");

    // sweep short stalls against credit, counter and egress events
    launch_pass();
    expect_passes(1);
    reset_start_slots();
    source_enable = 1'b1;
    sink_ready_percent = 100;
    for (int trigger = 0; trigger < 3; trigger++) begin
      int held;
      int stalls;
      held = 0;
      stalls = 0;
      for (int offset = 0; offset < SWEEP_OFFSETS && flights_pending(); offset++) begin
        longint held_before;
        held_before = hold_cycles;
        stall_trigger = trigger;
        stall_offset = offset;
        stall_length = SWEEP_STALL_SHORTEST + SWEEP_STALL_STEP * offset;
        stall_armed = 1'b1;
        while (stall_armed && flights_pending())
          @(posedge core_clk);
        while ((stall_countdown >= 0 || stall_left > 0) && flights_pending())
          @(posedge core_clk);
        repeat ($urandom_range(30, 5)) @(posedge core_clk);
        stalls += int'(!stall_armed);
        held += int'(hold_cycles != held_before);
      end
      note($sformatf("stall sweep after %s: %0d stalls, %0d of them raised hold", sweep_trigger_name(trigger), stalls, held));
      if (stalls != SWEEP_OFFSETS)
        error($sformatf("stall sweep after %s: the traffic ran out after %0d of %0d stalls", sweep_trigger_name(trigger), stalls, SWEEP_OFFSETS));
      if (held == 0)
        error($sformatf("stall sweep after %s: no stall of up to %0d cycles raised hold", sweep_trigger_name(trigger),
                        SWEEP_STALL_SHORTEST + SWEEP_STALL_STEP * (SWEEP_OFFSETS - 1)));
    end
    stall_armed = 1'b0;
    sink_ready_percent = 70;
    wait_traffic("stall sweep");
    note($sformatf("ingress held for %0d cycles in all", hold_cycles));
    finish_session(0, 0);
    if (case_override == "")
      test_hold_edge();
    report_latency();
  endtask

  // ingress words at the edge where hold rises

  localparam int HOLD_CASES = 5;
  localparam int HOLD_ATTEMPTS = 4;
  localparam int QUIET_AFTER = 160;
  localparam int STRAY_SHIFTS = 16;

  // The stall must outlast a control access made inside the hold. With four packets open, as in
  // b), hold rises about 120 cycles into it.
  localparam int QUIET_LENGTH = 200;

  int quiet_shift = 0;

  function automatic string hold_case_name(input int kind);
    case (kind)
      0: return "a) start word before a stop request";
      1: return "b) start word while stopping, then a start request";
      2: return "c) start word before the last credit of an earlier context";
      3: return "d) start word and a read of the start counter";
      default: return "e) end word of a packet with no credit out";
    endcase
  endfunction

  // Pick packets of the loaded case, first those whose payload no match changes, so that few
  // fetches meet the slot counter.
  function automatic void hold_packets(input int words_low, input int words_high, input int count, ref int chosen[$]);
    for (int round = 0; round < 2; round++) begin
      foreach (packet_words[p]) begin
        bit plain;
        if (chosen.size() >= count)
          break;
        if (packet_words[p] < words_low || packet_words[p] > words_high)
          continue;
        plain = 1'b1;
        for (int w = 0; w < packet_words[p]; w++)
          plain &= egress_data[packet_first[p] + w] == ingress_data[packet_first[p] + w];
        if ((plain || round == 1) && !(p inside {chosen}))
          chosen.push_back(p);
      end
    end
    if (chosen.size() < count)
      error($sformatf("the case has only %0d packets of %0d to %0d words", chosen.size(), words_low, words_high));
  endfunction

  function automatic void queue_timed(input longint cycle, input int kind, input int index, input int flight);
    timed_cycle.push_back(cycle);
    timed_kind.push_back(kind);
    timed_index.push_back(index);
    timed_flight.push_back(flight);
  endfunction

  // Run each case until a repeat of its traffic meets the edge that the run before it found.
  task automatic test_hold_edge();
    for (int kind = 0; kind < HOLD_CASES; kind++) begin
      longint known_edge;
      longint found;
      int errors;
      bit done;
      int attempts;
      errors = error_count;
      known_edge = -1;
      found = -1;
      done = 1'b0;
      attempts = HOLD_ATTEMPTS;
      quiet_shift = 0;
      note($sformatf("hold edge case %s", hold_case_name(kind)));

      // find the stall for e)
      if (kind == 4) begin
        find_stray_stall(known_edge);
        if (known_edge < 0)
          attempts = 0;
      end
      for (int attempt = 0; attempt < attempts && !done; attempt++) begin
        hold_try(kind, known_edge, found, done);
        if (found < 0) begin
          error($sformatf("hold edge case %s: hold never rose in an egress stall of %0d cycles", hold_case_name(kind), QUIET_LENGTH));
          break;
        end
        if (!done && known_edge >= 0)
          note($sformatf("hold rose %0d cycles after the first ingress edge, not %0d, so the case runs again", found, known_edge));
        known_edge = found;
      end
      if (!done && found >= 0)
        error($sformatf("hold edge case %s: no repeat met the edge where hold rose", hold_case_name(kind)));
      note($sformatf("hold edge case %s: %s", hold_case_name(kind), error_count == errors ? "PASS" : "FAIL"));
    end

    // leave the block reset and idle
    watch_hold = 1'b0;
    pulse_core_reset(core_reset_minimum());
    repeat (8) @(posedge mgmt_clk);
  endtask

  // One run of a case from a core reset. With edge < 0 the timed words stay back and the run
  // only finds the edge where hold rises, found cycles after the first ingress edge.
  task automatic hold_try(input int kind, input longint known_edge, output longint found, output bit done);
    int fillers[$];
    int lone[$];
    int first_flight;
    int lone_flight;
    int credit_position;
    longint rise;
    longint answer_cycle;
    logic [31:0] data;

    found = -1;
    done = 1'b0;
    watch_hold = 1'b0;
    quiet_from = -1;
    quiet_to = -1;
    pulse_core_reset(core_reset_minimum());
    repeat (8) @(posedge mgmt_clk);

    // choose the traffic: long packets, and for c) a packet whose end word waits and five
    // short ones that retire early, so that the pointer is back at context 0
    if (kind == 2) begin
      hold_packets(20, 70, 2, fillers);
      hold_packets(3, 6, 1, lone);
      launch_queue.push_back(fillers[0]);
      launch_queue.push_back(lone[0]);
      launch_queue.push_back(fillers[1]);
      lone.delete();
      hold_packets(1, 2, 5, lone);
      foreach (lone[i])
        launch_queue.push_back(lone[i]);
    end else begin
      hold_packets(20, 70, (kind == 1) ? 4 : (kind == 4) ? 8 : 6, fillers);
      foreach (fillers[i])
        launch_queue.push_back(fillers[i]);
    end
    lone.delete();
    hold_packets((kind == 0) ? 3 : 2, (kind == 0) ? 3 : 4, 1, lone);
    if (fillers.size() == 0 || lone.size() == 0)
      return;

    // start the traffic with the session
    set_source(2, 2, 0, 0, 1'b0);
    shift_words_max = 0;
    max_open = CONTEXTS;
    group_size = 0;
    sink_ready_percent = 100;
    first_flight = flight_packet.size();
    held_flight = (kind == 2) ? first_flight + 1 : -1;
    held_word = (kind == 2) ? packet_words[launch_queue[1]] - 1 : -1;
    timed_cycle.delete();
    timed_kind.delete();
    timed_index.delete();
    timed_flight.delete();
    credit_cycle_log.delete();
    credit_flight_log.delete();
    credit_last_log.delete();
    timed_flight_started = -1;
    anchor_cycle = -1;
    hold_rise_cycle = -1;
    hold_end_cycle = -1;
    ready_before = 1'b0;
    watch_hold = 1'b1;
    reset_start_slots();

    // Start the traffic a multiple of 4 cycles after the core left reset, so that every repeat
    // meets the lanes' free-running slot and scan phases in the same state.
    fork
      start_session();
      begin
        while (anchor_cycle < 0)
          @(posedge core_clk);
        anchor_cycle += 4 - (anchor_cycle - release_cycle) % 4;
        while (core_cycle < anchor_cycle - 1)
          @(posedge core_clk);
        source_enable = 1'b1;
        quiet_from = anchor_cycle + QUIET_AFTER + quiet_shift;
        quiet_to = quiet_from + QUIET_LENGTH - 1;
        if (known_edge >= 0)
          queue_case_words(kind, anchor_cycle + known_edge, first_flight, lone[0]);
      end
    join

    // b) stop before the edge
    answer_cycle = -1;
    if (kind == 1) begin
      write_register(TOP_SESSION, 32'h0);
      answer_cycle = core_cycle;
    end

    // find the edge
    while (hold_rise_cycle < 0 && core_cycle <= quiet_to + 8)
      @(posedge core_clk);
    if (hold_rise_cycle < 0)
      return;
    found = hold_rise_cycle - anchor_cycle;
    if (known_edge < 0 || found != known_edge) begin
      if (kind == 4) begin
        repeat (7) @(posedge core_clk);
        find_stray_target(first_flight);
      end
      quiet_to = -1;
      return;
    end
    done = 1'b1;
    rise = hold_rise_cycle;
    note($sformatf("hold rose at edge %0d, %0d cycles after the first ingress edge, with the case's word on the port", rise, found));
    if (kind == 1 && answer_cycle >= rise)
      error($sformatf("b) the stop request was answered at cycle %0d, not before the edge %0d", answer_cycle, rise));
    hold_case_run(kind, rise, first_flight);
    quiet_to = -1;
  endtask

  // Queue the case's words for the edge where hold rises, and for c) the end word one edge
  // before. In e) the stray end word carries the tag of a packet whose next credit came just
  // after that edge in the run that found it.
  task automatic queue_case_words(input int kind, input longint rise, input int first_flight, input int packet);
    case (kind)
      1: begin
        timed_refused_tag = fresh_tag();
        queue_timed(rise, TIMED_REFUSED_START, 0, -1);
      end
      2: begin
        queue_timed(rise - 1, TIMED_NEXT, 0, first_flight + 1);
        queue_timed(rise, TIMED_START, packet, -1);
      end
      4: begin
        if (stray_position < 0)
          error("e) no packet had its next credit in the six edges after hold rose");
        else
          queue_timed(rise, TIMED_STRAY_END, 1, first_flight + stray_position);
      end
      default: queue_timed(rise, TIMED_START, packet, -1);
    endcase
  endtask

  // The case's requests inside the hold, and its checks at the ports and registers.
  task automatic hold_case_run(input int kind, input longint rise, input int first_flight);
    logic [31:0] data;
    longint expected;
    longint credited;
    int target;
    target = timed_flight_started;
    case (kind)
      0: begin
        // request the stop well after the start word, inside the hold
        while (core_cycle < rise + 30)
          @(posedge core_clk);
        write_register(TOP_SESSION, 32'h0);
        if (hold_end_cycle >= 0)
          error($sformatf("a) the stop request was answered after hold ended at edge %0d", hold_end_cycle));
        hold_finish(kind, 0, 0, target, 1'b1);
      end
      1: begin
        // start again inside the hold
        while (core_cycle < rise + 4)
          @(posedge core_clk);
        write_register(TOP_SESSION, 32'h1);
        if (hold_end_cycle >= 0)
          error($sformatf("b) the start request was answered after hold ended at edge %0d", hold_end_cycle));
        expect_register(TOP_STATUS, 32'h3, 32'h1);
        hold_finish(kind, 1, 0, -1, 1'b0);
      end
      2: begin
        if (target < 0 || flight_context[target] != 3)
          error($sformatf("c) the start word at the edge found context %0d as the first free one, not context 3",
                          (target < 0) ? -1 : flight_context[target]));
        while (hold_end_cycle < 0 && core_cycle < rise + 4 * QUIET_LENGTH)
          @(posedge core_clk);
        credited = last_credit_of(first_flight + 1);
        if (credited <= rise || hold_end_cycle < 0 || credited >= hold_end_cycle)
          error($sformatf("c) the last credit of context 1 came at edge %0d, not inside the hold from edge %0d to %0d",
                          credited, rise, hold_end_cycle));
        else
          note($sformatf("c) start word at edge %0d, last credit of context 1 at edge %0d, hold ended at edge %0d",
                         rise, credited, hold_end_cycle));
        hold_finish(kind, 0, 0, target, 1'b0);
      end
      3: begin
        // read the start counter inside the hold
        expected = count_starts;
        while (core_cycle < rise + 2)
          @(posedge core_clk);
        read_register(TOP_STARTS, data);
        if (hold_end_cycle >= 0)
          error($sformatf("d) the counter read was answered after hold ended at edge %0d", hold_end_cycle));
        if (longint'(data) != expected)
          error($sformatf("d) start words accepted reads %0d inside the hold, %0d transferred up to edge %0d",
                          data, expected, rise));
        hold_finish(kind, 0, 0, target, 1'b0);
      end
      default: begin
        target = first_flight + stray_position;
        while (hold_end_cycle < 0 && core_cycle < rise + 4 * QUIET_LENGTH)
          @(posedge core_clk);
        credited = first_credit_after(target, rise);
        if (credited <= rise || hold_end_cycle < 0 || credited >= hold_end_cycle)
          error($sformatf("e) the next credit of tag %h came at edge %0d, not inside the hold from edge %0d to %0d",
                          flight_tag[target], credited, rise, hold_end_cycle));
        else
          note($sformatf("e) stray end word of tag %h at edge %0d, its credit at edge %0d", flight_tag[target], rise, credited));
        hold_finish(kind, 0, 1, target, 1'b0);
      end
    endcase
  endtask

  function automatic longint last_credit_of(input int flight);
    foreach (credit_cycle_log[i])
      if (credit_flight_log[i] == flight && credit_last_log[i])
        return credit_cycle_log[i];
    return -1;
  endfunction

  function automatic longint first_credit_after(input int flight, input longint cycle);
    foreach (credit_cycle_log[i])
      if (credit_flight_log[i] == flight && credit_cycle_log[i] > cycle)
        return credit_cycle_log[i];
    return -1;
  endfunction

  // In the run that found the edge, pick the packet whose next credit came latest in the six
  // edges after it, with its previous word taken before it.
  function automatic void find_stray_target(input int first_flight);
    stray_position = -1;
    foreach (credit_cycle_log[i]) begin
      int flight;
      longint previous;
      flight = credit_flight_log[i];
      if (credit_last_log[i] || flight < first_flight || credit_cycle_log[i] <= hold_rise_cycle ||
          credit_cycle_log[i] > hold_rise_cycle + 6 || flight_next[flight] == 0)
        continue;
      previous = word_accept[flight_word_base[flight] + flight_next[flight] - 1];
      if (previous >= 0 && previous < hold_rise_cycle)
        stray_position = flight - first_flight;
    end
  endfunction

  // Where hold rises against the credits depends on the collector's depth, so e) starts its stall
  // one cycle later in each run until hold rises with a packet's next credit still on its way.
  task automatic find_stray_stall(output longint known_edge);
    longint found;
    bit done;
    known_edge = -1;
    for (int shift = 0; shift < STRAY_SHIFTS; shift++) begin
      quiet_shift = shift;
      hold_try(4, -1, found, done);
      if (found < 0) begin
        error($sformatf("hold edge case %s: hold never rose in an egress stall of %0d cycles", hold_case_name(4), QUIET_LENGTH));
        return;
      end
      if (stray_position >= 0) begin
        note($sformatf("e) stall from %0d cycles after the first ingress edge: hold rose at %0d with a next credit on its way",
                       QUIET_AFTER + shift, found));
        known_edge = found;
        return;
      end
      note($sformatf("e) stall from %0d cycles after the first ingress edge: hold rose at %0d with no next credit in the six edges after it",
                     QUIET_AFTER + shift, found));
    end
    error($sformatf("e) no packet had its next credit in the six edges after hold rose, in stalls from %0d to %0d cycles after the first ingress edge",
                    QUIET_AFTER, QUIET_AFTER + STRAY_SHIFTS - 1));
  endtask

  // Let the traffic finish, stop, and check the counters and the lane of every packet.
  task automatic hold_finish(input int kind, input longint refused, input longint protocol, input int watched,
                             input bit stopping);
    logic [31:0] data;
    longint limit;
    longint value;
    int expected[LANES];
    string name;
    name = hold_case_name(kind);
    limit = core_cycle + 2500;
    while (flights_pending() && core_cycle < limit)
      @(posedge core_clk);
    if (watched >= 0 && !flight_done[watched])
      error($sformatf("%s: tag %h is not delivered: %0d of %0d words taken, credit out %0d, retired %0d, %0d words left",
                      name, flight_tag[watched], flight_next[watched], packet_words[flight_packet[watched]],
                      flight_credit[watched], flight_retired[watched], flight_received[watched]));

    // stop and wait for stopped
    if (!stopping)
      write_register(TOP_SESSION, 32'h0);
    for (int poll = 0; poll < 100; poll++) begin
      read_register(TOP_STATUS, data);
      if (data[1])
        break;
    end
    if (!data[1])
      error($sformatf("%s: the session does not reach stopped", name));
    foreach (active_flights[i])
      error($sformatf("%s: the session stopped with tag %h still open", name, flight_tag[active_flights[i]]));
    ingress_allowed = 1'b0;

    // check the top counters
    read_register(TOP_STARTS, data);
    if (longint'(data) != count_starts)
      error($sformatf("%s: start words accepted %0d, %0d expected", name, data, count_starts));
    read_register(TOP_REFUSED, data);
    if (longint'(data) != refused)
      error($sformatf("%s: start words refused %0d, %0d expected", name, data, refused));
    read_register(TOP_PROTOCOL, data);
    if (longint'(data) != protocol)
      error($sformatf("%s: protocol errors %0d, %0d expected", name, data, protocol));
    read_register(TOP_EGRESS_WORDS, data);
    if (longint'(data) != count_egress_words)
      error($sformatf("%s: egress words counted %0d, %0d received", name, data, count_egress_words));

    // check that each lane completed the packets of its contexts
    foreach (expected[lane])
      expected[lane] = 0;
    for (int flight = 0; flight < flight_packet.size(); flight++)
      if (flight_done[flight] && flight_context[flight] >= 0 && flight_received[flight] == packet_words[flight_packet[flight]] &&
          word_accept[flight_word_base[flight]] >= anchor_cycle)
        expected[flight_context[flight] % LANES]++;
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane_counter(lane, COUNT_PACKETS, value);
      if (value != expected[lane])
        error($sformatf("%s: lane %0d completed %0d packets, its contexts were given %0d", name, lane, value, expected[lane]));
    end
  endtask

  // A lane whose context holds a packet that has not sent its end word must report busy.
  // Start words accepted after settled are left out, since they may not have reached a lane.
  task automatic check_lanes_busy(input longint settled);
    logic [31:0] data;
    bit holding[LANES];
    int busy;
    int checked;
    foreach (holding[lane])
      holding[lane] = 1'b0;
    foreach (active_flights[i]) begin
      int flight;
      flight = active_flights[i];
      if (flight_context[flight] < 0 || flight_end_sent[flight])
        continue;
      if (word_accept[flight_word_base[flight]] < settled)
        holding[flight_context[flight] % LANES] = 1'b1;
    end

    // read every lane's status
    busy = 0;
    checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane, LANE_STATUS), data);
      busy += int'(data[0]);
      checked += int'(holding[lane]);
      if (holding[lane] && !data[0])
        error($sformatf("lane %0d reports idle while one of its contexts holds an open packet", lane));
    end
    if (busy == 0)
      error("no lane reports busy while packets are held in the block");
    note($sformatf("%0d lanes report busy, %0d of them known to hold an open packet", busy, checked));
  endtask

  // Once every packet has left the egress port, no lane holds anything that keeps it busy.
  task automatic check_lanes_idle(input string what);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane, LANE_STATUS), data);
      if (data[0])
        error($sformatf("lane %0d still reports busy %s", lane, what));
    end
  endtask

  // Broadcast and per-lane loads, read-back of every table kind, and the refusals of the address map.
  task automatic test_tables();
    logic [31:0] data;
    renumber_binary = 1'b1;
    bring_up(case_override != "" ? case_override : "random", 40);
    renumber_binary = 1'b0;

    // read back a sample of every table kind in every lane
    check_written_sample(6);

    // write one lane alone and check the others
    for (int lane = 0; lane < LANES; lane++) begin
      logic [12:0] entry;
      logic [31:0] old_value[LANES];
      entry = LANE_TEXT_LENGTH + 13'(lane * 5 + 3);
      for (int other = 0; other < LANES; other++)
        read_register(lane_address(other, entry), old_value[other]);
      write_register(lane_address(lane, entry), 32'(lane + 17));
      for (int other = 0; other < LANES; other++) begin
        read_register(lane_address(other, entry), data);
        if (other == lane && data[5:0] != 6'(lane + 17))
          error($sformatf("lane %0d length %h reads %h after a lane write", lane, entry, data));
        if (other != lane && data[5:0] != old_value[other][5:0])
          error($sformatf("a write to lane %0d changed lane %0d length %h", lane, other, entry));
      end
      write_register(lane_address(lane, entry), old_value[lane]);
      check_lane_kinds(lane);
    end

    // write one lane, then all four: the broadcast overwrites the lane's entry
    begin
      logic [12:0] entry;
      logic [31:0] old_value;
      entry = LANE_BINARY_LENGTH + 13'($urandom_range(63));
      read_register(lane_address(0, entry), old_value);
      write_register(lane_address($urandom_range(LANES - 1), entry), 32'h2a);
      write_register(UNIT_ALL_LANES | entry, 32'h15);
      record_write(UNIT_ALL_LANES | entry, 32'h15);
      for (int lane = 0; lane < LANES; lane++)
        check_entry(lane, entry);
      write_register(UNIT_ALL_LANES | entry, old_value);
      record_write(UNIT_ALL_LANES | entry, old_value);
    end

    // check the refusals while stopped
    expect_refusal(1'b0, UNIT_ALL_LANES | LANE_CONFIG, 32'h0);
    expect_refusal(1'b0, UNIT_TOP | 16'h004, 32'h0);
    expect_refusal(1'b1, UNIT_TOP | 16'h1ff, 32'h0);
    expect_refusal(1'b0, UNIT_TEXT_STORE | 16'd1024, 32'h0);
    expect_refusal(1'b1, UNIT_BINARY_STORE | 16'h1fff, 32'h0);
    expect_register(lane_address(2, 13'h1200), 32'hffff_ffff, 32'h0);
    expect_refusal(1'b1, TOP_ID, 32'h0);
    expect_refusal(1'b1, TOP_STATUS, 32'h1);
    expect_refusal(1'b1, TOP_PATTERN_BYTES, 32'h0);
    write_register(lane_address(0, LANE_STATUS), 32'hffff);
    check_identity();
    expect_register(TOP_STATUS, 32'h3, 32'h2);
    write_register(lane_address(1, 13'h1fff), 32'h1234);
    expect_register(lane_address(1, 13'h1fff), 32'hffff_ffff, 32'h0);

    // run the first case
    sink_ready_percent = 100;
    set_source(1, 10, 0, 4, 1'b1);
    start_session();

    // check the refusals while running
    expect_refusal(1'b1, UNIT_ALL_LANES | LANE_TEXT_ENTRY, 32'h0);
    expect_refusal(1'b1, lane_address(3, LANE_BINARY_ENTRY), 32'h0);
    expect_refusal(1'b0, lane_address(0, LANE_CLASS), 32'h0);
    expect_refusal(1'b1, lane_address(1, LANE_BINARY_LENGTH), 32'h0);
    expect_refusal(1'b1, UNIT_ALL_LANES | LANE_CONFIG, 32'h0);
    expect_refusal(1'b0, UNIT_TEXT_STORE | 16'd7, 32'h0);
    expect_refusal(1'b1, UNIT_BINARY_STORE | 16'd9, 32'h0);
    check_entry(2, LANE_CONFIG);
    run_passes(1, "first table set");
    finish_session(0, 0);

    // check that the refused writes changed nothing
    check_entry(0, LANE_TEXT_ENTRY);
    check_entry(2, LANE_TEXT_ENTRY);
    check_entry(3, LANE_BINARY_ENTRY);
    check_entry(1, LANE_BINARY_LENGTH);
    check_entry(1, LANE_CONFIG);
    check_entry(7, 13'd9);

    // reload a second table set and run it
    load_case("tables");
    fill_spare_class_bits();
    load_tables_per_lane();
    check_written_sample(3);
    clear_counters();
    start_session();
    run_passes(passes > 0 ? passes : 1, "second table set");
    finish_session(0, 0);
    report_latency();
  endtask

  // Read back a few written entries of every kind in every lane and in both stores.
  task automatic check_written_sample(input int per_kind);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_kinds_sample(lane, per_kind);
    check_region_sample(6, 13'h0000, 13'd1024, per_kind * 2);
    check_region_sample(7, 13'h0000, 13'd1024, per_kind * 2);
  endtask

  task automatic check_lane_kinds(input int lane);
    check_lane_kinds_sample(lane, 2);
  endtask

  task automatic check_lane_kinds_sample(input int lane, input int per_kind);
    check_region_sample(lane, LANE_TEXT_ENTRY, 13'h0800, per_kind);
    check_region_sample(lane, LANE_BINARY_ENTRY, 13'h0800, per_kind);
    check_region_sample(lane, LANE_CLASS, 13'h0100, per_kind);
    check_region_sample(lane, LANE_TEXT_LENGTH, 13'h0040, per_kind);
    check_region_sample(lane, LANE_BINARY_LENGTH, 13'h0040, per_kind);
    check_entry(lane, LANE_CONFIG);
  endtask

  // Check per_kind written entries of one region, found from a random start.
  task automatic check_region_sample(input int unit, input logic [12:0] base, input logic [12:0] size, input int per_kind);
    int found;
    int start;
    found = 0;
    start = $urandom_range(int'(size) - 1);
    for (int i = 0; i < int'(size) && found < per_kind; i++) begin
      logic [12:0] address;
      address = base + 13'((start + i * 37) % int'(size));
      if (table_model.exists(table_key(unit, address))) begin
        check_entry(unit, address);
        found++;
      end
    end
    if (found == 0)
      error($sformatf("no written entry to read back in unit %0d at %h", unit, base));
  endtask

  // Each stream check of the ingress, and parity errors from the parity case.
  task automatic test_errors();
    logic [31:0] data;
    longint protocol;
    int flight;
    int early_total;
    int lane_total;
    bring_up(case_override != "" ? case_override : "parity", 40);
    sink_ready_percent = 100;
    set_source(ANSWER_ALLOWANCE, ANSWER_ALLOWANCE, 0, 0, 1'b0);
    start_session();
    protocol = 0;

    // fill every context with packets of the case
    for (int pass = 0; pass < 2; pass++)
      launch_pass();
    expect_passes(2);
    reset_start_slots();
    source_enable = 1'b1;
    while (open_count != max_open || port_busy)
      @(posedge core_clk);

    // send a start word while no context is free
    if (open_count == max_open && all_open_young()) begin
      queue_injected(1'b1, 1'b1, fresh_tag(), 16'h0000, 3'd0, 64'h0102_0304_0506_0708);
      protocol++;
      expect_protocol(protocol, "start word with no free context");
    end else begin
      error("could not fill every context for the no-free-context check");
    end

    // send a start word whose tag is already open
    flight = longest_open_flight();
    if (flight >= 0) begin
      queue_injected(1'b1, 1'b0, flight_tag[flight], 16'h0003, 3'd0, 64'h1111_2222_3333_4444);
      protocol++;
      expect_protocol(protocol, "start word with an open tag");
    end

    // send a further word for a tag that has no open packet
    queue_injected(1'b0, 1'b0, fresh_tag(), 16'h0000, 3'd0, 64'h5555_6666_7777_8888);
    protocol++;
    expect_protocol(protocol, "further word with no open packet");

    // send a further word with no credit outstanding
    flight = longest_open_flight();
    if (flight >= 0) begin
      no_credit_flight = flight;
      while (no_credit_flight >= 0 || no_credit_pending || injected_accepted < 4)
        @(posedge core_clk);
      protocol++;
      expect_protocol(protocol, "further word with no credit");
    end

    // send a single-word packet with no payload byte
    while (open_count >= max_open)
      @(posedge core_clk);
    queue_injected(1'b1, 1'b1, fresh_tag(), 16'h0036, 3'd5, 64'h0);
    protocol++;
    expect_protocol(protocol, "single-word packet with no payload byte");

    // Send a start word in the cycle of a last credit while every context is taken. It
    // transfers at the edge that frees the context, and must take it.
    launch_pass();
    expect_passes(1);
    for (int tries = 0; tries < 20 && !start_met_credit && flights_pending(); tries++) begin
      while (open_count != max_open && flights_pending())
        @(posedge core_clk);
      start_on_last_credit = 1'b1;
      while (start_on_last_credit && flights_pending())
        @(posedge core_clk);
      repeat (2) @(posedge core_clk);
    end
    start_on_last_credit = 1'b0;
    if (start_met_credit)
      note("start word taken at the edge of the last credit that freed its context");
    else
      error("no start word met the edge of a last credit with every context taken");

    wait_traffic("errors");
    if (injected_accepted != 5)
      error($sformatf("%0d injected words were transferred, 5 expected", injected_accepted));

    // Send a pass one packet at a time, each end word well after the word before it, so that
    // every context takes an end word while it holds nothing else.
    foreach (early_credits_checked[index]) begin
      early_credits_checked[index] = 0;
      lane_credits_checked[index] = 0;
    end
    max_open = 1;
    end_word_wait = ALONE_END_GAP;
    run_passes(1, "one packet at a time");
    max_open = CONTEXTS;
    end_word_wait = 0;
    early_total = 0;
    lane_total = 0;
    foreach (early_credits_checked[index]) begin
      early_total += early_credits_checked[index];
      lane_total += lane_credits_checked[index];
      if (early_credits_checked[index] + lane_credits_checked[index] == 0)
        error($sformatf("lane %0d context %0d took no end word alone in the block", index % LANES, index / LANES));
      else
        note($sformatf("lane %0d context %0d: %0d early last credits and %0d from the lane with the end word alone in the block",
                       index % LANES, index / LANES, early_credits_checked[index], lane_credits_checked[index]));
    end
    if (early_total == 0)
      error("no end word alone in the block took the top's early last credit");
    if (lane_total == 0)
      error($sformatf("no end word of more than %0d bytes came alone in the block", EARLY_END_BYTES));
    finish_session(0, protocol);
    report_latency();
  endtask

  function automatic bit all_open_young();
    foreach (active_flights[i])
      if (!flight_retired[active_flights[i]] && flight_end_sent[active_flights[i]])
        return 1'b0;
    return 1'b1;
  endfunction

  // The open packet with the most words still to send.
  function automatic int longest_open_flight();
    int best;
    int best_left;
    best = -1;
    best_left = 1;
    foreach (active_flights[i]) begin
      int flight;
      int left;
      flight = active_flights[i];
      if (!flight_started[flight] || flight_end_sent[flight])
        continue;
      left = packet_words[flight_packet[flight]] - flight_next[flight];
      if (left > best_left) begin
        best = flight;
        best_left = left;
      end
    end
    return best;
  endfunction

  function automatic void queue_injected(input logic sop, input logic eop, input logic [15:0] tag,
                                         input logic [15:0] offset, input logic [2:0] bytes, input logic [63:0] data);
    inject_sop.push_back(sop);
    inject_eop.push_back(eop);
    inject_tag.push_back(tag);
    inject_offset.push_back(offset);
    inject_bytes.push_back(bytes);
    inject_data.push_back(data);
  endfunction

  task automatic expect_protocol(input longint expected, input string what);
    logic [31:0] data;
    while (injected_accepted < expected)
      @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    read_register(TOP_PROTOCOL, data);
    if (longint'(data) != expected)
      error($sformatf("%s: protocol error counter %0d, expected %0d", what, data, expected));
    else
      note($sformatf("%s: dropped and counted", what));
  endtask

  // Stop with packets in flight, refused table writes while stopping, and a start word after the request.
  task automatic test_stop();
    logic [31:0] data;
    logic [31:0] original;
    logic [15:0] target;
    logic [63:0] probe_data;
    int half;
    int packet;
    bring_up(case_override != "" ? case_override : "random", 40);
    sink_ready_percent = 100;
    set_source(1, 10, 0, 4, 1'b1);
    start_session();

    // run part of a pass, then hold back further packets
    half = packet_words.size() / 2;
    for (int p = 0; p < half; p++)
      launch_queue.push_back(p);
    reset_start_slots();
    source_enable = 1'b1;
    while (launch_queue.size() != 0 || port_busy)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    note($sformatf("requesting a stop with %0d packets open", open_count));
    if (open_count == 0)
      error("no packet was open at the stop request");

    // request the stop and write a table while stopping
    target = lane_address(1, LANE_TEXT_LENGTH + 13'd9);
    write_register(TOP_SESSION, 32'h0);
    read_register(TOP_STATUS, data);
    if (data[1]) begin
      error("the session stopped while packets were still open");
    end else begin
      expect_refusal(1'b1, target, 32'h15);
      expect_refusal(1'b1, UNIT_TEXT_STORE | 16'd3, 32'hdead_beef);
    end

    // send a start word after the stop request, then one further word of it
    packet = -1;
    for (int p = half; p < packet_words.size(); p++)
      if (packet_words[p] > 1 && packet < 0)
        packet = p;
    if (packet >= 0 && !data[1]) begin
      logic [15:0] tag;
      tag = fresh_tag();
      probe_data = ingress_data[packet_first[packet]];
      queue_injected(1'b1, 1'b0, tag, packet_offset[packet], 3'd0, probe_data);
      queue_injected(1'b0, 1'b0, tag, 16'h0, 3'd0, ingress_data[packet_first[packet] + 1]);
      while (injected_accepted < 2)
        @(posedge core_clk);
      note("start word and a further word sent after the stop request");
    end

    // start again from STOPPING, then request the stop once more
    read_register(TOP_STATUS, data);
    if (!data[1]) begin
      write_register(TOP_SESSION, 32'h1);
      expect_register(TOP_STATUS, 32'h3, 32'h1);
      write_register(TOP_SESSION, 32'h0);
      note("session restarted from stopping and stopped again");
    end

    // let the open packets finish and wait for the stopped state
    wait_traffic("packets open at the stop");
    wait_stopped("stop with packets in flight");
    repeat (4) @(posedge core_clk);

    // write tables after the session reports stopped
    read_register(target, original);
    if (table_model.exists(table_key(1, target[12:0])) && original[5:0] != table_model[table_key(1, target[12:0])][5:0])
      error($sformatf("the refused write changed lane 1 length %h to %h", target, original));
    write_register(target, 32'h15);
    expect_register(target, 32'h3f, 32'h15);
    write_register(target, original);
    check_entry(6, 13'd3);

    // check the refusal counts
    read_register(TOP_REFUSED, data);
    if (packet >= 0 && data != 32'd1)
      error($sformatf("refused start words %0d, expected 1", data));
    read_register(TOP_PROTOCOL, data);
    if (packet >= 0 && data != 32'd1)
      error($sformatf("protocol errors %0d, expected 1 for the further word", data));

    // restart and send the whole case
    check_counter_access();
    clear_counters();
    start_session();
    run_passes(1, "after the restart");
    finish_session(0, 0);
    report_latency();
  endtask

  // Writes to a high half are ignored, a write to a low half clears that counter, and a write
  // to unit 4 clears it in every lane.
  task automatic check_counter_access();
    longint earlier[LANES][LANE_COUNTER_KINDS];
    longint value;
    longint expected;
    int lone_lane;
    int lone_kind;
    int broadcast_kind;
    lone_lane = $urandom_range(LANES - 1);
    lone_kind = COUNT_PACKETS;
    broadcast_kind = COUNT_TEXT;

    // read every counter, then write every high half
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < LANE_COUNTER_KINDS; kind++)
        read_lane_counter(lane, kind, earlier[lane][kind]);
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < LANE_COUNTER_KINDS; kind++)
        write_register(lane_address(lane, LANE_COUNTERS + 13'(2 * kind + 1)), 32'hffff);

    // clear one counter of one lane, and one counter of all lanes
    write_register(lane_address(lone_lane, LANE_COUNTERS + 13'(2 * lone_kind)), 32'h0);
    write_register(UNIT_ALL_LANES | (LANE_COUNTERS + 13'(2 * broadcast_kind)), 32'h0);

    // compare every counter
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < LANE_COUNTER_KINDS; kind++) begin
        expected = earlier[lane][kind];
        if (kind == broadcast_kind || (lane == lone_lane && kind == lone_kind))
          expected = 0;
        read_lane_counter(lane, kind, value);
        if (value != expected)
          error($sformatf("lane %0d counter %0d reads %0d after the clears, expected %0d (was %0d)",
                          lane, kind, value, expected, earlier[lane][kind]));
      end
    end
    note($sformatf("counter writes checked: lane %0d packets %0d and text matches %0d/%0d/%0d/%0d cleared",
                   lone_lane, earlier[lone_lane][lone_kind], earlier[0][broadcast_kind], earlier[1][broadcast_kind],
                   earlier[2][broadcast_kind], earlier[3][broadcast_kind]));
  endtask

  // reset tests

  // Check that a core reset left nothing behind: session stopped, every counter at 0, every lane
  // idle and, once loaded, the tables as written.
  task automatic check_after_core_reset(input bit tables);
    logic [31:0] data;
    longint value;
    expect_register(TOP_STATUS, 32'h7, 32'h2);
    for (int index = 0; index < 4; index++) begin
      read_register(TOP_STARTS + 16'(index), data);
      if (data != 0)
        error($sformatf("top counter %h reads %0d after a core reset", TOP_STARTS + 16'(index), data));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < LANE_COUNTER_KINDS; kind++) begin
        read_lane_counter(lane, kind, value);
        if (value != 0)
          error($sformatf("lane %0d counter %0d reads %0d after a core reset", lane, kind, value));
      end
      read_register(lane_address(lane, LANE_STATUS), data);
      if (data[0])
        error($sformatf("lane %0d reports busy after a core reset", lane));
    end
    if (tables)
      check_lane_kinds($urandom_range(LANES - 1));
  endtask

  // Present a start word on the ingress in the first core cycles after a core reset, when the
  // session is stopped and ig_ready must stay low.
  task automatic probe_after_core_reset();
    probe_ingress = 1'b1;
    repeat (2) @(posedge core_clk);
    probe_ingress = 1'b0;
  endtask

  // Release the resets that have been asserted since the start, each after its minimum number
  // of edges.
  task automatic release_after_minimum(input int kind);
    fork
      begin
        if (kind != 1) begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          #(core_period * real'($urandom_range(5, 95)) / 100.0);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (kind != 0) begin
          repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
          #(MGMT_PERIOD * real'($urandom_range(5, 95)) / 100.0);
          mgmt_rst_n = 1'b1;
        end
      end
    join
  endtask

  // One reset of the block. kind is 0 for the core reset, 1 for the management reset and 2 for
  // both, length the time the pin is held (both take their minimum, and 0 stands for a reset
  // asserted since the start). The reset follows traffic cycles of traffic, or a session's first
  // start word by behind_start cycles, and meets a control access if in_flight is set. The next
  // access starts wait_edges mgmt_clk edges after the release, where -1 leaves it out together
  // with the checks that need the control port.
  task automatic reset_episode(input int kind, input real length, input int traffic, input int behind_start,
                               input bit in_flight, input int wait_edges, input bit tables);
    logic [31:0] data;
    bit refused;
    bit answered;
    longint accepted;
    int taken_edge;

    // start traffic, or a session whose first start word the reset follows
    if (traffic > 0 || behind_start >= 0)
      start_session();
    if (traffic > 0)
      traffic_running(traffic);
    if (behind_start >= 0) begin
      accepted = accepted_words;
      launch_pass();
      reset_start_slots();
      source_enable = 1'b1;
      while (accepted_words == accepted)
        @(posedge core_clk);
      repeat (behind_start) @(posedge core_clk);
      note($sformatf("core reset %0d cycles after the first start word", behind_start));
    end

    // reset, with a control access in flight if asked
    refused = 1'b0;
    answered = 1'b0;
    fork
      begin
        if (in_flight)
          control(1'b0, TOP_ID, 32'h0, data, refused, answered);
      end
      begin
        if (in_flight) begin
          while (!control_busy)
            @(posedge mgmt_clk);
          repeat ($urandom_range(4)) @(posedge mgmt_clk);
        end
        if (length == 0.0)
          release_after_minimum(kind);
        else if (kind == 0)
          pulse_core_reset(length);
        else if (kind == 1)
          pulse_mgmt_reset(length);
        else
          pulse_both_resets();
      end
    join
    if (in_flight && !reset_met_access)
      error("the reset missed the control access it was meant to meet");
    else if (in_flight)
      note($sformatf("the reset met a control access, which was %s", !answered ? "cut short" : refused ? "refused" : "performed"));
    if (in_flight && answered && !refused && data != DEVICE_ID)
      error($sformatf("access met by the reset read ID %h", data));

    // probe the ingress and access the control port after the release
    fork
      begin
        if (kind != 1)
          probe_after_core_reset();
      end
      begin
        if (wait_edges >= 0) begin
          repeat (wait_edges) @(posedge mgmt_clk);
          control(1'b0, TOP_ID, 32'h0, data, refused, answered);
        end
      end
    join

    // The block takes the access at the edge after ctl_req rises and sees the core's reset
    // through a synchronizer, so after a core reset an access taken at the first or second
    // mgmt_clk edge is refused, one at the third goes either way and later ones are performed.
    taken_edge = wait_edges + 2;
    if (wait_edges < 0)
      taken_edge = 0;
    else if (!answered)
      error("the access after the reset was not answered");
    else if (!refused && data != DEVICE_ID)
      error($sformatf("the access after the reset read ID %h", data));
    else if (kind == 1 && refused)
      error("the access after a management reset was refused");
    else if (kind == 0 && refused && taken_edge > 3)
      error($sformatf("an access taken at mgmt edge %0d after a core reset was refused", taken_edge));
    else if (kind == 0 && !refused && taken_edge < 3)
      error($sformatf("an access taken at mgmt edge %0d after a core reset was performed", taken_edge));
    else if (kind != 1)
      note($sformatf("access taken at mgmt edge %0d after the release %s", taken_edge, refused ? "refused" : "performed"));

    // check what the reset left
    if (kind == 1 && traffic > 0) begin
      wait_traffic("traffic through a management reset");
      expect_register(TOP_STATUS, 32'h7, 32'h1);
      stop_session();
    end else if (wait_edges >= 0) begin
      repeat (6) @(posedge mgmt_clk);
      check_after_core_reset(tables);
    end
  endtask

  // Start traffic of the loaded case and let it run for a while.
  task automatic traffic_running(input int cycles);
    launch_pass();
    launch_pass();
    reset_start_slots();
    source_enable = 1'b1;
    repeat (cycles) @(posedge core_clk);
  endtask

  // Read an entry that no write has set, so that a later read-back can compare with it.
  task automatic note_entry(input int unit, input logic [12:0] address);
    logic [31:0] data;
    if (table_model.exists(table_key(unit, address)))
      return;
    read_register({unit[2:0], address}, data);
    table_model[table_key(unit, address)] = data & table_mask(unit, address);
  endtask

  // Table writes, stores and reads hit by resets at their minimum length in each cycle of their
  // transfer.
  task automatic reset_sweep(input int access_kind, input int reset_kind, input int cycles);
    logic [15:0] target;
    logic [31:0] previous;
    logic [31:0] result;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    bit refused;
    bit answered;
    int lane;
    int unit;
    for (int k = 0; k < cycles; k++) begin
      lane = k % LANES;

      // choose the target and its new value
      case (access_kind)
        0: begin
          unit = lane;
          target = lane_address(lane, LANE_TEXT_ENTRY + 13'(32 + k));
          mask = 32'h0000_ffff;
        end
        1: begin
          unit = 6 + (k % 2);
          target = {unit[2:0], 13'(100 + 2 * k)};
          mask = 32'hffff_ffff;
        end
        default: begin
          unit = lane;
          target = lane_address(lane, LANE_BINARY_LENGTH + 13'(k % 64));
          mask = 32'h0000_003f;
        end
      endcase
      read_register(target, previous);
      value = ~previous & mask;
      note_entry(unit, target[12:0] - 13'd1);
      note_entry(unit, target[12:0] + 13'd1);
      if (unit < 4)
        note_entry((unit + 1) % LANES, target[12:0]);

      // run the access and the reset side by side
      fork
        begin
          control(access_kind != 2, target, value, data, refused, answered);
        end
        begin
          while (!control_busy)
            @(posedge core_clk);
          if (reset_kind == 1) begin
            repeat (k / 2) @(posedge mgmt_clk);
            pulse_mgmt_reset(mgmt_reset_minimum());
          end else begin
            repeat (k) @(posedge core_clk);
            if (reset_kind == 0)
              pulse_core_reset(core_reset_minimum());
            else
              pulse_both_resets();
          end
        end
      join
      repeat (6) @(posedge mgmt_clk);

      // check the access was done whole or not at all
      read_register(target, result);
      result = result & mask;
      if (access_kind == 2) begin
        if (answered && !refused && (data & mask) != previous)
          error($sformatf("read of %h hit by a reset returned %h, holds %h", target, data & mask, previous));
        if (result != previous)
          error($sformatf("a read hit by a reset changed %h from %h to %h", target, previous, result));
      end else begin
        if (result != previous && result != value)
          error($sformatf("write of %h to %h hit by a reset left %h, was %h", value, target, result, previous));
        if (answered && !refused && result != value)
          error($sformatf("write to %h answered without ctl_err but not done", target));
        record_write(target, result);
      end

      // check the neighbours
      check_entry(unit, target[12:0] - 13'd1);
      check_entry(unit, target[12:0] + 13'd1);
      if (unit < 4)
        check_entry((unit + 1) % LANES, target[12:0]);
    end
  endtask

  // The steps of the reset tests in order, each a test's name and its episode. The first two
  // steps reset the core and then the management side from the simulator's start state, before
  // the tables are loaded, or with +power_up=together both at once.
  localparam int RESET_STEPS = 24;
  localparam int FIRST_LOADED_STEP = 2;

  function automatic void reset_step(input int step, input bit together, output string name, output int kind,
                                     output real length, output int traffic, output int behind_start,
                                     output bit in_flight, output int wait_edges);
    kind = 0;
    length = core_reset_minimum();
    traffic = 100 + $urandom_range(600);
    behind_start = -1;
    in_flight = 1'b0;
    wait_edges = $urandom_range(3);
    if (step == 0) begin
      name = together ? "both resets together at minimum length from a random start state" :
                        "core reset alone at minimum length from a random start state";
      kind = together ? 2 : 0;
      length = 0.0;
      traffic = 0;
      wait_edges = together ? 0 : -1;
    end else if (step == 1) begin
      name = together ? "" : "management reset alone at minimum length from a random start state";
      kind = 1;
      length = mgmt_reset_minimum();
      traffic = 0;
      wait_edges = 0;
    end else if (step == 2) begin
      name = "core reset alone in mid-traffic";
      length = reset_length(core_reset_minimum());
    end else if (step == 3) begin
      name = "core reset alone at minimum length";
      in_flight = 1'b1;
    end else if (step < 8) begin
      name = "access in the first cycle after a core reset";
      wait_edges = step - 4;
    end else if (step < 16) begin
      name = "core reset 0 to 7 cycles after the first start word of a session";
      traffic = 0;
      behind_start = step - 8;
    end else if (step == 16) begin
      name = "management reset alone in mid-traffic";
      kind = 1;
      length = reset_length(mgmt_reset_minimum());
      in_flight = 1'b1;
      wait_edges = 0;
    end else if (step == 17) begin
      name = "management reset alone at minimum length";
      kind = 1;
      length = mgmt_reset_minimum();
      in_flight = 1'b1;
      wait_edges = 0;
    end else if (step < 22) begin
      name = "access in the first cycle after a management reset";
      kind = 1;
      length = mgmt_reset_minimum();
      in_flight = step[0];
      wait_edges = 0;
    end else begin
      name = "both resets together at minimum length";
      kind = 2;
      in_flight = step[0];
      wait_edges = 0;
    end
  endfunction

  task automatic test_resets();
    string power_up;
    string name;
    int kind;
    real length;
    int traffic;
    int behind_start;
    bit in_flight;
    int wait_edges;
    longint duration;

    // Hold the core reset from the start, alone or with the management reset. The core never
    // runs from its start state, because the assertions in the RTL would judge it.
    power_up = "alone";
    void'($value$plusargs("power_up=%s", power_up));
    core_rst_n = 1'b0;
    mgmt_rst_n = power_up == "together" ? 1'b0 : 1'b1;
    sink_ready_percent = 100;
    set_source(1, 10, 0, 6, 1'b1);

    // run the steps, loading the tables once the block is out of reset
    for (int step = 0; step < RESET_STEPS; step++) begin
      reset_step(step, power_up == "together", name, kind, length, traffic, behind_start, in_flight, wait_edges);
      if (reset_test != "" && name != reset_test)
        reset_test_end();
      if (step == FIRST_LOADED_STEP) begin
        note("out of reset");
        check_identity();
        load_case(case_override != "" ? case_override : "short");
        load_tables();
      end
      if (name == "")
        continue;
      if (name != reset_test) begin
        reset_test_begin(name);
        if (step < FIRST_LOADED_STEP)
          check_start_state();
      end
      reset_episode(kind, length, traffic, behind_start, in_flight, wait_edges, step >= FIRST_LOADED_STEP);
    end
    reset_test_end();

    // measure a control transfer
    write_register(lane_address(0, LANE_TEXT_ENTRY + 13'd31), 32'h0);
    record_write(lane_address(0, LANE_TEXT_ENTRY + 13'd31), 32'h0);
    duration = control_fall_core_cycle - control_raise_core_cycle;
    note($sformatf("a table write takes %0d core cycles from request to acknowledge low", duration));

    // sweep the resets over every cycle of a table write, a store write and a read
    for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
      for (int access_kind = 0; access_kind < 3; access_kind++) begin
        string reset_text;
        string access_text;
        reset_text = (reset_kind == 0) ? "core reset" : (reset_kind == 1) ? "management reset" : "both resets";
        access_text = (access_kind == 0) ? "a table write" : (access_kind == 1) ? "a store write" : "a table read";
        reset_test_begin($sformatf("%s at minimum length in each cycle of %s", reset_text, access_text));
        reset_sweep(access_kind, reset_kind, int'(duration) + 3);
        reset_test_end();
      end
    end

    // sweep a core reset over a broadcast write of each lane table kind
    for (int table_kind = 0; table_kind < 4; table_kind++) begin
      reset_test_begin($sformatf("core reset at minimum length in each cycle of a broadcast write of %s",
                                 broadcast_kind_name(table_kind)));
      broadcast_reset_sweep(table_kind, int'(duration) + 3);
      reset_test_end();
    end

    // read back every pattern length of every lane
    for (int lane = 0; lane < LANES; lane++)
      for (int entry = 0; entry < 128; entry++)
        check_entry(lane, LANE_TEXT_LENGTH + 13'(entry));
    note("pattern lengths read back");

    // run the case whole after the resets
    restore_tables();
    clear_counters();
    start_session();
    run_passes(1, "after the resets");
    finish_session(0, 0);
    report_latency();
  endtask

  function automatic string broadcast_kind_name(input int table_kind);
    case (table_kind)
      0: return "a transition entry";
      1: return "a class map entry";
      2: return "a pattern length";
      default: return "CONFIG";
    endcase
  endfunction

  // Lanes 1 and 2 take a broadcast one core cycle before lanes 0 and 3, so a reset that meets
  // the lanes at different steps of the access splits the write. Sweep the reset start in steps
  // of a core cycle over the whole write, then in quarter cycles over the four cycles around the
  // point where the outcome turns from old to new, and require every lane to hold the old value
  // or every lane the new.
  task automatic broadcast_reset_sweep(input int table_kind, input int cycles);
    int turn;
    int points;
    int split;
    turn = -1;
    split = 0;
    points = 0;
    for (int k = 0; k < cycles; k++) begin
      bit changed;
      broadcast_reset_point(table_kind, points, 4 * k, changed, split);
      points++;
      if (changed && turn < 0)
        turn = k;
    end
    if (turn < 0) begin
      error($sformatf("no broadcast write of %s survived a core reset in %0d cycles", broadcast_kind_name(table_kind), cycles));
      return;
    end
    for (int quarter = 4 * turn - 8; quarter < 4 * turn + 8; quarter++) begin
      bit changed;
      if (quarter < 0 || quarter % 4 == 0)
        continue;
      broadcast_reset_point(table_kind, points, quarter, changed, split);
      points++;
    end
    note($sformatf("broadcast write of %s: %0d reset points, first new at cycle %0d, %0d split between the lanes",
                   broadcast_kind_name(table_kind), points, turn, split));
  endtask

  // One broadcast write hit by a core reset that starts quarter/4 core cycles after the first
  // mgmt_clk edge that samples ctl_req.
  task automatic broadcast_reset_point(input int table_kind, input int point, input int quarter, output bit changed,
                                       inout int split);
    logic [12:0] entry;
    logic [31:0] mask;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] result[LANES];
    logic [31:0] data;
    bit refused;
    bit answered;
    bit same;
    int old_count;
    int new_count;

    // choose the entry and its new value
    case (table_kind)
      0: entry = LANE_TEXT_ENTRY + 13'(600 + point);
      1: entry = LANE_CLASS + 13'((17 + 5 * point) % 256);
      2: entry = LANE_TEXT_LENGTH + 13'(point % 64);
      default: entry = LANE_CONFIG;
    endcase
    mask = table_mask(0, entry);
    for (int lane = 0; lane < LANES; lane++)
      note_entry(lane, entry);

    // give all four lanes the same old value
    previous = table_model[table_key(0, entry)];
    same = 1'b1;
    for (int lane = 1; lane < LANES; lane++)
      same &= table_model[table_key(lane, entry)] == previous;
    if (!same) begin
      write_register(UNIT_ALL_LANES | entry, previous);
      record_write(UNIT_ALL_LANES | entry, previous);
    end

    // keep class widths within 1 to 8
    if (table_kind == 3)
      value = {24'h0, 4'(previous[7:4] % 8 + 1), 4'(previous[3:0] % 8 + 1)};
    else
      value = ~previous & mask;

    // run the write and the reset side by side
    fork
      begin
        control(1'b1, UNIT_ALL_LANES | entry, value, data, refused, answered);
      end
      begin
        while (!control_busy)
          @(posedge mgmt_clk);
        #(core_period * real'(quarter) / 4.0 + 0.1);
        core_rst_n = 1'b0;
        ingress_allowed = 1'b0;
        #(core_reset_minimum());
        core_rst_n = 1'b1;
      end
    join
    repeat (6) @(posedge mgmt_clk);

    // read back every lane
    old_count = 0;
    new_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane_address(lane, entry), result[lane]);
      result[lane] &= mask;
      old_count += int'(result[lane] == previous);
      new_count += int'(result[lane] == value);
      record_write(lane_address(lane, entry), result[lane]);
    end
    changed = new_count != 0;
    if (old_count != LANES && new_count != LANES) begin
      split++;
      error($sformatf("broadcast write of %h to %h hit by a core reset %0d.%0d cycles after ctl_req was sampled (ctl_err %0d): lanes 0 to 3 hold %h %h %h %h, was %h",
                      value, entry, quarter / 4, 25 * (quarter % 4), answered ? int'(refused) : -1,
                      result[0], result[1], result[2], result[3], previous));
    end else if (answered && !refused && new_count != LANES) begin
      error($sformatf("broadcast write to %h answered without ctl_err but not done", entry));
    end
  endtask

  // Write back every table entry that a sweep changed.
  task automatic restore_tables();
    int restored;
    restored = 0;
    for (int i = 0; i < write_address.size(); i++) begin
      int unit;
      logic [12:0] local_address;
      unit = int'(write_address[i][15:13]);
      local_address = write_address[i][12:0];
      if (unit == 4) begin
        int differing;
        differing = 0;
        for (int lane = 0; lane < LANES; lane++)
          differing += int'(table_model[table_key(lane, local_address)] != (write_value[i] & table_mask(lane, local_address)));

        // restore an entry that differs in every lane with one broadcast
        if (differing == LANES) begin
          write_register(write_address[i], write_value[i]);
          record_write(write_address[i], write_value[i]);
          restored += LANES;
          continue;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (table_model[table_key(lane, local_address)] != (write_value[i] & table_mask(lane, local_address))) begin
            write_register(lane_address(lane, local_address), write_value[i]);
            record_write(lane_address(lane, local_address), write_value[i]);
            restored++;
          end
        end
      end else if (unit >= 6 && table_model.exists(table_key(unit, local_address))) begin
        if (table_model[table_key(unit, local_address)] != write_value[i]) begin
          write_register(write_address[i], write_value[i]);
          record_write(write_address[i], write_value[i]);
          restored++;
        end
      end
    end
    note($sformatf("%0d table entries restored", restored));
  endtask

  // credit turnaround

  // A word passes the ingress register and the feed register before the lane takes it, and
  // the lane's credit register and the top's before its next credit leaves, so the first
  // three edges after a word carry no further credit of its packet.
  localparam int CREDIT_TURNAROUND = 4;
  longint credit_turnaround[LANES] = '{default: 1000000};

  function automatic void check_credit_turnaround(input int flight);
    int lane;
    longint gap;
    if (flight_context[flight] < 0 || flight_next[flight] == 0)
      return;
    lane = flight_context[flight] % LANES;
    gap = core_cycle - word_accept[flight_word_base[flight] + flight_next[flight] - 1];
    if (gap < credit_turnaround[lane]) begin
      credit_turnaround[lane] = gap;
      note($sformatf("lane %0d: shortest credit turnaround so far %0d cycles", lane, gap));
    end
    if (gap < longint'(CREDIT_TURNAROUND))
      error($sformatf("tag %h: credit %0d cycles after the packet's previous word, %0d at the earliest",
                      flight_tag[flight], gap, CREDIT_TURNAROUND));
  endfunction

  // late rule

  // Payload bytes of the late rule case, one class each
  localparam logic [7:0] LATE_BYTE[2] = '{8'h58, 8'h59};
  localparam int LATE_WORDS_MAX = 64;
  localparam int LATE_KINDS[3] = '{COUNT_TEXT, COUNT_BINARY, COUNT_OVERLAP};

  // Lengths by set and pattern, negative where the set has no match. LATE_BYTE[p] ends a
  // match of pattern p in each set that has one.
  bit late_rule = 1'b0;
  int late_length[2][2];
  longint late_words_late = 0;
  longint late_words_written = 0;
  longint late_kept[2];
  longint late_dropped = 0;
  logic [63:0] late_output[int];
  logic [15:0] late_csum[int];

  // Record byte 0 holds the length, every other byte has its top bit set, so that it never
  // equals a payload byte.
  function automatic logic [7:0] late_record_byte(input int set, input int pattern, input int index);
    if (index == 0)
      return 8'(late_length[set][pattern]);
    return {1'b1, 7'(index ^ (32 * set + 16 * pattern))};
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  task automatic late_write(input logic [15:0] address, input logic [31:0] data);
    write_register(address, data);
    record_write(address, data);
  endtask

  // Load class widths of 2, the two classes, the state-0 entries and the lengths in every
  // lane, and with records set the records of both sets. The second round uses the patterns
  // of the first and keeps its records.
  task automatic late_load_tables(input bit records);
    logic [15:0] entry;
    late_write(UNIT_ALL_LANES | LANE_CONFIG, 32'h22);
    late_write(UNIT_ALL_LANES | (LANE_CLASS + 13'(LATE_BYTE[0])), 32'h0101);
    late_write(UNIT_ALL_LANES | (LANE_CLASS + 13'(LATE_BYTE[1])), 32'h0202);
    for (int set = 0; set < 2; set++) begin
      for (int class_value = 0; class_value < 4; class_value++) begin
        entry = 16'h0000;
        if (class_value >= 1 && class_value <= 2 && late_length[set][class_value - 1] >= 0)
          entry = 16'h4000 | {2'b00, 6'(class_value - 1), 8'h00};
        entry[15] = ^entry[14:0];
        late_write(UNIT_ALL_LANES | ((set == 0 ? LANE_TEXT_ENTRY : LANE_BINARY_ENTRY) + 13'(class_value)), 32'(entry));
      end
      for (int pattern = 0; pattern < 2; pattern++) begin
        if (late_length[set][pattern] < 0)
          continue;
        late_write(UNIT_ALL_LANES | ((set == 0 ? LANE_TEXT_LENGTH : LANE_BINARY_LENGTH) + 13'(pattern)),
                   32'(late_length[set][pattern]));
        if (!records)
          continue;
        for (int half = 0; half < 16; half++) begin
          logic [31:0] data;
          for (int b = 0; b < 4; b++)
            data[8 * b +: 8] = late_record_byte(set, pattern, 4 * half + b);
          late_write((set == 0 ? UNIT_TEXT_STORE : UNIT_BINARY_STORE) | 16'(16 * pattern + half), data);
        end
      end
    end
  endtask

  // Build packets of the two payload bytes, with leading bytes and bytes above the end.
  function automatic void late_build_case(input int packets, input int payload_min, input int payload_max);
    case_name = "late rule";
    packet_offset.delete();
    packet_csum.delete();
    packet_words.delete();
    packet_first.delete();
    packet_payload.delete();
    ingress_data.delete();
    ingress_bytes.delete();
    egress_data.delete();
    case_payload_bytes = 0;
    for (int p = 0; p < packets; p++) begin
      int payload;
      int lead;
      int total;
      int words;
      payload = $urandom_range(payload_max, payload_min);
      lead = $urandom_range(7);
      total = lead + payload;
      words = (total + 7) / 8;
      packet_offset.push_back(16'(8 * $urandom_range(6) + lead));
      packet_words.push_back(words);
      packet_csum.push_back(16'h0);
      packet_first.push_back(ingress_data.size());
      packet_payload.push_back(payload);
      case_payload_bytes += payload;
      for (int w = 0; w < words; w++) begin
        logic [63:0] data;
        for (int b = 0; b < 8; b++) begin
          int index;
          index = 8 * w + b;
          if (index < lead)
            data[8 * b +: 8] = 8'h11 + 8'(index);
          else if (index < total)
            data[8 * b +: 8] = LATE_BYTE[$urandom_range(7) == 0];
          else
            data[8 * b +: 8] = 8'hee;
        end
        ingress_data.push_back(data);
        egress_data.push_back(data);
        ingress_bytes.push_back((w == words - 1) ? 3'(total % 8) : 3'd0);
      end
    end
  endfunction

  // Keep each egress word for the check after the traffic. The check stays out of the
  // core-domain process, which runs every cycle of every run.
  function automatic void late_egress(input int flight, input int packet, input int word);
    late_output[flight * LATE_WORDS_MAX + word] = eg_data;
    if (word == packet_words[packet] - 1)
      late_csum[flight] = eg_csum;
    else if (eg_csum != 16'h0)
      error($sformatf("late rule: tag %h word %0d: eg_csum %h before the end word", eg_tag, word, eg_csum));
  endfunction

  // Replay the decision rule over the payload. Each record word of a kept span must leave
  // whole, or with all of its bytes unchanged when it came late, and the adjustment must sum
  // exactly the bytes that were replaced.
  function automatic void late_check_packet(input int flight, input int packet, input logic [15:0] csum);
    int lead;
    int total;
    int payload;
    int first;
    int free_count;
    logic [7:0] original[$];
    logic [7:0] output_byte[$];
    bit covered[$];
    logic [15:0] adjustment;
    lead = int'(packet_offset[packet][2:0]);
    payload = packet_payload[packet];
    total = lead + payload;
    first = packet_first[packet];
    adjustment = 16'h0;

    // split the words into leading, payload and trailing bytes
    for (int index = 0; index < 8 * packet_words[packet]; index++) begin
      logic [7:0] sent;
      logic [7:0] left;
      sent = ingress_data[first + index / 8][8 * (index % 8) +: 8];
      left = late_output[flight * LATE_WORDS_MAX + index / 8][8 * (index % 8) +: 8];
      if (index < lead && left != sent)
        error($sformatf("late rule: tag %h leading byte %0d is %h, sent %h", flight_tag[flight], index, left, sent));
      if (index >= total && left != 8'h00)
        error($sformatf("late rule: tag %h byte %0d above the end is %h", flight_tag[flight], index, left));
      if (index >= lead && index < total) begin
        original.push_back(sent);
        output_byte.push_back(left);
        covered.push_back(1'b0);
      end
    end

    // decide the matches, text before binary
    free_count = 0;
    for (int i = 0; i < payload; i++) begin
      int pattern;
      bit fit[2];
      int room;
      pattern = (original[i] == LATE_BYTE[1]) ? 1 : 0;
      free_count = (i == 0) ? 1 : ((free_count == 63) ? 63 : free_count + 1);
      room = free_count;
      for (int set = 0; set < 2; set++) begin
        fit[set] = late_length[set][pattern] >= 0 && late_length[set][pattern] <= room;
        if (late_length[set][pattern] >= 0 && !fit[set])
          late_dropped++;
        if (fit[set])
          room = 0;
      end
      free_count = room;

      // judge the record words of a kept span
      for (int set = 0; set < 2; set++) begin
        int length;
        if (!fit[set])
          continue;
        late_kept[set]++;
        length = late_length[set][pattern];
        for (int k = 0; k <= length / 8; k++) begin
          int replaced;
          int unchanged;
          int bytes;
          logic [15:0] terms;
          replaced = 0;
          unchanged = 0;
          bytes = 0;
          terms = 16'h0;
          for (int j = (k == 0 ? 1 : 8 * k); j <= 8 * k + 7 && j <= length; j++) begin
            int at;
            logic [7:0] value;
            logic [15:0] new_term;
            logic [15:0] old_term;
            logic [31:0] frame_byte;
            at = i - length + j;
            value = late_record_byte(set, pattern, j);
            covered[at] = 1'b1;
            bytes++;
            frame_byte = 32'(flight_offset[flight]) + 32'(at);
            new_term = frame_byte[0] ? {8'h00, value} : {value, 8'h00};
            old_term = frame_byte[0] ? {8'h00, original[at]} : {original[at], 8'h00};
            terms = ones_add(terms, ones_add(new_term, ~old_term));
            if (output_byte[at] == value)
              replaced++;
            else if (output_byte[at] == original[at])
              unchanged++;
            else
              error($sformatf("late rule: tag %h payload byte %0d is %h, neither %h nor record byte %h",
                              flight_tag[flight], at, output_byte[at], original[at], value));
          end
          if (replaced != 0 && unchanged != 0)
            error($sformatf("late rule: tag %h set %0d span ending at payload byte %0d: record word %0d left with %0d of %0d bytes replaced",
                            flight_tag[flight], set, i, k, replaced, bytes));
          if (unchanged == bytes) begin
            late_words_late++;
          end else begin
            late_words_written++;
            adjustment = ones_add(adjustment, terms);
          end
        end
      end
    end

    // check the bytes outside the spans
    for (int i = 0; i < payload; i++)
      if (!covered[i] && output_byte[i] != original[i])
        error($sformatf("late rule: tag %h payload byte %0d outside every span is %h, sent %h",
                        flight_tag[flight], i, output_byte[i], original[i]));
    if (csum != adjustment)
      error($sformatf("late rule: tag %h eg_csum %h, the replaced bytes give %h", flight_tag[flight], csum, adjustment));
    for (int w = 0; w < packet_words[packet]; w++)
      late_output.delete(flight * LATE_WORDS_MAX + w);
    late_csum.delete(flight);
  endfunction

  // Lengths above MAX_PATTERN_BYTES leave too little time for the first record words of a
  // span, so some arrive after their first byte has left. The late counter is cleared as
  // the last access of each lane before the traffic.
  task automatic test_late_rule();
    longint count_before[LANES][3];
    longint count_after[LANES][3];
    longint value;
    longint late_sum;
    longint kept_sum[2];
    longint dropped_sum;
    int rounds;
    int packets;
    int payload_low;
    int payload_high;
    int first_flight;
    rounds = 3;
    packets = CONTEXTS;
    payload_low = 120;
    payload_high = 320;
    void'($value$plusargs("late_rounds=%d", rounds));
    void'($value$plusargs("late_packets=%d", packets));
    void'($value$plusargs("late_low=%d", payload_low));
    void'($value$plusargs("late_high=%d", payload_high));
    late_rule = 1'b1;
    late_words_late = 0;
    late_words_written = 0;
    late_kept[0] = 0;
    late_kept[1] = 0;
    late_dropped = 0;
    shift_words_max = 0;

    for (int round = 0; round < rounds; round++) begin
      int round_low;
      int round_high;
      // binary matches on the first byte value and text matches on the second
      late_length[0][0] = -1;
      late_length[0][1] = 50 - 3 * round;
      late_length[1][0] = 52 + 4 * round;
      late_length[1][1] = -1;
      round_low = payload_low;
      round_high = payload_high;
      // The last round has both sets match the first byte value at length 4, so that most
      // bytes drop a match of each set and the overlap counter takes two events a cycle
      // for hundreds of cycles on end.
      if (round == 2) begin
        late_length[0][0] = 4;
        late_length[0][1] = -1;
        late_length[1][0] = 4;
        round_low = 300;
        round_high = 400;
      end
      void'($value$plusargs("late_text=%d", late_length[0][1]));
      void'($value$plusargs("late_binary=%d", late_length[1][0]));
      void'($value$plusargs("late_text_x=%d", late_length[0][0]));
      void'($value$plusargs("late_binary_y=%d", late_length[1][1]));
      note($sformatf("late rule round %0d: text lengths %0d (X) and %0d (Y), binary lengths %0d (X) and %0d (Y), payloads of %0d to %0d bytes",
                     round, late_length[0][0], late_length[0][1], late_length[1][0], late_length[1][1],
                     round_low, round_high));
      late_load_tables(round != 1);
      void'($value$plusargs("late_low=%d", round_low));
      void'($value$plusargs("late_high=%d", round_high));
      late_build_case(packets, round_low, round_high);

      // clear the late counter last
      if (round == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int kind = 0; kind < 3; kind++) begin
            read_lane_counter(lane, LATE_KINDS[kind], value);
            count_before[lane][kind] = value;
          end
          write_register(lane_address(lane, LANE_COUNTERS + 13'(2 * COUNT_LATE)), 32'h0);
        end
      end
      start_session();
      first_flight = flight_packet.size();
      run_passes(1, "late rule");
      stop_session();

      // judge every packet of the round
      for (int flight = first_flight; flight < flight_packet.size(); flight++) begin
        if (!late_csum.exists(flight)) begin
          error($sformatf("late rule: tag %h has no end word", flight_tag[flight]));
          continue;
        end
        late_check_packet(flight, flight_packet[flight], late_csum[flight]);
      end
    end

    // compare the counters with the replay
    late_sum = 0;
    kept_sum[0] = 0;
    kept_sum[1] = 0;
    dropped_sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 3; kind++) begin
        read_lane_counter(lane, LATE_KINDS[kind], value);
        count_after[lane][kind] = value;
      end
      read_lane_counter(lane, COUNT_LATE, value);
      note($sformatf("late rule: lane %0d counts %0d late record words or full span queues", lane, value));
      late_sum += value;
      kept_sum[0] += count_after[lane][0] - count_before[lane][0];
      kept_sum[1] += count_after[lane][1] - count_before[lane][1];
      dropped_sum += count_after[lane][2] - count_before[lane][2];
    end
    note($sformatf("late rule: %0d record words written, %0d late; kept %0d text and %0d binary, %0d dropped",
                   late_words_written, late_words_late, late_kept[0], late_kept[1], late_dropped));
    if (late_words_late == 0 || late_words_written == 0)
      error("late rule: the case needs both late and written record words");
    if (late_sum != late_words_late)
      error($sformatf("late rule: late counters sum to %0d, %0d record words left unchanged", late_sum, late_words_late));
    if (kept_sum[0] != late_kept[0] || kept_sum[1] != late_kept[1])
      error($sformatf("late rule: kept counters %0d and %0d, the rule keeps %0d and %0d",
                      kept_sum[0], kept_sum[1], late_kept[0], late_kept[1]));
    if (dropped_sum != late_dropped)
      error($sformatf("late rule: overlap counters %0d, the rule drops %0d", dropped_sum, late_dropped));
    late_rule = 1'b0;
  endtask

  // main

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    void'($urandom(seed));
    tag_base = 16'($urandom);
    clear_rotation = seed;
    free_contexts();
    note($sformatf("seed %0d, core clock %0.3f ns, vectors in %s", seed, core_period, vector_folder));

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "overlap": test_overlap();
      "repeat": test_repeat();
      "backlog": test_backlog();
      "hostnames": test_hostnames();
      "short": test_short();
      "errors": test_errors();
      "stop": test_stop();
      "resets": test_resets();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d packets done, %0d egress words checked", flights_done, egress_seen));
    finish_run();
  end

  // Report a reset test that a fatal error cut short.
  final begin
    if (reset_test != "")
      $display("[%0d] %s: reset test: %s: FAIL (the run ended inside it)", core_cycle, test_name, reset_test);
  end

  // Stop a run that hangs.
  initial begin : watchdog
    string name;
    int limit_us;
    name = "";
    void'($value$plusargs("test=%s", name));
    limit_us = (name == "short") ? 15000 : 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(1000.0 * real'(limit_us));
    if (limit_us > 0) begin
      report_stuck("watchdog");
      fatal($sformatf("watchdog: the run took over %0d us", limit_us));
    end
  end

endmodule
