// Four-state reset check: every one-bit output is known once the resets have acted
`timescale 1ns/1ps

module fourstate_bench;

  localparam int RESET_RING_CYCLES = 5;
  localparam int CHECKED_CYCLES = 400;

  logic         clk_lane = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_lane_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [127:0] adc_data = 'x;
  logic [31:0]  dac_data;
  logic         dac_valid;
  logic [31:0]  tx_data = 'x;
  logic         tx_valid = 1'b0;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         burst_load = 1'b0;
  logic [6:0]   burst_link = 'x;
  logic         burst_rx = 1'b0;
  logic         burst_train = 1'b0;
  logic [5:0]   ring_id = 6'd5;
  logic [47:0]  ring_in_flit = 'x;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_out_flit;
  logic         ring_out_valid;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  purslane_lane dut (.*);

  always #0.5 clk_lane = ~clk_lane;
  always #5 clk_ring = ~clk_ring;

  integer unknown = 0;
  integer cycle;

  // Data inputs stay unknown throughout, so an output that depends on them
  // outside a transfer shows up as well.
  initial begin
    #(10 * RESET_RING_CYCLES + 0.25);
    rst_lane_n = 1'b1;
    rst_ring_n = 1'b1;
    for (cycle = 0; cycle < CHECKED_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_lane);
      if ($isunknown({dac_valid, dec_valid, ring_out_valid, scan_out})) begin
        if (unknown < 10) begin
          $display("fourstate: %0d ns dac_valid %b dec_valid %b ring_out_valid %b scan_out %b",
                   $time, dac_valid, dec_valid, ring_out_valid, scan_out);
        end
        unknown = unknown + 1;
      end
    end
    $display("fourstate: %0d clk_lane cycles after reset checked, %0d with an unknown output",
             CHECKED_CYCLES, unknown);
    if (unknown == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
