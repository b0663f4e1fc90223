// Bad wrapper for the read-back: scan_en is left out, so the wrapper no longer matches the abstract
module purslane_lane_wrapper (
  clk_lane,
  rst_lane_n,
  adc_data,
  dac_data,
  dac_valid,
  tx_data,
  tx_valid,
  dec_data,
  dec_valid,
  burst_load,
  burst_link,
  burst_rx,
  burst_train,
  clk_ring,
  rst_ring_n,
  ring_id,
  ring_in_flit,
  ring_in_valid,
  ring_out_flit,
  ring_out_valid,
  scan_mode,
  scan_in,
  scan_out
);
  input  clk_lane;
  input  rst_lane_n;
  input  [127:0] adc_data;
  output [31:0] dac_data;
  output dac_valid;
  input  [31:0] tx_data;
  input  tx_valid;
  output [31:0] dec_data;
  output dec_valid;
  input  burst_load;
  input  [6:0] burst_link;
  input  burst_rx;
  input  burst_train;
  input  clk_ring;
  input  rst_ring_n;
  input  [5:0] ring_id;
  input  [47:0] ring_in_flit;
  input  ring_in_valid;
  output [47:0] ring_out_flit;
  output ring_out_valid;
  input  scan_mode;
  input  [15:0] scan_in;
  output [15:0] scan_out;

  purslane_lane lane (
    .clk_lane(clk_lane),
    .rst_lane_n(rst_lane_n),
    .adc_data(adc_data),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .burst_load(burst_load),
    .burst_link(burst_link),
    .burst_rx(burst_rx),
    .burst_train(burst_train),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_id(ring_id),
    .ring_in_flit(ring_in_flit),
    .ring_in_valid(ring_in_valid),
    .ring_out_flit(ring_out_flit),
    .ring_out_valid(ring_out_valid),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
