// Four-state check of the control outputs
`timescale 1ns/1ps

module psr_xcheck_tb;

  // clocks and resets
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  // ingress port
  logic ig_valid = 1'b0;
  logic ig_sop = 1'b0;
  logic ig_eop = 1'b0;
  logic [15:0] ig_tag = 16'h0;
  logic [15:0] ig_offset = 16'h0;
  logic [2:0] ig_bytes = 3'd0;
  logic [63:0] ig_data = 64'h0;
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
  logic [15:0] ctl_addr = 16'h0;
  logic [31:0] ctl_wdata = 32'h0;
  wire ctl_ack;
  wire ctl_err;
  wire [31:0] ctl_rdata;

  // test inputs
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = 20'h0;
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

  // check state
  integer unknown_count = 0;
  integer failure_count = 0;
  integer core_cycle = 0;
  integer credits = 0;
  integer last_credits = 0;
  integer egress_words = 0;
  reg core_checked = 1'b0;
  reg mgmt_checked = 1'b0;

  always #4.255 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #10.0 mgmt_clk = ~mgmt_clk;
  end

  function automatic is_unknown(input logic value);
    is_unknown = (value !== 1'b0) && (value !== 1'b1);
  endfunction

  task automatic report_unknown(input [8*12-1:0] name);
    unknown_count = unknown_count + 1;
    if (unknown_count <= 20)
      $display("XCHECK %0.1f ns: %0s is unknown", $realtime, name);
  endtask

  task automatic report_failure(input [8*60-1:0] what);
    failure_count = failure_count + 1;
    $display("XCHECK %0.1f ns: %0s", $realtime, what);
  endtask

  // Check the core-side outputs on both edges: the control outputs always, and the fields that
  // go with a valid while it is high.
  always @(core_clk) begin
    if (core_checked) begin
      if (is_unknown(ig_ready))
        report_unknown("ig_ready");
      if (is_unknown(ig_cr_valid))
        report_unknown("ig_cr_valid");
      if (is_unknown(ig_cr_last))
        report_unknown("ig_cr_last");
      if (is_unknown(eg_valid))
        report_unknown("eg_valid");
      if (is_unknown(eg_sop))
        report_unknown("eg_sop");
      if (is_unknown(eg_eop))
        report_unknown("eg_eop");
      if (ig_cr_valid === 1'b1 && ^ig_cr_tag === 1'bx)
        report_unknown("ig_cr_tag");
      if (eg_valid === 1'b1 && ^{eg_tag, eg_offset, eg_bytes, eg_csum, eg_data} === 1'bx)
        report_unknown("eg_ word");
    end
  end

  // check the management-side outputs on both edges
  always @(mgmt_clk) begin
    if (mgmt_checked) begin
      if (is_unknown(ctl_ack))
        report_unknown("ctl_ack");
      if (is_unknown(ctl_err))
        report_unknown("ctl_err");
      if (ctl_ack === 1'b1 && ^ctl_rdata === 1'bx)
        report_unknown("ctl_rdata");
    end
  end

  // count credits and egress words
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (ig_cr_valid === 1'b1)
      credits = credits + 1;
    if (ig_cr_valid === 1'b1 && ig_cr_last === 1'b1)
      last_credits = last_credits + 1;
    if (eg_valid === 1'b1 && eg_ready === 1'b1)
      egress_words = egress_words + 1;
  end

  // toggle the egress ready
  always @(posedge core_clk)
    eg_ready <= #1 (core_cycle % 3 != 0);

  task automatic control(input logic write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data);
    integer waited;
    @(posedge mgmt_clk);
    #5;
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    waited = 0;
    while (ctl_ack !== 1'b1 && waited < 400) begin
      @(posedge mgmt_clk);
      waited = waited + 1;
    end
    read_data = ctl_rdata;
    if (ctl_err !== 1'b0)
      read_data = 32'hffff_ffff;
    #5;
    ctl_req = 1'b0;
    while (ctl_ack !== 1'b0 && waited < 800) begin
      @(posedge mgmt_clk);
      waited = waited + 1;
    end
    if (waited >= 400)
      report_failure("an access was not answered in time");
  endtask

  // Read a register and compare it with what it must hold.
  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    control(1'b0, address, 32'h0, data);
    $display("XCHECK %h reads %h", address, data);
    if (data !== value)
      report_failure("a register read gave the wrong value");
  endtask

  // Send one packet of zero payload bytes, each further word after its credit.
  task automatic send_packet(input logic [15:0] tag, input integer words);
    integer word;
    integer seen;
    integer waited;
    for (word = 0; word < words; word = word + 1) begin
      seen = credits;
      if (word > 0) begin
        waited = 0;
        while (credits == seen && waited < 400) begin
          @(posedge core_clk);
          waited = waited + 1;
        end
      end
      @(posedge core_clk);
      #1;
      ig_valid = 1'b1;
      ig_sop = (word == 0);
      ig_eop = (word == words - 1);
      ig_tag = tag;
      ig_offset = (word == 0) ? 16'h0008 : 16'h0;
      ig_bytes = 3'd0;
      ig_data = 64'h0;
      @(posedge core_clk);
      while (ig_ready !== 1'b1) @(posedge core_clk);
      #1;
      ig_valid = 1'b0;
      ig_sop = 1'b0;
      ig_eop = 1'b0;
    end
  endtask

  task automatic wait_egress(input integer words);
    integer waited;
    waited = 0;
    while (egress_words < words && waited < 2000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    $display("XCHECK %0d egress words, %0d credits, %0d of them last", egress_words, credits, last_credits);
    if (egress_words != words)
      report_failure("the packets did not all leave");
  endtask

  initial begin : main
    logic [31:0] data;

    // Hold both resets for their minimum length from the unknown start. A reset acts once its
    // synchronizer has passed it on, from the third core edge and the fourth mgmt edge.
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_checked = 1'b1;
        repeat (13) @(posedge core_clk);
        #3.7;
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge mgmt_clk);
        mgmt_checked = 1'b1;
        repeat (4) @(posedge mgmt_clk);
        #2.1;
        mgmt_rst_n = 1'b1;
      end
    join
    $display("XCHECK resets released at %0.1f ns", $realtime);
    repeat (10) @(posedge core_clk);

    // load the few table entries that zero bytes reach
    expect_read(16'hA000, 32'h5053_5201);
    control(1'b1, 16'h9180, 32'h11, data);
    control(1'b1, 16'h9000, 32'h0, data);
    control(1'b1, 16'h8000, 32'h0, data);
    control(1'b1, 16'h8800, 32'h0, data);
    control(1'b1, 16'hA001, 32'h1, data);

    // send packets and let them leave
    send_packet(16'h0101, 3);
    send_packet(16'h0202, 2);
    send_packet(16'h0303, 1);
    wait_egress(6);
    if (credits != 6 || last_credits != 3)
      report_failure("the credits do not match the packets");

    // reset the management side alone while a packet passes
    $display("XCHECK management reset alone");
    fork
      send_packet(16'h0404, 2);
      begin
        repeat (3) @(posedge core_clk);
        #1.1;
        mgmt_rst_n = 1'b0;
        repeat (8) @(posedge mgmt_clk);
        #4.4;
        mgmt_rst_n = 1'b1;
      end
    join
    wait_egress(8);
    expect_read(16'hA013, 32'd8);

    // stop, then reset both domains together
    control(1'b1, 16'hA001, 32'h0, data);
    repeat (20) @(posedge mgmt_clk);
    expect_read(16'hA002, 32'h2);
    $display("XCHECK both resets together");
    #1.3;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #2.2;
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge mgmt_clk);
        #3.1;
        mgmt_rst_n = 1'b1;
      end
    join
    repeat (6) @(posedge mgmt_clk);
    expect_read(16'hA013, 32'd0);

    // reset the core alone and access it once more
    $display("XCHECK core reset alone");
    control(1'b1, 16'hA001, 32'h1, data);
    #1.3;
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #2.2;
    core_rst_n = 1'b1;
    repeat (6) @(posedge mgmt_clk);
    expect_read(16'hA002, 32'h2);
    repeat (40) @(posedge core_clk);

    if (unknown_count == 0 && failure_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d unknown samples, %0d other failures)", unknown_count, failure_count);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200000;
    $display("XCHECK FAIL (time-out)");
    $finish;
  end

endmodule
