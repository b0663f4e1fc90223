// Divided clocks, ring clock select and reset synchronizers at the clk_lane pin
module lane_clocks (
  input  logic       clk_lane,
  input  logic       clk_ring,
  input  logic       rst_lane_n,
  input  logic       rst_ring_n,
  input  logic       scan_mode,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       clk_ring_muxed,
  output logic       lane_reset,
  output logic       ring_reset,
  output logic [1:0] phase,
  output logic       copy_en
);

  logic half_enable;
  logic qtr_enable;

  // resets
  reset_sync lane_reset_sync (
    .clk(clk_lane),
    .reset_n(rst_lane_n),
    .reset(lane_reset)
  );

  reset_sync ring_reset_sync (
    .clk(clk_ring_muxed),
    .reset_n(rst_ring_n),
    .reset(ring_reset)
  );

  // phase counter
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Both gates stay open while the lane reset is held, so that clk_half and
  // clk_qtr logic sees every clk_lane edge and loads its reset values.
  assign half_enable = lane_reset | phase[0];
  assign qtr_enable = lane_reset | (phase == 2'd3);

  // tap copy enable, high in the cycle that ends on a clk_half edge
  assign copy_en = phase[0];

  // divider gates
  clock_gate half_gate (
    .clk(clk_lane),
    .enable(half_enable),
    .test_enable(scan_mode),
    .gated_clk(clk_half)
  );

  clock_gate qtr_gate (
    .clk(clk_lane),
    .enable(qtr_enable),
    .test_enable(scan_mode),
    .gated_clk(clk_qtr)
  );

  // ring clock, clk_lane in scan mode
  clock_mux ring_mux (
    .clk_function(clk_ring),
    .clk_test(clk_lane),
    .select_test(scan_mode),
    .clk_out(clk_ring_muxed)
  );

endmodule
