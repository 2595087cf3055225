// Reset synchronizers
module psr_top_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  output logic core_reset_n,
  output logic lane_reset_n,
  output logic outer_lane_reset_n,
  output logic mgmt_reset_n
);

  // synchronize the core reset
  psr_sync2 #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  // register it once more for the lanes
  always_ff @(posedge core_clk) begin
    lane_reset_n <= core_reset_n;
  end

  // Delay the outer lanes' reset by one more cycle, because their register bus and traffic
  // pass the inner lanes' feedthrough register. A reset then meets every lane at the same
  // step of a broadcast access.
  always_ff @(posedge core_clk) begin
    outer_lane_reset_n <= lane_reset_n;
  end

  // synchronize the management reset
  psr_sync2 #(
    .WIDTH (1)
  ) u_mgmt_sync (
    .clk (mgmt_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_reset_n)
  );

endmodule
