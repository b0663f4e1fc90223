// Purslane-EC lane
module purslane_lane
  import purslane_pkg::*;
(
  // west
  input  logic                       clk_lane,
  input  logic                       rst_lane_n,
  input  logic [SLICES*SAMPLE_W-1:0] adc_data,
  output logic [2*SLICES-1:0]        dac_data,
  output logic                       dac_valid,

  // east
  input  logic [2*SLICES-1:0]        tx_data,
  input  logic                       tx_valid,
  output logic [2*SLICES-1:0]        dec_data,
  output logic                       dec_valid,
  input  logic                       burst_load,
  input  logic [LINK_W-1:0]          burst_link,
  input  logic                       burst_rx,
  input  logic                       burst_train,

  // north
  input  logic                       clk_ring,
  input  logic                       rst_ring_n,
  input  logic [5:0]                 ring_id,
  input  logic [47:0]                ring_in_flit,
  input  logic                       ring_in_valid,
  output logic [47:0]                ring_out_flit,
  output logic                       ring_out_valid,

  // south
  input  logic                       scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                scan_out
);

  // clocks and resets
  logic clk_half;
  logic clk_qtr;
  logic clk_ring_muxed;
  logic lane_reset;
  logic ring_reset;
  logic [1:0] phase;
  logic copy_en;

  // receive and transmit path
  logic [SAMPLE_W-1:0] dc_offset;
  logic rx_s1;
  logic rx_s2;
  logic [SLICES*X_W-1:0] x_s3;
  logic rx_s3;
  logic train_s3;
  logic [3*WIN-1:0] window_s3;
  logic [SLICES*Y_W-1:0] y_s6;
  logic rx_s6;
  logic train_s6;
  logic [3*WIN-1:0] window_s6;
  logic [SLICES*ERR_W-1:0] error_s7;
  logic [4*ERR_W-1:0] dc_error_s7;
  logic rx_s7;
  logic train_s7;
  logic [3*WIN-1:0] window_s7;

  // adaptation
  logic [TAPS-1:0][TAP_W-1:0] tap;
  logic [TAPS-1:0][TAP3_W-1:0] tap3;
  logic [MEAN_W-1:0] err_mean;
  logic saturated;
  logic [COUNT_W-1:0] save_count;
  logic save_good;
  logic save_diverged;

  // burst control and snapshots
  logic gate_s7;
  logic restore_request;
  logic [LINK_W-1:0] restore_link;
  logic restore_grant;
  logic restore_lane_load;
  logic restore_half_load;
  logic restore_ready;
  logic [TAPS-1:0][TAP_W-1:0] restore_taps;
  logic [7:0] restore_dc;
  logic [ECHO_W-1:0] restore_echo;
  logic [MEAN_W-1:0] restore_mean;
  logic [COUNT_W-1:0] restore_count;
  logic save_request;
  logic save_grant;
  logic [LINK_W-1:0] current_link;
  logic restore_pending;
  logic save_owed;
  logic late_event;
  logic load_during_rx_event;

  // registers
  logic adapt_en;
  logic dc_track_en;
  logic [3:0] step;
  logic [3:0] step_fine;
  logic [7:0] level_inner;
  logic [7:0] level_outer;
  logic [MEAN_W-1:0] threshold;
  logic host_read;
  logic host_write;
  logic host_clear;
  logic host_offset;
  logic [LINK_W-1:0] host_link;
  logic [1:0] host_copy;
  logic [2:0] host_word;
  logic [63:0] host_data;
  logic snapshot_busy;
  logic clearing;
  logic host_read_valid;
  logic [63:0] host_read_data;

  // ring and FIFOs
  logic ring_request_valid;
  logic ring_request_ready;
  logic [39:0] ring_request_word;
  logic ring_request_active;
  logic ring_response_valid;
  logic ring_response_ready;
  logic [39:0] ring_response_word;
  logic ring_response_active;
  logic lane_request_valid;
  logic lane_request_ready;
  logic [39:0] lane_request_word;
  logic lane_response_valid;
  logic lane_response_ready;
  logic [39:0] lane_response_word;
  logic lane_request_active;
  logic lane_response_active;
  logic lane_recovering;
  logic ring_lane_recovering;

  // The flow stitches the scan chains, so the RTL only holds the ports.
  assign scan_out = '0;

  lane_clocks clocks (
    .clk_lane(clk_lane),
    .clk_ring(clk_ring),
    .rst_lane_n(rst_lane_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .clk_ring_muxed(clk_ring_muxed),
    .lane_reset(lane_reset),
    .ring_reset(ring_reset),
    .phase(phase),
    .copy_en(copy_en)
  );

  // receive path
  rx_frontend frontend (
    .clk_lane(clk_lane),
    .rst(lane_reset),
    .adc_data(adc_data),
    .burst_rx(burst_rx),
    .burst_train(burst_train),
    .dc_error_s7(dc_error_s7),
    .rx_s7(rx_s7),
    .train_s7(train_s7),
    .dc_track_en(dc_track_en),
    .burst_on_time(gate_s7),
    .dc_load(restore_lane_load),
    .dc_restore(restore_dc),
    .dc_offset(dc_offset),
    .rx_s1(rx_s1),
    .rx_s2(rx_s2),
    .x_s3(x_s3),
    .rx_s3(rx_s3),
    .train_s3(train_s3)
  );

  tail_buffer tail (
    .clk_lane(clk_lane),
    .rst(lane_reset),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .rx_s1(rx_s1),
    .rx_s2(rx_s2),
    .echo_load(restore_lane_load),
    .echo_restore(restore_echo),
    .window_s3(window_s3)
  );

  echo_canceller canceller (
    .clk_lane(clk_lane),
    .clk_half(clk_half),
    .rst(lane_reset),
    .copy_en(copy_en),
    .taps(tap),
    .taps3(tap3),
    .x_s3(x_s3),
    .rx_s3(rx_s3),
    .train_s3(train_s3),
    .window_s3(window_s3),
    .y_s6(y_s6),
    .rx_s6(rx_s6),
    .train_s6(train_s6),
    .window_s6(window_s6)
  );

  pam4_slicer slicer (
    .clk_lane(clk_lane),
    .rst(lane_reset),
    .phase(phase),
    .level_inner(level_inner),
    .level_outer(level_outer),
    .y_s6(y_s6),
    .rx_s6(rx_s6),
    .train_s6(train_s6),
    .window_s6(window_s6),
    .error_s7(error_s7),
    .dc_error_s7(dc_error_s7),
    .rx_s7(rx_s7),
    .train_s7(train_s7),
    .window_s7(window_s7),
    .dec_data(dec_data),
    .dec_valid(dec_valid)
  );

  // adaptation
  lms_adapter adapter (
    .clk_lane(clk_lane),
    .clk_half(clk_half),
    .rst(lane_reset),
    .phase(phase),
    .error_s7(error_s7),
    .window_s7(window_s7),
    .rx_s7(rx_s7),
    .train_s7(train_s7),
    .gate_s7(gate_s7),
    .adapt_en(adapt_en),
    .step(step),
    .step_fine(step_fine),
    .threshold(threshold),
    .restore_load(restore_half_load),
    .restore_taps(restore_taps),
    .restore_mean(restore_mean),
    .restore_count(restore_count),
    .tap(tap),
    .tap3(tap3),
    .err_mean(err_mean),
    .saturated(saturated),
    .save_count(save_count),
    .save_good(save_good),
    .save_diverged(save_diverged)
  );

  // bursts and snapshots
  burst_control bursts (
    .clk_lane(clk_lane),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .rst(lane_reset),
    .phase(phase),
    .burst_load(burst_load),
    .burst_link(burst_link),
    .burst_rx(burst_rx),
    .burst_train(burst_train),
    .restore_grant(restore_grant),
    .save_grant(save_grant),
    .restore_request(restore_request),
    .restore_link(restore_link),
    .save_request(save_request),
    .current_link(current_link),
    .gate_s7(gate_s7),
    .restore_lane_load(restore_lane_load),
    .restore_half_load(restore_half_load),
    .restore_ready(restore_ready),
    .restore_pending(restore_pending),
    .save_owed(save_owed),
    .late_event(late_event),
    .load_during_rx_event(load_during_rx_event)
  );

  snapshot_store snapshots (
    .clk_qtr(clk_qtr),
    .rst(lane_reset),
    .shift(scan_en),
    .save_request(save_request),
    .save_link(current_link),
    .save_taps(tap),
    .save_dc(dc_offset),
    .save_mean(err_mean),
    .save_count(save_count),
    .save_good(save_good),
    .save_saturated(saturated),
    .save_diverged(save_diverged),
    .save_grant(save_grant),
    .restore_request(restore_request),
    .restore_link(restore_link),
    .restore_ready(restore_ready),
    .restore_grant(restore_grant),
    .restore_taps(restore_taps),
    .restore_dc(restore_dc),
    .restore_echo(restore_echo),
    .restore_mean(restore_mean),
    .restore_count(restore_count),
    .host_read(host_read),
    .host_write(host_write),
    .host_clear(host_clear),
    .host_offset(host_offset),
    .host_link(host_link),
    .host_copy(host_copy),
    .host_word(host_word),
    .host_data(host_data),
    .busy(snapshot_busy),
    .clearing(clearing),
    .host_read_valid(host_read_valid),
    .host_read_data(host_read_data)
  );

  // registers
  lane_registers registers (
    .clk_qtr(clk_qtr),
    .rst(lane_reset),
    .request_valid(lane_request_valid),
    .request_word(lane_request_word),
    .request_ready(lane_request_ready),
    .response_valid(lane_response_valid),
    .response_word(lane_response_word),
    .response_ready(lane_response_ready),
    .adapt_en(adapt_en),
    .dc_track_en(dc_track_en),
    .step(step),
    .step_fine(step_fine),
    .level_inner(level_inner),
    .level_outer(level_outer),
    .threshold(threshold),
    .host_read(host_read),
    .host_write(host_write),
    .host_clear(host_clear),
    .host_offset(host_offset),
    .host_link(host_link),
    .host_copy(host_copy),
    .host_word(host_word),
    .host_data(host_data),
    .busy(snapshot_busy),
    .clearing(clearing),
    .host_read_valid(host_read_valid),
    .host_read_data(host_read_data),
    .load_during_rx_event(load_during_rx_event),
    .late_event(late_event),
    .restore_pending(restore_pending),
    .save_owed(save_owed),
    .save_grant(save_grant),
    .save_link(current_link),
    .save_mean(err_mean),
    .save_good(save_good),
    .save_saturated(saturated),
    .save_diverged(save_diverged)
  );

  // register ring
  ring_node node (
    .clk(clk_ring_muxed),
    .reset(ring_reset),
    .ring_id(ring_id),
    .ring_in_flit(ring_in_flit),
    .ring_in_valid(ring_in_valid),
    .ring_out_flit(ring_out_flit),
    .ring_out_valid(ring_out_valid),
    .request_valid(ring_request_valid),
    .request_ready(ring_request_ready),
    .request_word(ring_request_word),
    .request_active(ring_request_active),
    .response_valid(ring_response_valid),
    .response_ready(ring_response_ready),
    .response_word(ring_response_word),
    .response_active(ring_response_active),
    .lane_recovering(ring_lane_recovering)
  );

  // The ring node learns of every lane reset from this level, which holds
  // from the reset until both FIFOs' lane halves are back in traffic.
  always_ff @(posedge clk_qtr) begin
    if (lane_reset) begin
      lane_recovering <= 1'b1;
    end else if (lane_request_active && lane_response_active) begin
      lane_recovering <= 1'b0;
    end
  end

  sync_2ff #(.WIDTH(1)) lane_recovering_sync (
    .clk(clk_ring_muxed),
    .d(lane_recovering),
    .q(ring_lane_recovering)
  );

  async_fifo #(
    .WIDTH(40),
    .LANE_WRITES(1'b0)
  ) request_fifo (
    .write_clk(clk_ring_muxed),
    .write_reset(ring_reset),
    .write_valid(ring_request_valid),
    .write_ready(ring_request_ready),
    .write_data(ring_request_word),
    .write_active(ring_request_active),
    .read_clk(clk_qtr),
    .read_reset(lane_reset),
    .read_valid(lane_request_valid),
    .read_ready(lane_request_ready),
    .read_data(lane_request_word),
    .read_active(lane_request_active)
  );

  async_fifo #(
    .WIDTH(40),
    .LANE_WRITES(1'b1)
  ) response_fifo (
    .write_clk(clk_qtr),
    .write_reset(lane_reset),
    .write_valid(lane_response_valid),
    .write_ready(lane_response_ready),
    .write_data(lane_response_word),
    .write_active(lane_response_active),
    .read_clk(clk_ring_muxed),
    .read_reset(ring_reset),
    .read_valid(ring_response_valid),
    .read_ready(ring_response_ready),
    .read_data(ring_response_word),
    .read_active(ring_response_active)
  );

endmodule
