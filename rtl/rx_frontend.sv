// Receive front end, DC offset removal and DC tracking
module rx_frontend
  import purslane_pkg::*;
(
  input  logic                       clk_lane,
  input  logic                       rst,
  input  logic [SLICES*SAMPLE_W-1:0] adc_data,
  input  logic                       burst_rx,
  input  logic                       burst_train,
  input  logic [4*ERR_W-1:0]         dc_error_s7,
  input  logic                       rx_s7,
  input  logic                       train_s7,
  input  logic                       dc_track_en,
  input  logic                       burst_on_time,
  input  logic                       dc_load,
  input  logic [SAMPLE_W-1:0]        dc_restore,
  output logic [SAMPLE_W-1:0]        dc_offset,
  output logic                       rx_s1,
  output logic                       rx_s2,
  output logic [SLICES*X_W-1:0]      x_s3,
  output logic                       rx_s3,
  output logic                       train_s3
);

  logic [SLICES*SAMPLE_W-1:0] sample_s1;
  logic                       train_s1;
  logic [SLICES*X_W-1:0]      x_s2;
  logic                       train_s2;
  logic [DC_ACC_W-1:0]        dc_acc;
  logic                       track;
  logic                       track_s8;
  logic [ERR_W+1:0]           term [4];
  logic [ERR_W+1:0]           sum_1;
  logic [ERR_W+1:0]           carry_1;
  logic [ERR_W+1:0]           sum_2;
  logic [ERR_W+1:0]           carry_2;
  logic [ERR_W+1:0]           dc_step_s8;
  logic [DC_ACC_W:0]          dc_next;

  // S1 input register
  always_ff @(posedge clk_lane) begin
    sample_s1 <= adc_data;
  end

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      rx_s1 <= 1'b0;
      train_s1 <= 1'b0;
    end else begin
      rx_s1 <= burst_rx;
      train_s1 <= burst_train;
    end
  end

  // S2 offset removal
  always_ff @(posedge clk_lane) begin
    for (int k = 0; k < SLICES; k++) begin
      x_s2[k*X_W +: X_W] <= X_W'($signed(sample_s1[k*SAMPLE_W +: SAMPLE_W])) - X_W'($signed(dc_offset));
    end
  end

  // S3 transport register
  always_ff @(posedge clk_lane) begin
    x_s3 <= x_s2;
  end

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      rx_s2 <= 1'b0;
      train_s2 <= 1'b0;
      rx_s3 <= 1'b0;
      train_s3 <= 1'b0;
    end else begin
      rx_s2 <= rx_s1;
      train_s2 <= train_s1;
      rx_s3 <= rx_s2;
      train_s3 <= train_s2;
    end
  end

  // DC tracking from the four error positions of this phase
  // The four errors are summed into a register first and added to dc_acc a
  // cycle later. In one cycle the sum and the saturating add missed 1 ns at
  // SS by about 70 ps, and DC tracking tolerates the extra cycle.
  assign track = rx_s7 & train_s7 & burst_on_time & dc_track_en;

  for (genvar i = 0; i < 4; i++) begin : pick
    assign term[i] = (ERR_W + 2)'($signed(dc_error_s7[i*ERR_W +: ERR_W]));
  end

  // four rows to two
  assign sum_1 = term[0] ^ term[1] ^ term[2];
  assign carry_1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign sum_2 = sum_1 ^ carry_1 ^ term[3];
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & term[3]) | (carry_1 & term[3])) << 1;

  // S8 DC step register
  always_ff @(posedge clk_lane) begin
    dc_step_s8 <= sum_2 + carry_2;
  end

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      track_s8 <= 1'b0;
    end else begin
      track_s8 <= track;
    end
  end

  assign dc_next = (DC_ACC_W + 1)'($signed(dc_acc)) + (DC_ACC_W + 1)'($signed(dc_step_s8));

  // The restore wins over tracking. The two never meet in a legal burst
  // sequence, since a restore waits for the save after the last tracked word.
  always_ff @(posedge clk_lane) begin
    if (rst) begin
      dc_acc <= '0;
    end else if (dc_load) begin
      dc_acc <= {dc_restore, {(DC_ACC_W - SAMPLE_W){1'b0}}};
    end else if (track_s8) begin
      if (dc_next[DC_ACC_W] != dc_next[DC_ACC_W-1]) begin
        dc_acc <= {dc_next[DC_ACC_W], {(DC_ACC_W - 1){~dc_next[DC_ACC_W]}}};
      end else begin
        dc_acc <= dc_next[DC_ACC_W-1:0];
      end
    end
  end

  assign dc_offset = dc_acc[DC_ACC_W-1:DC_ACC_W-SAMPLE_W];

endmodule
