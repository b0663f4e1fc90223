// LMS adaptation of the echo taps
//
// Every clk_half cycle we take two error words, the one held from the previous
// clk_lane cycle and the one now in the error register, four positions from each,
// and add mu * sum(e * s) into 24-bit saturating accumulators. The upper 14 bits
// are the taps, sent with their 3h multiples to the canceller's tap copies and
// saved with the mean error magnitude, training count and quality flags.
module lms_adapter
  import purslane_pkg::*;
(
  input  logic                         clk_lane,
  input  logic                         clk_half,
  input  logic                         rst,
  input  logic [1:0]                   phase,

  input  logic [SLICES-1:0][ERR_W-1:0] error_s7,
  input  logic [WIN-1:0][2:0]          window_s7,
  input  logic                         rx_s7,
  input  logic                         train_s7,
  input  logic                         gate_s7,

  input  logic                         adapt_en,
  input  logic [3:0]                   step,
  input  logic [3:0]                   step_fine,
  input  logic [MEAN_W-1:0]            threshold,

  input  logic                         restore_load,
  input  logic [TAPS-1:0][TAP_W-1:0]   restore_taps,
  input  logic [MEAN_W-1:0]            restore_mean,
  input  logic [COUNT_W-1:0]           restore_count,

  output logic [TAPS-1:0][TAP_W-1:0]   tap,
  output logic [TAPS-1:0][TAP3_W-1:0]  tap3,
  output logic [MEAN_W-1:0]            err_mean,
  output logic                         saturated,
  output logic [COUNT_W-1:0]           save_count,
  output logic                         save_good,
  output logic                         save_diverged
);

  localparam int TERMS = 8;
  localparam int SPAN = TAPS + 12;
  localparam int E3_W = ERR_W + 2;
  localparam int GRADIENT_W = E3_W + 3;
  localparam int SCALED_W = GRADIENT_W + 14;
  localparam int TOTAL_W = SCALED_W + 1;
  localparam int MAGNITUDE_W = ERR_W + 3;

  localparam logic [ACC_W-1:0] ACC_MAX = {1'b0, {(ACC_W - 1){1'b1}}};
  localparam logic [ACC_W-1:0] ACC_MIN = {1'b1, {(ACC_W - 1){1'b0}}};

  function automatic logic [E3_W-1:0] triple(input logic [ERR_W-1:0] value);
    logic [E3_W-1:0] once;
    logic [E3_W-1:0] twice;
    once = {{2{value[ERR_W-1]}}, value};
    twice = {value[ERR_W-1], value, 1'b0};
    return once + twice;
  endfunction

  // Word flags at the error register
  logic s7_training;
  logic s7_adapt;

  assign s7_training = rx_s7 && train_s7 && gate_s7;
  assign s7_adapt = s7_training && adapt_en;

  // Positions by phase
  // Phase 0 and 2 words are held, phase 1 and 3 words go straight into clk_half.
  // Position p + 4i needs window symbols p + 4i .. p + 4i + TAPS - 1, so each word
  // keeps SPAN symbols starting at p.
  logic [3:0][ERR_W-1:0] even_error;
  logic [3:0][E3_W-1:0]  even_error3;
  logic [3:0][ERR_W-1:0] odd_error;
  logic [3:0][E3_W-1:0]  odd_error3;
  logic [SPAN-1:0][1:0]  even_symbol;
  logic [SPAN-1:0]       even_valid;
  logic [SPAN-1:0][1:0]  odd_symbol;
  logic [SPAN-1:0]       odd_valid;

  for (genvar i = 0; i < 4; i++) begin : g_position
    logic [ERR_W-1:0] even_raw;
    logic [ERR_W-1:0] odd_raw;

    assign even_raw = phase[1] ? error_s7[4 * i + 2] : error_s7[4 * i];
    assign odd_raw = phase[1] ? error_s7[4 * i + 3] : error_s7[4 * i + 1];
    assign even_error[i] = s7_training ? even_raw : '0;
    assign odd_error[i] = s7_training ? odd_raw : '0;
    assign even_error3[i] = triple(even_raw);
    assign odd_error3[i] = triple(odd_raw);
  end

  for (genvar q = 0; q < SPAN; q++) begin : g_window
    logic [2:0] even_raw;
    logic [2:0] odd_raw;

    assign even_raw = phase[1] ? window_s7[q + 2] : window_s7[q];
    assign odd_raw = phase[1] ? window_s7[q + 3] : window_s7[q + 1];
    assign even_symbol[q] = even_raw[1:0];
    assign odd_symbol[q] = odd_raw[1:0];
    assign even_valid[q] = even_raw[2] && s7_adapt;
    assign odd_valid[q] = odd_raw[2] && s7_adapt;
  end

  // Pairing hold register
  logic [3:0][ERR_W-1:0] hold_error;
  logic [3:0][E3_W-1:0]  hold_error3;
  logic [SPAN-1:0][1:0]  hold_symbol;
  logic [SPAN-1:0]       hold_valid;
  logic                  hold_training;
  logic                  hold_adapt;

  always_ff @(posedge clk_lane) begin
    if (!phase[0]) begin
      hold_error <= even_error;
      hold_error3 <= even_error3;
      hold_symbol <= even_symbol;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      hold_valid <= '0;
      hold_training <= 1'b0;
      hold_adapt <= 1'b0;
    end else if (!phase[0]) begin
      hold_valid <= even_valid;
      hold_training <= s7_training;
      hold_adapt <= s7_adapt;
    end
  end

  // Input register
  // Terms 0 to 3 come from the held word, terms 4 to 7 from the error register.
  // The shift is taken with the pair, so one update never mixes two values.
  logic [TERMS-1:0][ERR_W-1:0] term_error;
  logic [TERMS-1:0][E3_W-1:0]  term_error3;
  logic [1:0][SPAN-1:0][1:0]   pair_symbol;
  logic [1:0][SPAN-1:0]        pair_valid;
  logic [1:0]                  pair_training;
  logic [1:0]                  pair_adapt;
  logic [3:0]                  pair_step;

  always_ff @(posedge clk_half) begin
    term_error <= {odd_error, hold_error};
    term_error3 <= {odd_error3, hold_error3};
    pair_symbol <= {odd_symbol, hold_symbol};
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      pair_valid <= '0;
      pair_training <= '0;
      pair_adapt <= '0;
    end else begin
      pair_valid <= {odd_valid, hold_valid};
      pair_training <= {s7_training, hold_training};
      pair_adapt <= {s7_adapt, hold_adapt};
    end
  end

  // Update per tap
  // A symbol of -1 or -3 inverts its addend and adds one, so the eight terms and
  // their carries meet in one adder tree. The step shift comes after the sum and
  // only acc + delta is clamped.
  logic [TAPS-1:0][ACC_W-1:0] acc;
  logic [TAPS-1:0]            clamp;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic [TERMS:0][GRADIENT_W-1:0] partial;
    logic signed [SCALED_W-1:0]     scaled;
    logic [TOTAL_W-1:0]             total;
    logic [ACC_W-1:0]               acc_next;

    assign partial[0] = '0;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      logic [1:0]      symbol;
      logic            valid;
      logic            negative;
      logic [E3_W-1:0] magnitude;
      logic [E3_W-1:0] addend;

      assign symbol = pair_symbol[t / 4][TAPS - 1 + 4 * (t % 4) - j];
      assign valid = pair_valid[t / 4][TAPS - 1 + 4 * (t % 4) - j];
      assign negative = !symbol[1];
      assign magnitude = symbol[0] ? {{2{term_error[t][ERR_W-1]}}, term_error[t]} : term_error3[t];
      assign addend = valid ? (magnitude ^ {E3_W{negative}}) : '0;
      assign partial[t + 1] = partial[t] + {{3{addend[E3_W-1]}}, addend} + GRADIENT_W'(valid && negative);
    end

    assign scaled = signed'({partial[TERMS], 14'b0}) >>> pair_step;
    assign total = {{(TOTAL_W - ACC_W){acc[j][ACC_W-1]}}, acc[j]} + {scaled[SCALED_W-1], scaled};
    assign clamp[j] = (total[TOTAL_W-1:ACC_W-1] != '0) && (total[TOTAL_W-1:ACC_W-1] != '1);
    assign acc_next = !clamp[j] ? total[ACC_W-1:0] : (total[TOTAL_W-1] ? ACC_MIN : ACC_MAX);

    always_ff @(posedge clk_half) begin
      if (rst) begin
        acc[j] <= '0;
      end else if (restore_load) begin
        acc[j] <= {restore_taps[j], {ACC_FRAC{1'b0}}};
      end else if (|pair_adapt) begin
        acc[j] <= acc_next;
      end
    end

    // Taps and 3h for the canceller
    assign tap[j] = acc[j][ACC_W-1:ACC_FRAC];
    assign tap3[j] = {{2{acc[j][ACC_W-1]}}, acc[j][ACC_W-1:ACC_FRAC]} + {acc[j][ACC_W-1], acc[j][ACC_W-1:ACC_FRAC], 1'b0};
  end

  // Mean error magnitude
  logic [TERMS:0][MAGNITUDE_W-1:0] magnitude_sum;
  logic [ERR_W-1:0]                average;
  logic signed [MEAN_W:0]          mean_difference;
  logic signed [MEAN_W:0]          mean_step;
  logic [MEAN_W-1:0]               mean_next;

  assign magnitude_sum[0] = '0;

  for (genvar t = 0; t < TERMS; t++) begin : g_magnitude
    logic [ERR_W-1:0] size;

    assign size = term_error[t][ERR_W-1] ? -term_error[t] : term_error[t];
    assign magnitude_sum[t + 1] = magnitude_sum[t] + MAGNITUDE_W'(size);
  end

  assign average = magnitude_sum[TERMS][MAGNITUDE_W-1:3];
  assign mean_difference = signed'({3'b000, average}) - signed'({1'b0, err_mean});
  assign mean_step = mean_difference >>> 4;
  assign mean_next = MEAN_W'(signed'({1'b0, err_mean}) + mean_step);

  // Burst statistics
  // Divergence is judged within one training. The first training update after a
  // restore starts err_mean afresh from its own average. The first four averages
  // give err_start and the last four give err_end, which the save compares.
  // Both sums restart at the restore, so up to four updates they are equal, no
  // margin is exceeded and the comparison needs no update count of its own.
  localparam int START_UPDATES = 4;
  localparam int SUM_W = ERR_W + 2;
  localparam int LIMIT_W = ERR_W + 1;

  logic [2:0]            start_updates;
  logic [SUM_W-1:0]      start_sum;
  logic [ERR_W-1:0]      err_start;
  logic [3:0][ERR_W-1:0] recent;
  logic [SUM_W-1:0]      end_sum;
  logic [ERR_W-1:0]      err_end;
  logic [LIMIT_W-1:0]    divergence_limit;
  logic [COUNT_W-1:0]    train_count;

  always_ff @(posedge clk_half) begin
    if (rst) begin
      err_mean <= '0;
      start_updates <= '0;
      start_sum <= '0;
      recent <= '0;
      end_sum <= '0;
      train_count <= '0;
      saturated <= 1'b0;
    end else if (restore_load) begin
      err_mean <= restore_mean;
      start_updates <= '0;
      start_sum <= '0;
      recent <= '0;
      end_sum <= '0;
      train_count <= restore_count;
      saturated <= 1'b0;
    end else begin
      if (|pair_training) begin
        err_mean <= (start_updates == '0) ? MEAN_W'(average) : mean_next;
        recent <= {recent[2:0], average};
        end_sum <= end_sum + SUM_W'(average) - SUM_W'(recent[3]);
      end
      if (|pair_training && start_updates != 3'(START_UPDATES)) begin
        start_updates <= start_updates + 1'b1;
        start_sum <= start_sum + SUM_W'(average);
      end
      saturated <= saturated || (|pair_adapt && |clamp);
    end
  end

  // Shift of the pair taken now
  // Training updates 1 to 4 after a restore shift by step, the later ones by
  // step_fine. The pair now in the input register is counted before its update
  // lands, so the count here is start_updates plus that pair. A step_fine of 0
  // keeps every update on step. The pair taken at a
  // restore edge never adapts, so its shift is left to the count.
  logic fine_shift;

  assign fine_shift = (step_fine != '0)
    && ((start_updates == 3'(START_UPDATES)) || ((start_updates == 3'(START_UPDATES - 1)) && |pair_training));

  always_ff @(posedge clk_half) begin
    pair_step <= fine_shift ? step_fine : step;
  end

  assign err_start = start_sum[SUM_W-1:2];
  assign err_end = end_sum[SUM_W-1:2];

  // Save fields
  assign save_count = (train_count == '1) ? train_count : train_count + 1'b1;
  assign save_good = (err_mean < threshold) && !saturated;

  // divergence margin, err_start / 8 + 4
  assign divergence_limit = LIMIT_W'(err_start) + LIMIT_W'(err_start >> 3) + LIMIT_W'(4);
  assign save_diverged = saturated || (LIMIT_W'(err_end) > divergence_limit);

  // Phase checks
  // clk_half only passes edges that end phase 1 and 3, which the pairing relies on.
  // The restore load must fall on the clk_half edge in the middle of clk_qtr, two
  // nanoseconds after the macros launched the restore bus.
  clk_half_phase: assert property (@(posedge clk_half) rst || phase[0]);
  restore_load_phase: assert property (@(posedge clk_half) rst || !restore_load || phase == 2'd1);

endmodule
