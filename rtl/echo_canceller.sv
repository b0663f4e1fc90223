// Echo canceller, sixteen slices fed from two tap copies
module echo_canceller
  import purslane_pkg::*;
(
  input  logic                      clk_lane,
  input  logic                      clk_half,
  input  logic                      rst,
  input  logic                      copy_en,
  input  logic [TAPS*TAP_W-1:0]     taps,
  input  logic [TAPS*TAP3_W-1:0]    taps3,
  input  logic [SLICES*X_W-1:0]     x_s3,
  input  logic                      rx_s3,
  input  logic                      train_s3,
  input  logic [3*WIN-1:0]          window_s3,
  output logic [SLICES*Y_W-1:0]     y_s6,
  output logic                      rx_s6,
  output logic                      train_s6,
  output logic [3*WIN-1:0]          window_s6
);

  localparam int ROWS = 2;
  localparam int ROW_SLICES = SLICES / ROWS;

  logic [ROWS-1:0][TAPS*TAP_W-1:0]  tap_copy;
  logic [ROWS-1:0][TAPS*TAP3_W-1:0] tap3_copy;
  logic [3*WIN-1:0]                 selects;
  logic                             rx_s4;
  logic                             train_s4;
  logic [3*WIN-1:0]                 window_s4;
  logic                             rx_s5;
  logic                             train_s5;
  logic [3*WIN-1:0]                 window_s5;

  // Tap copies, one for each row of eight slices. They load only when copy_en
  // is high, in the clk_lane cycle that ends on a clk_half edge, so the path
  // from the adaptation unit has two clk_lane cycles (multicycle path of 2).
  // The keep attribute stops synthesis from merging the identical copies.
  for (genvar row = 0; row < ROWS; row++) begin : copy
    (* keep *)
    always_ff @(posedge clk_lane) begin
      if (rst) begin
        tap_copy[row] <= '0;
        tap3_copy[row] <= '0;
      end else if (copy_en) begin
        tap_copy[row] <= taps;
        tap3_copy[row] <= taps3;
      end
    end
  end

  // symbol decode, {positive, triple, single}
  for (genvar m = 0; m < WIN; m++) begin : decode
    logic       valid;
    logic [1:0] gray;

    assign valid = window_s3[3*m + 2];
    assign gray = window_s3[3*m +: 2];
    assign selects[3*m +: 3] = {valid & gray[1], valid & ~gray[0], valid & gray[0]};
  end

  // slices
  for (genvar k = 0; k < SLICES; k++) begin : slice
    canceller_slice output_slice (
      .clk_lane(clk_lane),
      .x(x_s3[k*X_W +: X_W]),
      .selects(selects[3*k +: 3*TAPS]),
      .taps(tap_copy[k / ROW_SLICES]),
      .taps3(tap3_copy[k / ROW_SLICES]),
      .y_full(y_s6[k*Y_W +: Y_W])
    );
  end

  // flags and window to S6
  always_ff @(posedge clk_lane) begin
    if (rst) begin
      rx_s4 <= 1'b0;
      train_s4 <= 1'b0;
      rx_s5 <= 1'b0;
      train_s5 <= 1'b0;
      rx_s6 <= 1'b0;
      train_s6 <= 1'b0;
    end else begin
      rx_s4 <= rx_s3;
      train_s4 <= train_s3;
      rx_s5 <= rx_s4;
      train_s5 <= train_s4;
      rx_s6 <= rx_s5;
      train_s6 <= train_s5;
    end
  end

  always_ff @(posedge clk_lane) begin
    window_s4 <= window_s3;
    window_s5 <= window_s4;
    window_s6 <= window_s5;
  end

  // copy_en phase
  copy_at_half_edge : assert property (@(posedge clk_half) rst || copy_en);

  copy_single_cycle : assert property (@(posedge clk_lane) rst || $past(rst) || !(copy_en && $past(copy_en)));

endmodule
