// Lane register bus
module psr_lane_registers
  import psr_pkg::*;
(
  input  logic        clk,
  input  logic        config_clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [1:0]  lane_id,
  input  logic        busy,

  // register bus
  input  logic        cf_valid,
  input  logic        cf_write,
  input  logic [12:0] cf_addr,
  input  logic [15:0] cf_wdata,
  output logic [15:0] cf_rdata,
  output logic        cf_done,

  // events from the traffic branch
  input  logic        kept_text_event,
  input  logic        kept_binary_event,
  input  logic [1:0]  overlap_event,
  input  logic [1:0]  late_event,
  input  logic        parity_text_event,
  input  logic        parity_binary_event,
  input  logic        packet_event,

  // table access
  output logic        table_setup,
  output logic        table_access,
  output logic        table_write,
  output logic        table_text,
  output logic        table_binary,
  output logic        table_class,
  output logic [10:0] table_address,
  output logic [15:0] table_data,
  input  logic [15:0] text_entry,
  input  logic [15:0] binary_entry,
  input  logic [15:0] class_entry,

  // configuration
  output logic                                  config_enable,
  output logic [PATTERNS*LENGTH_BITS-1:0]       length_text,
  output logic [PATTERNS*LENGTH_BITS-1:0]       length_binary,
  output logic [3:0]                            width_text,
  output logic [3:0]                            width_binary
);

  localparam int COUNTERS = 6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SETUP,
    ACCESS,
    CAPTURE,
    READ
  } access_state_t;

  access_state_t state;

  logic        request_write;
  logic [12:0] request_address;
  logic [6:0]  length_address_inverted;
  logic [6:0]  length_address;
  logic [15:0] request_data;
  logic        hold_delayed;
  logic        traffic_open;
  logic        advance;

  logic        hit_transition;
  logic        hit_class;
  logic        hit_length;
  logic        hit_config;
  logic        hit_status;
  logic        hit_counter;
  logic [2:0]  counter_index;
  logic        counter_high_half;
  logic        length_write;
  logic        config_write;
  logic [15:0] register_rdata;

  logic [LENGTH_BITS-1:0] text_lengths [PATTERNS];
  logic [LENGTH_BITS-1:0] binary_lengths [PATTERNS];
  logic [LENGTH_BITS-1:0] length_rdata;
  logic [31:0] counter [COUNTERS];
  logic [15:0] counter_high [COUNTERS];
  logic [1:0]  increment [COUNTERS];
  logic [COUNTERS-1:0] counter_hit;
  logic [COUNTERS-1:0] counter_selected;

  // The traffic clock ticks at an edge only when hold was low in the cycle before it, so the
  // table steps wait for that, and counters take a traffic pulse only when hold_delayed is low.
  assign advance = ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_delayed <= 1'b0;
    end else begin
      hold_delayed <= hold;
    end
  end

  assign traffic_open = ~hold_delayed;

  // decode the lane address
  assign hit_transition = ~request_address[12];
  assign hit_class = request_address[12:8] == 5'h10;
  assign hit_length = request_address[12:7] == 6'h22;
  assign hit_config = request_address == 13'h1180;
  assign hit_status = request_address == 13'h1181;
  assign hit_counter = (request_address[12:4] == 9'h119) & (request_address[3:1] < 3'(COUNTERS));
  assign counter_index = request_address[3:1];
  assign counter_high_half = request_address[0];

  // sequence the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cf_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (hit_transition | hit_class) begin
            state <= SETUP;
          end else begin
            state <= IDLE;
          end
        end
        SETUP: begin
          if (advance) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (advance && request_write) begin
            state <= IDLE;
          end else if (advance) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (advance) begin
            state <= READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture the request
  always_ff @(posedge clk) begin
    if (state == IDLE && cf_valid) begin
      request_write <= cf_write;
      request_address <= cf_addr;
      length_address_inverted <= ~cf_addr[6:0];
      request_data <= cf_wdata;
    end
  end

  // Decode the counter low halves from cf_addr at capture, because the decode behind
  // request_address and the 32-bit increment did not fit one cycle together.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_select
    always_ff @(posedge clk) begin
      if (state == IDLE && cf_valid) begin
        counter_selected[i] <= (cf_addr[12:4] == 9'h119) & (cf_addr[3:1] == 3'(i)) & ~cf_addr[0];
      end
    end
  end

  // drive the table port
  assign table_setup = state == SETUP;
  assign table_access = state == ACCESS;
  assign table_write = request_write;
  assign table_text = hit_transition & ~request_address[11];
  assign table_binary = hit_transition & request_address[11];
  assign table_class = hit_class;
  assign table_address = request_address[10:0];
  assign table_data = request_data;

  // write lengths and class widths on their own gated clock
  assign length_write = (state == DECODE) & request_write & hit_length;
  assign config_write = (state == DECODE) & request_write & hit_config;
  assign config_enable = length_write | config_write;

  always_ff @(posedge config_clk) begin
    if (length_write && !request_address[6]) begin
      text_lengths[request_address[5:0]] <= request_data[LENGTH_BITS-1:0];
    end

    if (length_write && request_address[6]) begin
      binary_lengths[request_address[5:0]] <= request_data[LENGTH_BITS-1:0];
    end

    if (config_write) begin
      width_text <= request_data[3:0];
      width_binary <= request_data[7:4];
    end
  end

  for (genvar p = 0; p < PATTERNS; p++) begin : g_length
    assign length_text[LENGTH_BITS*p +: LENGTH_BITS] = text_lengths[p];
    assign length_binary[LENGTH_BITS*p +: LENGTH_BITS] = binary_lengths[p];
  end

  // Read the lengths through an inverted copy of the address, because request_address also
  // drives every table SRAM and its fanout tree made the read late. Synthesis merges an
  // identical copy, so the copy holds the opposite polarity.
  assign length_address = ~length_address_inverted;
  assign length_rdata = length_address[6] ? binary_lengths[length_address[5:0]] : text_lengths[length_address[5:0]];

  // count traffic events
  always_comb begin
    increment[0] = {1'b0, kept_text_event & traffic_open};
    increment[1] = {1'b0, kept_binary_event & traffic_open};
    increment[2] = traffic_open ? overlap_event : 2'd0;
    increment[3] = traffic_open ? late_event : 2'd0;
    increment[4] = traffic_open ? 2'(parity_text_event) + 2'(parity_binary_event) : 2'd0;
    increment[5] = {1'b0, packet_event & traffic_open};
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_hit[i] = (state == DECODE) & counter_selected[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
        counter_high[i] <= 16'd0;
      end else if (counter_hit[i] && request_write) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
        if (counter_hit[i]) begin
          counter_high[i] <= counter[i][31:16];
        end
      end
    end
  end

  // read registers
  always_comb begin
    register_rdata = 16'd0;
    if (hit_length) begin
      register_rdata = {{(16 - LENGTH_BITS){1'b0}}, length_rdata};
    end else if (hit_config) begin
      register_rdata = {8'd0, width_binary, width_text};
    end else if (hit_status) begin
      register_rdata = {13'd0, lane_id, busy};
    end else if (hit_counter) begin
      register_rdata = counter_high_half ? counter_high[counter_index] : counter[counter_index][15:0];
    end
  end

  // answer the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_done <= 1'b0;
      cf_rdata <= 16'd0;
    end else begin
      cf_done <= 1'b0;
      if (state == DECODE && !(hit_transition | hit_class)) begin
        cf_done <= 1'b1;
        cf_rdata <= request_write ? 16'd0 : register_rdata;
      end else if (state == ACCESS && advance && request_write) begin
        cf_done <= 1'b1;
        cf_rdata <= 16'd0;
      end else if (state == READ) begin
        cf_done <= 1'b1;
        if (table_class) begin
          cf_rdata <= class_entry;
        end else if (request_address[11]) begin
          cf_rdata <= binary_entry;
        end else begin
          cf_rdata <= text_entry;
        end
      end
    end
  end

endmodule
