// PAM4 slicer with the error register (S7) and the decision output register (S8)
module pam4_slicer
  import purslane_pkg::*;
(
  input  logic                    clk_lane,
  input  logic                    rst,
  input  logic [1:0]              phase,
  input  logic [7:0]              level_inner,
  input  logic [7:0]              level_outer,
  input  logic [SLICES*Y_W-1:0]   y_s6,
  input  logic                    rx_s6,
  input  logic                    train_s6,
  input  logic [3*WIN-1:0]        window_s6,
  output logic [SLICES*ERR_W-1:0] error_s7,
  output logic [4*ERR_W-1:0]      dc_error_s7,
  output logic                    rx_s7,
  output logic                    train_s7,
  output logic [3*WIN-1:0]        window_s7,
  output logic [2*SLICES-1:0]     dec_data,
  output logic                    dec_valid
);

  localparam int SUM_W = YQ_W + 1;

  logic [2*SLICES-1:0] decision_s7;
  logic [SLICES*ERR_W-1:0] error;
  logic [1:0] phase_s7;

  logic [SUM_W-1:0] threshold;
  logic [SUM_W-1:0] threshold_negative;
  logic [SUM_W-1:0] inner;
  logic [SUM_W-1:0] inner_negative;
  logic [SUM_W-1:0] outer;
  logic [SUM_W-1:0] outer_negative;

  function automatic logic [ERR_W-1:0] saturate_error(input logic [SUM_W-1:0] value);
    if (value[SUM_W-1:ERR_W-1] == {(SUM_W - ERR_W + 1){value[SUM_W-1]}}) begin
      return value[ERR_W-1:0];
    end
    return {value[SUM_W-1], {(ERR_W - 1){~value[SUM_W-1]}}};
  endfunction

  // Level fields come from clk_qtr registers and are static in operation. We
  // take them into clk_lane registers with their negatives, so the slicer
  // path starts at a local flop.
  always_ff @(posedge clk_lane) begin
    threshold <= SUM_W'({1'b0, level_inner} + {1'b0, level_outer}) << 1;
    threshold_negative <= -(SUM_W'({1'b0, level_inner} + {1'b0, level_outer}) << 1);
    inner <= SUM_W'(level_inner) << 2;
    inner_negative <= -(SUM_W'(level_inner) << 2);
    outer <= SUM_W'(level_outer) << 2;
    outer_negative <= -(SUM_W'(level_outer) << 2);
  end

  // decisions and errors
  for (genvar k = 0; k < SLICES; k++) begin : slice
    logic [Y_W-1:0]   y;
    logic             negative;
    logic             overflow;
    logic [YQ_W-1:0]  yq;
    logic [SUM_W-1:0] compare;
    logic             outside;
    logic [SUM_W-1:0] inner_error;
    logic [SUM_W-1:0] outer_error;

    assign y = y_s6[k*Y_W +: Y_W];
    assign negative = y[Y_W-1];

    // A y >>> Y_SHIFT beyond YQ_W bits saturates yq, which always gives an
    // outer decision and a saturated error. We handle that case at the end,
    // so the adders start from the raw bits.
    assign overflow = y[Y_W-1:Y_SHIFT+YQ_W-1] != {(Y_W - Y_SHIFT - YQ_W + 1){negative}};
    assign yq = y[Y_SHIFT +: YQ_W];

    // The sign of yq picks the side, so one compare against T is enough.
    assign compare = SUM_W'($signed(yq)) + (negative ? threshold : threshold_negative);
    assign outside = overflow | (negative ? compare[SUM_W-1] : ~compare[SUM_W-1]);
    assign inner_error = SUM_W'($signed(yq)) + (negative ? inner : inner_negative);
    assign outer_error = SUM_W'($signed(yq)) + (negative ? outer : outer_negative);

    always_comb begin
      if (overflow) begin
        error[k*ERR_W +: ERR_W] = {negative, {(ERR_W - 1){~negative}}};
      end else if (outside) begin
        error[k*ERR_W +: ERR_W] = saturate_error(outer_error);
      end else begin
        error[k*ERR_W +: ERR_W] = saturate_error(inner_error);
      end
    end

    // S7 error register
    always_ff @(posedge clk_lane) begin
      decision_s7[2*k +: 2] <= {~negative, ~outside};
      error_s7[k*ERR_W +: ERR_W] <= error[k*ERR_W +: ERR_W];
    end
  end

  // DC tracking terms
  // The four positions that DC tracking takes from this word are picked here,
  // by the phase that the word will see in S7, and registered beside the
  // error register. The select and the long wire to the west column then
  // leave the DC accumulator's cycle.
  assign phase_s7 = rst ? 2'd0 : phase + 2'd1;

  for (genvar i = 0; i < 4; i++) begin : dc_pick
    always_ff @(posedge clk_lane) begin
      dc_error_s7[i*ERR_W +: ERR_W] <= error[(4*i + int'(phase_s7))*ERR_W +: ERR_W];
    end
  end

  always_ff @(posedge clk_lane) begin
    window_s7 <= window_s6;
  end

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      rx_s7 <= 1'b0;
      train_s7 <= 1'b0;
    end else begin
      rx_s7 <= rx_s6;
      train_s7 <= train_s6;
    end
  end

  // S8 output register
  always_ff @(posedge clk_lane) begin
    dec_data <= decision_s7;
  end

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= rx_s7;
    end
  end

endmodule
