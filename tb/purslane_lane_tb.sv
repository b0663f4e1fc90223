// Purslane-EC lane top-level testbench
`timescale 1ns/1ps

module purslane_lane_tb;
  import purslane_pkg::*;

  // Figures from the specification
  localparam int LANE_RESET_MIN_CYCLES = 3;
  localparam int RING_RESET_MIN_CYCLES = 3;
  localparam int RX_LATENCY_LIMIT = 10;
  localparam int TX_LATENCY_LIMIT = 4;
  localparam int ADAPT_LATENCY_LIMIT = 8;
  localparam int ADAPT_LATENCY_DESIGN = 6;
  localparam int LOAD_LEAD_CYCLES = 24;
  localparam int SAVE_DELAY_CYCLES = 12;
  localparam int MAX_OUTSTANDING = 4;
  localparam int CLEAR_GRANTS = 128;
  localparam int CLEARED_MEAN = 4095;
  localparam int QTR_CYCLES = 4;
  localparam int DIVERGE_MARGIN = 4;
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [5:0] RING_ID = 6'h15;

  // Bench allowances
  // 200 ns of lane reset recovery, and five clk_ring cycles more for nacks that find no free slot at once
  localparam int LANE_RECOVERY_RING_CYCLES = 25;
  // ring reset recovery
  localparam int RING_RECOVERY_RING_CYCLES = 16;
  localparam int RESET_SEEN_LANE_CYCLES = 6;
  localparam int RESET_SEEN_RING_CYCLES = 4;
  localparam int RESPONSE_TIMEOUT_RING_CYCLES = 400;
  localparam int HANDSHAKE_SWEEP_CYCLES = 160;
  localparam int POLL_LIMIT = 300;
  localparam int SAFE_LEAD_CYCLES = 32;
  localparam int LOG_DEPTH = 4096;
  localparam int CHECK_LAG = 32;
  localparam int ERROR_LIMIT = 30;
  localparam int DECISION_ERROR_LIMIT = 8;
  localparam real RING_DRIVE_DELAY_NS = 2.0;

  // Register map
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_SLICER = 7'h01;
  localparam logic [6:0] REG_QUALITY = 7'h02;
  localparam logic [6:0] REG_SNAP_SELECT = 7'h03;
  localparam logic [6:0] REG_SNAP_DATA_LO = 7'h04;
  localparam logic [6:0] REG_SNAP_DATA_HI = 7'h05;
  localparam logic [6:0] REG_SNAP_COMMAND = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;
  localparam logic [6:0] REG_LAST_SAVE = 7'h08;
  localparam logic [6:0] REG_LANE_INFO = 7'h09;
  localparam int REGISTER_COUNT = 10;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0CC3;
  localparam logic [31:0] SLICER_RESET = 32'h0000_6020;
  localparam logic [31:0] QUALITY_RESET = 32'h0000_0040;
  localparam logic [31:0] LANE_INFO_VALUE = {16'h5045, 8'(SNAP_WORDS), 8'(TAPS)};

  localparam logic [31:0] CONTROL_MASK = 32'h0000_0FF3;
  localparam logic [31:0] SLICER_MASK = 32'h0000_FFFF;
  localparam logic [31:0] QUALITY_MASK = 32'h0000_0FFF;
  localparam logic [31:0] SNAP_SELECT_MASK = 32'h0007_037F;

  localparam logic [2:0] KIND_READ_RESEND = 3'd6;
  localparam logic [2:0] KIND_WRITE_RESEND = 3'd7;

  localparam logic [31:0] COMMAND_READ = 32'd1;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;
  localparam logic [31:0] COMMAND_CLEAR = 32'd3;
  localparam logic [31:0] COMMAND_OFFSET = 32'd4;

  localparam int STATUS_LOAD_DURING_RX = 0;
  localparam int STATUS_LATE = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int STATUS_COMMAND_BUSY = 3;
  localparam int STATUS_RESTORE_PENDING = 8;
  localparam int STATUS_SAVE_OWED = 9;
  localparam int STATUS_CLEARING = 10;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_000F;

  localparam int COPY_ACTIVE = 0;
  localparam int COPY_LAST_GOOD = 1;
  localparam int COPY_BOTH = 2;

  localparam int SNAP_BITS = SNAP_WORDS * 64;
  typedef logic [SNAP_BITS-1:0] snapshot_t;

  // Ports
  logic clk_lane = 1'b0;
  logic rst_lane_n = 1'b0;
  logic [127:0] adc_data = '0;
  logic [31:0] dac_data;
  logic dac_valid;
  logic [31:0] tx_data = '0;
  logic tx_valid = 1'b0;
  logic [31:0] dec_data;
  logic dec_valid;
  logic burst_load = 1'b0;
  logic [6:0] burst_link = '0;
  logic burst_rx = 1'b0;
  logic burst_train = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [5:0] ring_id = RING_ID;
  logic [47:0] ring_in_flit = '0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_out_flit;
  logic ring_out_valid;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  purslane_lane dut (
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_root = "tests/cases";
  real period_ns = 1.0;
  real ring_phase_ns = 3.7;
  real watchdog_ns = 400000.0;
  int seed = 1;

  // Results
  int error_count = 0;
  int decision_errors = 0;
  int shown_errors = 0;
  bit run_finished = 1'b0;

  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    shown_errors++;
    if (shown_errors <= ERROR_LIMIT)
      $display("BENCH FAIL %s (lane cycle %0d, %0.3f ns)", message, cycle, $realtime);
  endfunction

  function automatic void note(string message);
    $display("note: %s (lane cycle %0d)", message, cycle);
  endfunction

  function automatic void finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // Pseudo-random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [127:0] random_samples();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Lane reset and phase bookkeeping
  logic [1:0] lane_sync = 2'b00;
  bit lane_reset_low = 1'b1;
  int lane_reset_count = 1;
  realtime lane_release_time = 0.0;
  longint lane_release_cycle = 0;
  longint lane_phase0_cycle = 0;
  longint last_reset_edge = 0;
  bit previous_reset_edge = 1'b1;
  longint checks_from_cycle = -1;

  logic [1:0] ring_sync = 2'b00;
  bit ring_reset_low = 1'b1;
  realtime ring_release_time = 0.0;

  function automatic bit lane_window();
    return lane_reset_low || ($realtime - lane_release_time <= LANE_RECOVERY_RING_CYCLES * RING_PERIOD_NS);
  endfunction

  function automatic bit ring_window();
    return ring_reset_low || ($realtime - ring_release_time <= RING_RECOVERY_RING_CYCLES * RING_PERIOD_NS);
  endfunction

  // Lane model for the bench's own checks

  int model_tap [TAPS];
  int model_dc = 0;
  int model_echo = TAPS - 1;
  int model_inner = 32;
  int model_outer = 96;
  bit model_track = 1'b0;
  bit model_known = 1'b0;
  bit model_frozen = 1'b0;
  longint model_expire = -1;
  bit model_previous_rx = 1'b0;
  int model_rx_count = 0;
  bit model_previous_tx = 1'b0;
  logic [31:0] tail_word [TAIL_WORDS];
  bit tail_valid [TAIL_WORDS];
  int tail_next = 0;

  function automatic int symbol_value(logic [1:0] symbol);
    case (symbol)
      SYMBOL_M3: return -3;
      SYMBOL_M1: return -1;
      SYMBOL_P1: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int tail_value(int index);
    int word;
    if (index < 0 || index >= TAIL_WORDS * SLICES)
      return 0;
    word = (tail_next + index / SLICES) % TAIL_WORDS;
    if (!tail_valid[word])
      return 0;
    return symbol_value(tail_word[word][2 * (index % SLICES) +: 2]);
  endfunction

  function automatic logic [31:0] model_decisions(logic [127:0] samples, bit receive, int count);
    logic [31:0] decisions;
    int threshold;
    threshold = (model_inner + model_outer) * 2;
    for (int k = 0; k < SLICES; k++) begin
      logic signed [7:0] sample;
      int y;
      int yq;
      sample = samples[8 * k +: 8];
      y = (int'(sample) - model_dc) * 64;
      if (receive)
        for (int j = 0; j < TAPS; j++)
          y -= model_tap[j] * tail_value(model_echo + SLICES * count + k - j);
      yq = y >>> Y_SHIFT;
      if (yq > 2047)
        yq = 2047;
      if (yq < -2048)
        yq = -2048;
      if (yq >= threshold)
        decisions[2 * k +: 2] = SYMBOL_P3;
      else if (yq >= 0)
        decisions[2 * k +: 2] = SYMBOL_P1;
      else if (yq >= -threshold)
        decisions[2 * k +: 2] = SYMBOL_M1;
      else
        decisions[2 * k +: 2] = SYMBOL_M3;
    end
    return decisions;
  endfunction

  function automatic void model_reset();
    for (int j = 0; j < TAPS; j++)
      model_tap[j] = 0;
    model_dc = 0;
    model_echo = TAPS - 1;
    model_inner = 32;
    model_outer = 96;
    for (int w = 0; w < TAIL_WORDS; w++)
      tail_valid[w] = 1'b0;
    tail_next = 0;
    model_previous_tx = 1'b0;
    model_previous_rx = 1'b0;
    model_rx_count = 0;
    model_known = model_track;
    model_expire = -1;
  endfunction

  function automatic int tap_field(snapshot_t snapshot, int j);
    logic signed [TAP_W-1:0] value;
    value = snapshot[TAP_W * j +: TAP_W];
    return int'(value);
  endfunction

  function automatic int dc_field(snapshot_t snapshot);
    logic signed [7:0] value;
    value = snapshot[SNAP_DC +: 8];
    return int'(value);
  endfunction

  function automatic int echo_field(snapshot_t snapshot);
    return int'(snapshot[SNAP_ECHO +: ECHO_W]);
  endfunction

  function automatic int count_field(snapshot_t snapshot);
    return int'(snapshot[SNAP_COUNT +: COUNT_W]);
  endfunction

  // Taps and status come from one copy, offsets always from the active copy.
  function automatic void model_load(snapshot_t taps_source, snapshot_t offsets_source);
    for (int j = 0; j < TAPS; j++)
      model_tap[j] = tap_field(taps_source, j);
    model_dc = dc_field(offsets_source);
    model_echo = echo_field(offsets_source);
    if (model_echo < TAPS - 1)
      model_echo = TAPS - 1;
    model_known = 1'b1;
    model_expire = -1;
  endfunction

  function automatic void model_levels(logic [31:0] slicer);
    model_inner = int'(slicer[7:0]);
    model_outer = int'(slicer[15:8]);
  endfunction

  // Lane port log and checks

  logic [31:0] log_tx_data [LOG_DEPTH];
  bit log_tx_valid [LOG_DEPTH];
  bit log_rx [LOG_DEPTH];
  bit log_accept [LOG_DEPTH];
  bit log_first_ignored [LOG_DEPTH];
  longint log_last_reset [LOG_DEPTH];
  bit log_expect_known [LOG_DEPTH];
  logic [31:0] log_expect [LOG_DEPTH];
  bit log_dac_valid [LOG_DEPTH];
  bit log_dec_valid [LOG_DEPTH];

  int tx_latency = -1;
  int rx_latency = -1;
  longint tx_rise_source = -1;
  longint rx_rise_source = -1;
  bit tx_latency_failed = 1'b0;
  bit rx_latency_failed = 1'b0;
  bit previous_accepted_tx = 1'b0;
  bit previous_accepted_rx = 1'b0;

  longint capture_start = -1;
  int capture_length = 0;
  logic [31:0] capture_dec [];
  bit capture_dec_valid [];
  bit capture_dac_valid [];

  // Inputs as the design samples them, one entry per clk_lane cycle.
  always @(posedge clk_lane) begin
    int index;
    bit reset_edge;
    bit known;

    reset_edge = !lane_sync[1];
    lane_sync = {lane_sync[0], rst_lane_n};
    index = int'(cycle % LOG_DEPTH);

    log_tx_data[index] = tx_data;
    log_tx_valid[index] = tx_valid;
    log_rx[index] = burst_rx;
    log_accept[index] = !reset_edge;
    log_first_ignored[index] = reset_edge && !previous_reset_edge;
    log_expect_known[index] = 1'b0;
    if (reset_edge)
      last_reset_edge = cycle + 1;
    log_last_reset[int'((cycle + 1) % LOG_DEPTH)] = last_reset_edge;

    if (reset_edge) begin
      model_reset();
      tx_rise_source = -1;
      rx_rise_source = -1;
      previous_accepted_tx = 1'b0;
      previous_accepted_rx = 1'b0;
    end else begin
      if (tx_valid && !previous_accepted_tx && tx_latency < 0)
        tx_rise_source = cycle;
      if (burst_rx && !previous_accepted_rx && rx_latency < 0)
        rx_rise_source = cycle;
      previous_accepted_tx = tx_valid;
      previous_accepted_rx = burst_rx;

      if (burst_rx)
        model_rx_count = model_previous_rx ? model_rx_count + 1 : 0;
      model_previous_rx = burst_rx;

      // Training moves the DC offset from the seventh word on and the taps from the tenth, unless the bench
      // knows that the burst is late or that both enables are off.
      if (model_known && model_expire >= 0 && cycle >= model_expire) begin
        model_known = 1'b0;
        model_expire = -1;
      end
      if (model_known && burst_rx && burst_train && !model_frozen && model_expire < 0)
        model_expire = cycle + 7;
      known = model_known;
      log_expect_known[index] = known;
      if (known)
        log_expect[index] = model_decisions(adc_data, burst_rx, model_rx_count);

      // The transmit word of this cycle enters the tail after the receive word's window is formed.
      if (tx_valid) begin
        if (!model_previous_tx) begin
          for (int w = 0; w < TAIL_WORDS; w++)
            tail_valid[w] = 1'b0;
          tail_next = 0;
        end
        tail_word[tail_next] = tx_data;
        tail_valid[tail_next] = 1'b1;
        tail_next = (tail_next + 1) % TAIL_WORDS;
      end
      model_previous_tx = tx_valid;
    end
    previous_reset_edge = reset_edge;
    cycle++;
  end

  function automatic void check_output(longint output_cycle);
    int output_index;
    longint source;
    int source_index;
    bit flushed;

    if (checks_from_cycle < 0 || output_cycle < checks_from_cycle)
      return;
    output_index = int'(output_cycle % LOG_DEPTH);

    // transmit path
    if (tx_latency > 0) begin
      source = output_cycle - tx_latency;
      source_index = int'(source % LOG_DEPTH);
      flushed = log_last_reset[output_index] >= source + 2;
      if (!log_accept[source_index] && !log_first_ignored[source_index]) begin
        if (log_dac_valid[output_index])
          fail($sformatf("dac_valid high for a transmit word presented in lane reset (word of cycle %0d)", source));
      end else if (!log_accept[source_index] || flushed) begin
        if (log_dac_valid[output_index] && !log_tx_valid[source_index])
          fail($sformatf("dac_valid high after a lane reset for an idle word of cycle %0d", source));
      end
    end

    // receive path
    if (rx_latency > 0) begin
      source = output_cycle - rx_latency;
      source_index = int'(source % LOG_DEPTH);
      flushed = log_last_reset[output_index] >= source + 2;
      if (!log_accept[source_index] && !log_first_ignored[source_index]) begin
        if (log_dec_valid[output_index])
          fail($sformatf("dec_valid high for a receive word presented in lane reset (word of cycle %0d)", source));
      end else if (!log_accept[source_index] || flushed) begin
        if (log_dec_valid[output_index] && !log_rx[source_index])
          fail($sformatf("dec_valid high after a lane reset for an idle word of cycle %0d", source));
      end else begin
        if (log_dec_valid[output_index] !== log_rx[source_index])
          fail($sformatf("dec_valid %0b, expected %0b for the word of cycle %0d", log_dec_valid[output_index],
                         log_rx[source_index], source));
      end
    end
  endfunction

  // Outputs, one entry per clk_lane cycle, sampled mid-cycle.
  always @(negedge clk_lane) begin
    int index;
    longint source;
    int source_index;
    int position;
    bit flushed;

    index = int'(cycle % LOG_DEPTH);
    log_dac_valid[index] = dac_valid;
    log_dec_valid[index] = dec_valid;

    // latency measurement at the first rise after each lane reset
    if (checks_from_cycle >= 0 && tx_latency < 0 && !tx_latency_failed && tx_rise_source >= 0) begin
      if (dac_valid === 1'b1) begin
        tx_latency = int'(cycle - tx_rise_source);
        if (tx_latency > TX_LATENCY_LIMIT)
          fail($sformatf("transmit latency %0d cycles, limit %0d", tx_latency, TX_LATENCY_LIMIT));
      end else if (cycle - tx_rise_source > TX_LATENCY_LIMIT + 4) begin
        fail("dac_valid did not follow tx_valid");
        tx_latency_failed = 1'b1;
      end
    end
    if (checks_from_cycle >= 0 && rx_latency < 0 && !rx_latency_failed && rx_rise_source >= 0) begin
      if (dec_valid === 1'b1) begin
        rx_latency = int'(cycle - rx_rise_source);
        if (rx_latency > RX_LATENCY_LIMIT)
          fail($sformatf("receive latency %0d cycles, limit %0d", rx_latency, RX_LATENCY_LIMIT));
      end else if (cycle - rx_rise_source > RX_LATENCY_LIMIT + 4) begin
        fail("dec_valid did not follow burst_rx");
        rx_latency_failed = 1'b1;
      end
    end

    // Data are checked at once, valid flags a little later, once the latencies are known.
    if (checks_from_cycle >= 0 && cycle >= checks_from_cycle) begin
      if (tx_latency > 0) begin
        source = cycle - tx_latency;
        source_index = int'(source % LOG_DEPTH);
        flushed = log_last_reset[index] >= source + 2;
        if (log_accept[source_index] && !flushed) begin
          if (dac_valid !== log_tx_valid[source_index] || dac_data !== log_tx_data[source_index])
            fail($sformatf("dac %0b %08h, expected %0b %08h from the word of cycle %0d", dac_valid, dac_data,
                           log_tx_valid[source_index], log_tx_data[source_index], source));
        end else if (log_accept[source_index] && dac_valid && dac_data !== log_tx_data[source_index]) begin
          fail($sformatf("dac_data %08h, expected %08h from the word of cycle %0d", dac_data,
                         log_tx_data[source_index], source));
        end
      end else if (!tx_latency_failed && dac_valid === 1'b1 && tx_rise_source < 0) begin
        fail("dac_valid high with no transmit word");
      end

      if (rx_latency > 0) begin
        source = cycle - rx_latency;
        source_index = int'(source % LOG_DEPTH);
        flushed = log_last_reset[index] >= source + 2;
        // Only the first few decision errors are shown, so that the errors of later checks are seen too.
        if (log_accept[source_index] && !flushed && log_expect_known[source_index]
            && dec_data !== log_expect[source_index]) begin
          decision_errors++;
          if (decision_errors <= DECISION_ERROR_LIMIT)
            fail($sformatf("dec_data %08h, expected %08h for the word of cycle %0d", dec_data,
                           log_expect[source_index], source));
          else
            error_count++;
        end
      end else if (!rx_latency_failed && dec_valid === 1'b1 && rx_rise_source < 0) begin
        fail("dec_valid high with no receive word");
      end
    end

    if (cycle >= CHECK_LAG)
      check_output(cycle - CHECK_LAG);

    if (capture_start >= 0 && cycle >= capture_start && cycle < capture_start + capture_length) begin
      position = int'(cycle - capture_start);
      capture_dec[position] = dec_data;
      capture_dec_valid[position] = dec_valid;
      capture_dac_valid[position] = dac_valid;
    end
  end

  // Lane port drive

  bit quiet_idle = 1'b0;

  function automatic logic [127:0] idle_samples();
    return quiet_idle ? 128'd0 : random_samples();
  endfunction

  function automatic void lane_set(bit load, logic [6:0] link, bit receive, bit train, bit transmit,
                                   logic [31:0] symbols, logic [127:0] samples);
    burst_load = load;
    burst_link = link;
    burst_rx = receive;
    burst_train = train;
    tx_valid = transmit;
    tx_data = symbols;
    adc_data = samples;
  endfunction

  task automatic lane_drive(bit load, logic [6:0] link, bit receive, bit train, bit transmit,
                            logic [31:0] symbols, logic [127:0] samples);
    @(negedge clk_lane);
    lane_set(load, link, receive, train, transmit, symbols, samples);
  endtask

  task automatic lane_idle(int cycles);
    repeat (cycles) begin
      if (quiet_idle)
        lane_drive(1'b0, 7'd0, 1'b0, 1'b0, 1'b0, 32'd0, 128'd0);
      else
        lane_drive(1'b0, 7'(random_word()), 1'b0, 1'b0, 1'b0, random_word(), random_samples());
    end
  endtask

  task automatic lane_transmit(int words);
    repeat (words)
      lane_drive(1'b0, 7'(random_word()), 1'b0, 1'b0, 1'b1, random_word(), idle_samples());
  endtask

  task automatic lane_receive(int words, int train_words);
    for (int n = 0; n < words; n++)
      lane_drive(1'b0, 7'(random_word()), 1'b1, n < train_words, 1'b0, random_word(), random_samples());
  endtask

  task automatic lane_load(logic [6:0] link);
    lane_drive(1'b1, link, 1'b0, 1'b0, 1'b0, random_word(), idle_samples());
  endtask

  // Restore a link whose contents the bench knows, and hand them to the model.
  task automatic restore_known(logic [6:0] link, snapshot_t taps_source, snapshot_t offsets_source, int lead);
    model_known = 1'b0;
    lane_load(link);
    lane_idle(lead - 1);
    model_load(taps_source, offsets_source);
  endtask

  function automatic void expect_reset_nack();
    reset_nack_pending = 1'b1;
    reset_since_take = 1'b1;
    reset_seen_time = $realtime + RESET_SEEN_LANE_CYCLES * period_ns + RESET_SEEN_RING_CYCLES * RING_PERIOD_NS;
  endfunction

  task automatic lane_reset_pulse(int cycles);
    @(negedge clk_lane);
    rst_lane_n = 1'b0;
    lane_reset_low = 1'b1;
    lane_reset_count++;
    track_lane_reset();
    expect_reset_nack();
    repeat (cycles) @(negedge clk_lane);
    rst_lane_n = 1'b1;
    lane_reset_low = 1'b0;
    lane_release_time = $realtime;
    lane_release_cycle = cycle;
    lane_phase0_cycle = cycle + 2;
  endtask

  function automatic void ring_pin_fall();
    rst_ring_n = 1'b0;
    ring_reset_low = 1'b1;
    ring_drive_enable = 1'b0;
    withdraw_queue();
  endfunction

  function automatic void ring_pin_rise();
    rst_ring_n = 1'b1;
    ring_reset_low = 1'b0;
    ring_release_time = $realtime;
  endfunction

  task automatic ring_reset_pulse(int cycles);
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.35);
    ring_pin_fall();
    repeat (cycles) @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.35);
    ring_pin_rise();
  endtask

  // Let the host drive again in the first clk_ring cycle after the ring reset ends.
  task automatic ring_resume_first_cycle();
    repeat (2) @(posedge clk_ring);
    ring_drive_enable = 1'b1;
  endtask

  task automatic wait_ring_cycles(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Ring host and scoreboard

  typedef struct {
    int tag;
    logic [2:0] kind;
    logic [6:0] addr;
    logic [31:0] data;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    int resets_at_take;
    bit window_at_take;
    bit overrun_at_take;
    bit resend;
  } request_t;

  localparam int PENDING = 0;
  localparam int ANSWERED = 1;
  localparam int NACKED = 2;
  localparam int LOST = 3;
  localparam int WITHDRAWN = 4;

  request_t send_queue [$];
  request_t outstanding [$];
  int result_state [int];
  logic [31:0] result_data [int];
  longint sent_cycle [int];
  logic [2:0] sent_kind [int];
  longint done_cycle [int];
  int next_tag = 0;
  int host_unresolved = 0;
  bit ring_drive_enable = 1'b0;
  bit ring_conforming = 1'b1;

  // After power-up, after a nack and after a lane reset that it knows of, the host waits for every answer and
  // sends its next request as a resend (kind 6 or 7). Without resend_wait it resends at once, and with
  // back_to_back it sends as if nothing had been nacked.
  bit resend_due = 1'b1;
  bit resend_wait = 1'b1;
  bit back_to_back = 1'b0;
  bit host_knows_resets = 1'b1;
  int background_percent = 0;

  // The node's nack state as the checks expect it. A lane reset starts it once the node has seen the reset,
  // by reset_seen_time at the latest. A ring reset ends it, unless a lane reset has come since the node last
  // took a request, and then it starts again once the ring reset ends.
  bit nack_mode = 1'b0;
  bit reset_since_take = 1'b0;
  bit reset_nack_pending = 1'b0;
  realtime reset_seen_time = 0.0;
  bit expected_overrun = 1'b0;
  bit ring_checks = 1'b0;
  int nack_count = 0;

  bit slot_valid = 1'b0;
  bit slot_request = 1'b0;
  logic [47:0] slot_flit = '0;
  request_t slot_entry;
  bit sampled_valid = 1'b0;
  bit sampled_request = 1'b0;
  bit sampled_reset = 1'b1;
  logic [47:0] sampled_flit = '0;
  request_t sampled_entry;

  // Register values that a reader may see, several where a write's fate is open.
  logic [31:0] tracked_value [REGISTER_COUNT][8];
  int tracked_count [REGISTER_COUNT];

  function automatic bit is_tracked(logic [6:0] addr);
    return addr == REG_CONTROL || addr == REG_SLICER || addr == REG_QUALITY || addr == REG_SNAP_SELECT
        || addr == REG_SNAP_DATA_LO || addr == REG_SNAP_DATA_HI;
  endfunction

  function automatic logic [31:0] reset_value(logic [6:0] addr);
    case (addr)
      REG_CONTROL: return CONTROL_RESET;
      REG_SLICER: return SLICER_RESET;
      REG_QUALITY: return QUALITY_RESET;
      REG_LANE_INFO: return LANE_INFO_VALUE;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] read_value(logic [6:0] addr, logic [31:0] written);
    logic [31:0] value;
    case (addr)
      REG_CONTROL: return written & CONTROL_MASK;
      REG_SLICER: return written & SLICER_MASK;
      REG_QUALITY: return written & QUALITY_MASK;
      REG_SNAP_SELECT: begin
        value = written & SNAP_SELECT_MASK;
        if (value[9:8] == 2'd3)
          value[9:8] = 2'd2;
        return value;
      end
      default: return written;
    endcase
  endfunction

  function automatic void track_set(logic [6:0] addr, logic [31:0] value);
    tracked_value[addr][0] = value;
    tracked_count[addr] = 1;
  endfunction

  function automatic void track_add(logic [6:0] addr, logic [31:0] value);
    if (tracked_count[addr] < 8) begin
      tracked_value[addr][tracked_count[addr]] = value;
      tracked_count[addr]++;
    end
  endfunction

  function automatic void track_lane_reset();
    for (int a = 0; a < REGISTER_COUNT; a++)
      if (is_tracked(7'(a)))
        track_set(7'(a), reset_value(7'(a)));
  endfunction

  function automatic void resolve(request_t entry, int state, logic [31:0] data);
    if (!result_state.exists(entry.tag) || result_state[entry.tag] != PENDING) begin
      fail($sformatf("second outcome for request %0d to %02h", entry.tag, entry.addr));
      return;
    end
    result_state[entry.tag] = state;
    result_data[entry.tag] = data;
    done_cycle[entry.tag] = cycle;
    host_unresolved--;
    if (state == NACKED) begin
      resend_due = 1'b1;
      nack_mode = 1'b1;
      nack_count++;
    end

    // A write acknowledged after a later lane reset ran before it and was cleared.
    if (entry.kind == KIND_WRITE && is_tracked(entry.addr) && entry.resets_at_take == lane_reset_count) begin
      if (state == ANSWERED)
        track_set(entry.addr, read_value(entry.addr, entry.data));
      else if (state == LOST)
        track_add(entry.addr, read_value(entry.addr, entry.data));
    end
  endfunction

  function automatic void check_response(request_t head, logic [47:0] flit);
    logic [2:0] kind;
    logic [5:0] node;
    logic [6:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    {kind, node, addr, data} = flit;

    if (node != RING_ID || addr != head.addr)
      fail($sformatf("response node %02h addr %02h, expected node %02h addr %02h (request %0d)", node, addr,
                     RING_ID, head.addr, head.tag));
    case (kind)
      KIND_READ_DATA: begin
        if (head.kind != KIND_READ)
          fail($sformatf("read data answers a write to %02h", head.addr));
        expected = head.expected;
        mask = head.mask;
        // The overrun bit is sampled when the read is taken.
        if (head.addr == REG_STATUS && !lane_window() && !ring_window()) begin
          expected[STATUS_OVERRUN] = head.overrun_at_take;
          mask[STATUS_OVERRUN] = 1'b1;
        end
        if ((head.check || head.addr == REG_STATUS) && ((data ^ expected) & mask) != 0)
          fail($sformatf("read of %02h returned %08h, expected %08h under mask %08h", head.addr, data, expected, mask));
        resolve(head, ANSWERED, data);
      end
      KIND_WRITE_ACK: begin
        if (head.kind != KIND_WRITE)
          fail($sformatf("write acknowledge answers a read of %02h", head.addr));
        if (data != 0)
          fail($sformatf("write acknowledge carries data %08h", data));
        resolve(head, ANSWERED, data);
      end
      KIND_NACK: begin
        if (data != 0)
          fail($sformatf("nack carries data %08h", data));
        if (!(head.resets_at_take < lane_reset_count || head.window_at_take || lane_window()))
          fail($sformatf("request %0d to %02h nacked after it was taken, with no lane reset", head.tag, head.addr));
        // A nacked request may still have run.
        if (head.kind == KIND_WRITE && is_tracked(head.addr))
          track_add(head.addr, read_value(head.addr, head.data));
        nack_mode = 1'b1;
        resolve(head, NACKED, 32'd0);
      end
      default: begin
        fail($sformatf("response of kind %0d", kind));
        resolve(head, LOST, 32'd0);
      end
    endcase
  endfunction

  function automatic void ring_check();
    logic [2:0] kind;
    logic [5:0] node;
    logic [6:0] addr;
    logic [31:0] data;
    bit own_nack;
    bit required;
    bit allowed;
    request_t entry;

    if (sampled_reset) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high while the ring node is in reset");
      while (outstanding.size() > 0)
        resolve(outstanding.pop_front(), LOST, 32'd0);
      if (sampled_request)
        resolve(sampled_entry, LOST, 32'd0);
      nack_mode = 1'b0;
      if (reset_since_take) begin
        reset_nack_pending = 1'b1;
        if (host_knows_resets)
          resend_due = 1'b1;
      end
      expected_overrun = 1'b0;
      return;
    end

    // Every lane reset that the node has seen leaves it in the nack state.
    if (reset_nack_pending && $realtime >= reset_seen_time) begin
      reset_nack_pending = 1'b0;
      nack_mode = 1'b1;
      if (host_knows_resets)
        resend_due = 1'b1;
    end

    {kind, node, addr, data} = ring_out_flit;

    if (sampled_valid && !sampled_request) begin
      if (ring_out_valid !== 1'b1 || ring_out_flit !== sampled_flit)
        fail($sformatf("passing flit %012h left as %0b %012h", sampled_flit, ring_out_valid, ring_out_flit));
      return;
    end

    own_nack = 1'b0;
    if (sampled_request) begin
      required = outstanding.size() >= MAX_OUTSTANDING
          || (nack_mode && !(sampled_entry.resend && outstanding.size() == 0));
      allowed = required || lane_window() || ring_window();
      if (ring_out_valid === 1'b1 && kind == KIND_NACK && addr == sampled_entry.addr
          && (required || outstanding.size() == 0 || outstanding[0].addr != sampled_entry.addr))
        own_nack = 1'b1;
      if (required && !own_nack)
        fail($sformatf("request %0d to %02h taken with %0d outstanding%s", sampled_entry.tag, sampled_entry.addr,
                       outstanding.size(), nack_mode ? " in the nack state" : ""));
      if (own_nack) begin
        if (!allowed)
          fail($sformatf("request %0d to %02h nacked with %0d outstanding and no reset", sampled_entry.tag,
                         sampled_entry.addr, outstanding.size()));
        if (node != RING_ID || data != 0)
          fail($sformatf("nack flit %012h", ring_out_flit));
        if (outstanding.size() >= MAX_OUTSTANDING)
          expected_overrun = 1'b1;
        nack_mode = 1'b1;
        resolve(sampled_entry, NACKED, 32'd0);
      end
    end

    if (!own_nack && ring_out_valid === 1'b1) begin
      if (outstanding.size() == 0)
        fail($sformatf("response %012h with no request outstanding", ring_out_flit));
      else
        check_response(outstanding.pop_front(), ring_out_flit);
    end else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
    end

    if (sampled_request && !own_nack) begin
      entry = sampled_entry;
      entry.resets_at_take = lane_reset_count;
      entry.window_at_take = lane_window() || ring_window();
      entry.overrun_at_take = expected_overrun;
      outstanding.push_back(entry);
      if (entry.kind == KIND_WRITE && entry.addr == REG_STATUS && entry.data[STATUS_OVERRUN])
        expected_overrun = 1'b0;
      // A take ends the nack state, and one in it has failed above. A take before the node has seen a lane reset
      // does not end the nack state that the reset brings.
      nack_mode = 1'b0;
      if (!reset_nack_pending)
        reset_since_take = 1'b0;
    end
  endfunction

  function automatic logic [47:0] background_flit();
    logic [2:0] kind;
    logic [5:0] node;
    case (random_range(0, 3))
      0: begin
        kind = random_range(0, 1) == 0 ? KIND_READ : KIND_WRITE;
        node = 6'(random_word());
        if (node == RING_ID)
          node = node ^ 6'h01;
      end
      1: begin
        kind = 3'(random_range(0, 2) == 0 ? 0 : random_range(6, 7));
        node = 6'(random_word());
        if (kind != 3'd0 && node == RING_ID)
          node = node ^ 6'h01;
      end
      default: begin
        kind = 3'(random_range(3, 5));
        node = random_range(0, 1) == 0 ? RING_ID : 6'(random_word());
      end
    endcase
    return {kind, node, 7'(random_word()), random_word()};
  endfunction

  function automatic logic [2:0] resend_kind(logic [2:0] kind);
    return kind == KIND_READ ? KIND_READ_RESEND : KIND_WRITE_RESEND;
  endfunction

  initial begin : ring_driver
    forever begin
      @(posedge clk_ring);
      #(RING_DRIVE_DELAY_NS);
      slot_valid = 1'b0;
      slot_request = 1'b0;
      slot_flit = {random_word(), random_word()} >> 16;
      if (ring_drive_enable) begin
        if (send_queue.size() > 0 && (!ring_conforming || host_unresolved < MAX_OUTSTANDING)
            && (back_to_back || !resend_due || !resend_wait || host_unresolved == 0)) begin
          slot_entry = send_queue.pop_front();
          if (resend_due && !back_to_back) begin
            slot_entry.resend = 1'b1;
            resend_due = 1'b0;
          end
          slot_valid = 1'b1;
          slot_request = 1'b1;
          slot_flit = {slot_entry.resend ? resend_kind(slot_entry.kind) : slot_entry.kind, RING_ID, slot_entry.addr,
                       slot_entry.data};
          host_unresolved++;
          sent_cycle[slot_entry.tag] = cycle;
          sent_kind[slot_entry.tag] = slot_flit[47:45];
        end else if (background_percent > 0 && random_range(0, 99) < background_percent) begin
          slot_valid = 1'b1;
          slot_flit = background_flit();
        end
      end
      ring_in_valid = slot_valid;
      ring_in_flit = slot_flit;
    end
  end

  always @(posedge clk_ring) begin
    sampled_reset = !ring_sync[1];
    ring_sync = {ring_sync[0], rst_ring_n};
    sampled_valid = slot_valid;
    sampled_request = slot_request;
    sampled_flit = slot_flit;
    sampled_entry = slot_entry;
  end

  always @(negedge clk_ring)
    if (ring_checks)
      ring_check();

  function automatic void withdraw_queue();
    while (send_queue.size() > 0) begin
      request_t entry;
      entry = send_queue.pop_front();
      result_state[entry.tag] = WITHDRAWN;
    end
  endfunction

  task automatic ring_issue(logic [2:0] kind, logic [6:0] addr, logic [31:0] data, bit check,
                            logic [31:0] expected, logic [31:0] mask, output int tag);
    request_t entry;
    entry.tag = next_tag;
    entry.kind = kind;
    entry.addr = addr;
    entry.data = kind == KIND_WRITE ? data : 32'd0;
    entry.check = check;
    entry.expected = expected;
    entry.mask = mask;
    entry.resets_at_take = 0;
    entry.window_at_take = 1'b0;
    entry.overrun_at_take = 1'b0;
    entry.resend = 1'b0;
    tag = next_tag;
    next_tag++;
    result_state[tag] = PENDING;
    send_queue.push_back(entry);
  endtask

  // The request just issued goes out as kind 6 or 7.
  function automatic void mark_resend();
    send_queue[send_queue.size() - 1].resend = 1'b1;
  endfunction

  task automatic ring_wait(int tag);
    int waited;
    waited = 0;
    while (result_state[tag] == PENDING) begin
      @(negedge clk_ring);
      waited++;
      if (waited > RESPONSE_TIMEOUT_RING_CYCLES)
        fatal($sformatf("no response to request %0d within %0d ring cycles", tag, RESPONSE_TIMEOUT_RING_CYCLES));
    end
  endtask

  task automatic wait_sent(int tag);
    int waited;
    waited = 0;
    while (!sent_cycle.exists(tag)) begin
      @(negedge clk_lane);
      waited++;
      if (waited > RESPONSE_TIMEOUT_RING_CYCLES * 10)
        fatal($sformatf("request %0d never left the host", tag));
    end
  endtask

  task automatic ring_drain();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || host_unresolved > 0) begin
      @(negedge clk_ring);
      waited++;
      if (waited > RESPONSE_TIMEOUT_RING_CYCLES)
        fatal($sformatf("%0d requests without response", host_unresolved));
    end
  endtask

  task automatic reg_write(logic [6:0] addr, logic [31:0] data);
    int tag;
    ring_issue(KIND_WRITE, addr, data, 1'b0, 32'd0, 32'd0, tag);
    ring_wait(tag);
    if (result_state[tag] != ANSWERED)
      fail($sformatf("write of %08h to %02h not acknowledged (outcome %0d)", data, addr, result_state[tag]));
  endtask

  task automatic reg_read(logic [6:0] addr, output logic [31:0] data);
    int tag;
    ring_issue(KIND_READ, addr, 32'd0, 1'b0, 32'd0, 32'd0, tag);
    ring_wait(tag);
    if (result_state[tag] != ANSWERED)
      fail($sformatf("read of %02h not answered (outcome %0d)", addr, result_state[tag]));
    data = result_data[tag];
  endtask

  task automatic reg_expect(logic [6:0] addr, logic [31:0] expected, logic [31:0] mask);
    int tag;
    ring_issue(KIND_READ, addr, 32'd0, 1'b1, expected, mask, tag);
    ring_wait(tag);
    if (result_state[tag] != ANSWERED)
      fail($sformatf("read of %02h not answered (outcome %0d)", addr, result_state[tag]));
  endtask

  // Retry through nacks and losses, for accesses close to a reset.
  task automatic reg_write_retry(logic [6:0] addr, logic [31:0] data);
    int tag;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_issue(KIND_WRITE, addr, data, 1'b0, 32'd0, 32'd0, tag);
      ring_wait(tag);
      if (result_state[tag] == ANSWERED)
        return;
      wait_ring_cycles(4);
    end
    fail($sformatf("write to %02h never acknowledged", addr));
  endtask

  task automatic reg_read_retry(logic [6:0] addr, output logic [31:0] data);
    int tag;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_issue(KIND_READ, addr, 32'd0, 1'b0, 32'd0, 32'd0, tag);
      ring_wait(tag);
      if (result_state[tag] == ANSWERED) begin
        data = result_data[tag];
        return;
      end
      wait_ring_cycles(4);
    end
    fail($sformatf("read of %02h never answered", addr));
    data = 32'd0;
  endtask

  task automatic check_tracked();
    logic [31:0] value;
    bit found;
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      if (!is_tracked(7'(a)))
        continue;
      reg_read(7'(a), value);
      found = 1'b0;
      for (int i = 0; i < tracked_count[a]; i++)
        if (value == tracked_value[a][i])
          found = 1'b1;
      if (!found)
        fail($sformatf("register %02h reads %08h, expected %08h%s", a, value, tracked_value[a][0],
                       tracked_count[a] > 1 ? " or a lost write" : ""));
      track_set(7'(a), value);
    end
  endtask

  // Snapshot access through the registers

  function automatic logic [31:0] select_word(logic [6:0] link, int copy, int word);
    return {13'd0, 3'(word), 6'd0, 2'(copy), 1'b0, link};
  endfunction

  task automatic snap_wait_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_SNAP_COMMAND, value);
      polls++;
    end while (value[0] && polls < POLL_LIMIT);
    if (value[0])
      fatal("snapshot command still busy");
  endtask

  task automatic snap_write_word(logic [6:0] link, int copy, int word, logic [63:0] data);
    reg_write(REG_SNAP_DATA_LO, data[31:0]);
    reg_write(REG_SNAP_DATA_HI, data[63:32]);
    reg_write(REG_SNAP_SELECT, select_word(link, copy, word));
    reg_write(REG_SNAP_COMMAND, COMMAND_WRITE);
    snap_wait_idle();
  endtask

  task automatic snap_read_word(logic [6:0] link, int copy, int word, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_SNAP_SELECT, select_word(link, copy, word));
    reg_write(REG_SNAP_COMMAND, COMMAND_READ);
    snap_wait_idle();
    reg_read(REG_SNAP_DATA_LO, low);
    reg_read(REG_SNAP_DATA_HI, high);
    track_set(REG_SNAP_DATA_LO, low);
    track_set(REG_SNAP_DATA_HI, high);
    data = {high, low};
  endtask

  task automatic snap_write(logic [6:0] link, int copy, snapshot_t snapshot);
    for (int w = 0; w < SNAP_WORDS; w++)
      snap_write_word(link, copy, w, snapshot[64 * w +: 64]);
  endtask

  task automatic snap_read(logic [6:0] link, int copy, output snapshot_t snapshot);
    logic [63:0] word;
    for (int w = 0; w < SNAP_WORDS; w++) begin
      snap_read_word(link, copy, w, word);
      snapshot[64 * w +: 64] = word;
    end
  endtask

  task automatic snap_read_count(logic [6:0] link, output int count);
    snapshot_t snapshot;
    logic [63:0] word;
    snapshot = '0;
    for (int w = SNAP_COUNT / 64; w <= (SNAP_COUNT + COUNT_W - 1) / 64; w++) begin
      snap_read_word(link, COPY_ACTIVE, w, word);
      snapshot[64 * w +: 64] = word;
    end
    count = count_field(snapshot);
  endtask

  task automatic snap_clear();
    reg_write(REG_SNAP_COMMAND, COMMAND_CLEAR);
    snap_wait_idle();
  endtask

  function automatic void compare_snapshot(string what, snapshot_t seen, snapshot_t expected);
    for (int w = 0; w < SNAP_WORDS; w++)
      if (seen[64 * w +: 64] !== expected[64 * w +: 64]) begin
        fail($sformatf("%s: word %0d reads %016h, expected %016h", what, w, seen[64 * w +: 64], expected[64 * w +: 64]));
        return;
      end
  endfunction

  function automatic snapshot_t make_snapshot(int taps [TAPS], int dc, int echo, int mean, int count, bit good,
                                              bit saturated, bit diverged);
    snapshot_t snapshot;
    snapshot = '0;
    for (int j = 0; j < TAPS; j++)
      snapshot[TAP_W * j +: TAP_W] = TAP_W'(taps[j]);
    snapshot[SNAP_DC +: 8] = 8'(dc);
    snapshot[SNAP_ECHO +: ECHO_W] = ECHO_W'(echo);
    snapshot[SNAP_MEAN +: MEAN_W] = MEAN_W'(mean);
    snapshot[SNAP_COUNT +: COUNT_W] = COUNT_W'(count);
    snapshot[SNAP_GOOD] = good;
    snapshot[SNAP_SATURATED] = saturated;
    snapshot[SNAP_DIVERGED] = diverged;
    return snapshot;
  endfunction

  function automatic snapshot_t cleared_snapshot();
    int taps [TAPS];
    for (int j = 0; j < TAPS; j++)
      taps[j] = 0;
    return make_snapshot(taps, 0, TAPS - 1, CLEARED_MEAN, 0, 1'b1, 1'b0, 1'b0);
  endfunction

  // A few strong taps so that every echo term moves decisions.
  function automatic snapshot_t echo_snapshot(int dc, int echo, bit diverged);
    int taps [TAPS];
    for (int j = 0; j < TAPS; j++)
      taps[j] = random_range(-700, 700);
    taps[0] = random_range(1500, 2500);
    taps[TAPS / 3] = -random_range(1000, 2000);
    taps[TAPS - 1] = random_range(800, 1600);
    return make_snapshot(taps, dc, echo, random_range(0, 4095), random_range(0, 100), 1'b1, 1'b0, diverged);
  endfunction

  task automatic wait_lane_quiet();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status[STATUS_SAVE_OWED] || status[STATUS_RESTORE_PENDING]) && polls < POLL_LIMIT);
    if (status[STATUS_SAVE_OWED] || status[STATUS_RESTORE_PENDING])
      fail("save or restore still pending");
  endtask

  // The next lane_drive falls in a phase-0 cycle.
  task automatic align_phase0();
    lane_idle(1);
    while ((cycle + 1 - lane_phase0_cycle) % 4 != 0)
      lane_idle(1);
  endtask

  // Vector runs from the reference model

  typedef struct {
    bit load;
    logic [6:0] link;
    bit receive;
    bit train;
    bit transmit;
    logic [31:0] symbols;
    logic [127:0] samples;
  } stimulus_t;

  // Register accesses that a case makes while its stimulus runs, and for each write whose landing edge matters the
  // model's outcome at every clk_qtr edge that it can land on.
  typedef struct {
    bit write;
    int line;
    logic [6:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int earliest;
    int latest;
    bit swept;
    int tag;
  } access_t;

  typedef struct {
    int write;
    string kind;
    logic [6:0] link;
  } landing_t;

  typedef struct {
    int write;
    int number;
    int low;
    int high;
    int first;
    int last;
  } outcome_t;

  typedef struct {
    int write;
    int number;
    int line;
    logic [31:0] data;
  } outcome_decision_t;

  typedef struct {
    int write;
    int number;
    int copy;
    int word;
    logic [63:0] data;
  } outcome_word_t;

  typedef struct {
    string kind;
    int update;
  } needed_t;

  access_t accesses [$];
  landing_t landings [$];
  outcome_t outcomes [$];
  outcome_decision_t outcome_decisions [$];
  outcome_word_t outcome_words [$];
  needed_t needed [$];

  task automatic read_lines(string path, output bit found, ref string lines [$]);
    int file;
    int status;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    found = file != 0;
    if (!found)
      return;
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status == 0)
        break;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                || line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#")
        continue;
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  // The accesses and landings files are optional, and a case without them makes no access while it runs.
  task automatic read_accesses(string directory);
    string lines [$];
    bit found;
    accesses.delete();
    read_lines({directory, "/writes.txt"}, found, lines);
    foreach (lines[i]) begin
      access_t entry;
      string operation;
      logic [31:0] addr;
      int fields;
      entry.tag = -1;
      entry.earliest = -1;
      entry.latest = -1;
      entry.swept = 1'b0;
      entry.mask = '1;
      fields = $sscanf(lines[i], "%s", operation);
      entry.write = operation == "W";
      if (entry.write)
        fields = $sscanf(lines[i], "%s %d %h %h %d %d %d", operation, entry.line, addr, entry.data, entry.earliest,
                         entry.latest, entry.swept);
      else if (operation == "R")
        fields = $sscanf(lines[i], "%s %d %h %h %h", operation, entry.line, addr, entry.data, entry.mask);
      if (fields != (entry.write ? 7 : 5) || (accesses.size() > 0 && entry.line < accesses[$].line))
        fatal($sformatf("writes line %0d unreadable or out of order: %s", i, lines[i]));
      entry.addr = addr[6:0];
      accesses.push_back(entry);
    end
  endtask

  task automatic read_landings(string directory);
    string lines [$];
    bit found;
    landings.delete();
    outcomes.delete();
    outcome_decisions.delete();
    outcome_words.delete();
    needed.delete();
    read_lines({directory, "/landings.txt"}, found, lines);
    foreach (lines[i]) begin
      string operation;
      logic [31:0] value;
      landing_t landing;
      outcome_t outcome;
      outcome_decision_t decision;
      outcome_word_t word;
      needed_t update;
      int fields;
      fields = $sscanf(lines[i], "%s", operation);
      case (operation)
        "A": begin
          fields = $sscanf(lines[i], "%s %d %s %h", operation, landing.write, landing.kind, value) == 4;
          landing.link = value[6:0];
          landings.push_back(landing);
        end
        "C": begin
          fields = $sscanf(lines[i], "%s %d %d %d %d %d %d", operation, outcome.write, outcome.number, outcome.low,
                           outcome.high, outcome.first, outcome.last) == 7;
          outcomes.push_back(outcome);
        end
        "D": begin
          fields = $sscanf(lines[i], "%s %d %d %d %h", operation, decision.write, decision.number, decision.line,
                           decision.data) == 5;
          outcome_decisions.push_back(decision);
        end
        "S": begin
          fields = $sscanf(lines[i], "%s %d %d %d %d %h", operation, word.write, word.number, word.copy, word.word,
                           word.data) == 6;
          outcome_words.push_back(word);
        end
        "N": begin
          fields = $sscanf(lines[i], "%s %s %d", operation, update.kind, update.update) == 3;
          needed.push_back(update);
        end
        default: fields = 0;
      endcase
      if (fields != 1)
        fatal($sformatf("landings line %0d unreadable: %s", i, lines[i]));
    end
  endtask

  // A swept write is one whose outcomes landings.txt gives, edge by edge.
  function automatic void check_swept(string name);
    int write;
    bit listed;
    write = 0;
    foreach (accesses[i]) begin
      if (!accesses[i].write)
        continue;
      listed = 1'b0;
      foreach (landings[l])
        if (landings[l].write == write)
          listed = 1'b1;
      if (accesses[i].swept != listed)
        fatal($sformatf("%s: write %0d at line %0d is swept %0d, but listed %0d in landings.txt", name, write,
                        accesses[i].line, accesses[i].swept, listed));
      write++;
    end
  endfunction

  // A bound on a write's send or acknowledge holds its landing edge where the case needs it.
  function automatic void check_accesses(string name, longint start);
    foreach (accesses[i]) begin
      int tag;
      longint sent;
      longint done;
      tag = accesses[i].tag;
      if (result_state[tag] != ANSWERED) begin
        fail($sformatf("%s: access to %02h at line %0d not answered (outcome %0d)", name, accesses[i].addr,
                       accesses[i].line, result_state[tag]));
        continue;
      end
      sent = sent_cycle[tag] - start;
      done = done_cycle[tag] - start;
      if (accesses[i].write && accesses[i].earliest >= 0 && sent < accesses[i].earliest)
        fail($sformatf("%s: write of %08h to %02h sent at line %0d, before line %0d", name, accesses[i].data,
                       accesses[i].addr, sent, accesses[i].earliest));
      if (accesses[i].write && accesses[i].latest >= 0 && done > accesses[i].latest)
        fail($sformatf("%s: write of %08h to %02h acknowledged at line %0d, after line %0d", name, accesses[i].data,
                       accesses[i].addr, done, accesses[i].latest));
    end
  endfunction

  // Each write whose landing edge matters must give exactly one of the model's outcomes, at an edge between its send
  // and its acknowledge, and the writes together must give every first update that the case lists as needed.
  task automatic check_landings(string name, longint start);
    int tags [$];
    string hit_kind [$];
    int hit_low [$];
    int hit_high [$];

    foreach (accesses[i])
      if (accesses[i].write)
        tags.push_back(accesses[i].tag);
    foreach (landings[i]) begin
      int write;
      int tag;
      longint sent;
      longint done;
      int mismatches [int];
      logic [63:0] seen [int];
      int given;
      int matched;
      int nearest;
      outcome_t landed;

      write = landings[i].write;
      if (write >= tags.size())
        fatal($sformatf("%s: landing of write %0d, which the case does not make", name, write));
      tag = tags[write];
      sent = sent_cycle[tag] - start;
      done = done_cycle[tag] - start;
      mismatches.delete();
      seen.delete();
      foreach (outcomes[o])
        if (outcomes[o].write == write)
          mismatches[outcomes[o].number] = 0;
      foreach (outcome_decisions[d])
        if (outcome_decisions[d].write == write
            && capture_dec[outcome_decisions[d].line + rx_latency] !== outcome_decisions[d].data)
          mismatches[outcome_decisions[d].number]++;
      foreach (outcome_words[w])
        if (outcome_words[w].write == write) begin
          int key;
          logic [63:0] data;
          key = outcome_words[w].copy * 8 + outcome_words[w].word;
          if (!seen.exists(key)) begin
            snap_read_word(landings[i].link, outcome_words[w].copy, outcome_words[w].word, data);
            seen[key] = data;
          end
          if (seen[key] !== outcome_words[w].data)
            mismatches[outcome_words[w].number]++;
        end

      given = 0;
      matched = -1;
      nearest = -1;
      foreach (mismatches[number]) begin
        if (mismatches[number] == 0) begin
          given++;
          matched = number;
        end
        if (nearest < 0 || mismatches[number] < mismatches[nearest])
          nearest = number;
      end
      if (given != 1) begin
        fail($sformatf("%s: %s write %0d, sent at line %0d, gives %0d landing outcomes, the nearest %0d words off",
                       name, landings[i].kind, write, sent, given, nearest < 0 ? -1 : mismatches[nearest]));
        continue;
      end
      foreach (outcomes[o])
        if (outcomes[o].write == write && outcomes[o].number == matched)
          landed = outcomes[o];
      if (landed.first > done || landed.last < sent)
        fail($sformatf("%s: %s write %0d landed on lines %0d to %0d, but was sent at line %0d and answered at %0d",
                       name, landings[i].kind, write, landed.first, landed.last, sent, done));
      note($sformatf("%s: %s write %0d landed on lines %0d to %0d, first update with the new value %0d to %0d",
                     name, landings[i].kind, write, landed.first, landed.last, landed.low, landed.high));
      hit_kind.push_back(landings[i].kind);
      hit_low.push_back(landed.low);
      hit_high.push_back(landed.high);
    end

    foreach (needed[n]) begin
      bit seen_update;
      seen_update = 1'b0;
      foreach (hit_kind[h])
        if (hit_kind[h] == needed[n].kind && hit_low[h] <= needed[n].update && needed[n].update <= hit_high[h])
          seen_update = 1'b1;
      if (!seen_update)
        fail($sformatf("%s: no %s write landed so that update %0d was the first with the new value", name,
                       needed[n].kind, needed[n].update));
    end
  endtask

  task automatic run_vectors(string name, bit workload);
    string directory;
    string lines [$];
    bit found;
    stimulus_t stimulus [$];
    logic [31:0] expected_words [];
    bit checked [];
    int matching [$];
    longint start;
    int length;
    int next_access;
    int tag;

    directory = {case_root, "/", name};
    quiet_idle = 1'b1;
    model_track = 1'b0;
    model_known = 1'b0;

    // stimulus
    read_lines({directory, "/stimulus.txt"}, found, lines);
    if (!found)
      fatal({"missing ", directory, "/stimulus.txt"});
    foreach (lines[i]) begin
      stimulus_t entry;
      logic [3:0] load;
      logic [7:0] link;
      logic [3:0] receive;
      logic [3:0] train;
      logic [3:0] transmit;
      if ($sscanf(lines[i], "%h %h %h %h %h %h %h", load, link, receive, train, transmit, entry.symbols,
                  entry.samples) != 7)
        fatal($sformatf("stimulus line %0d unreadable: %s", i, lines[i]));
      entry.load = load[0];
      entry.link = link[6:0];
      entry.receive = receive[0];
      entry.train = train[0];
      entry.transmit = transmit[0];
      stimulus.push_back(entry);
    end
    length = stimulus.size();

    read_accesses(directory);
    read_landings(directory);
    check_swept(name);

    // setup through the ring
    read_lines({directory, "/setup.txt"}, found, lines);
    if (!found)
      fatal({"missing ", directory, "/setup.txt"});
    foreach (lines[i]) begin
      string operation;
      logic [31:0] addr;
      logic [31:0] data;
      if ($sscanf(lines[i], "%s %h %h", operation, addr, data) != 3 || operation != "W")
        fatal($sformatf("setup line %0d unreadable: %s", i, lines[i]));
      reg_write(addr[6:0], data);
      if (addr[6:0] == REG_SNAP_COMMAND)
        snap_wait_idle();
    end

    align_phase0();
    start = cycle + 1;
    capture_length = length + RX_LATENCY_LIMIT + TX_LATENCY_LIMIT + 8;
    capture_dec = new[capture_length];
    capture_dec_valid = new[capture_length];
    capture_dac_valid = new[capture_length];
    capture_start = start;

    next_access = 0;
    foreach (stimulus[n]) begin
      lane_drive(stimulus[n].load, stimulus[n].link, stimulus[n].receive, stimulus[n].train, stimulus[n].transmit,
                 stimulus[n].symbols, stimulus[n].samples);
      while (next_access < accesses.size() && accesses[next_access].line <= n) begin
        if (accesses[next_access].write)
          ring_issue(KIND_WRITE, accesses[next_access].addr, accesses[next_access].data, 1'b0, 32'd0, 32'd0, tag);
        else
          ring_issue(KIND_READ, accesses[next_access].addr, 32'd0, 1'b1, accesses[next_access].data,
                     accesses[next_access].mask, tag);
        accesses[next_access].tag = tag;
        next_access++;
      end
    end
    if (next_access < accesses.size())
      fatal($sformatf("%s: an access is made after the last stimulus line", name));
    lane_idle(capture_length - length + 4);
    capture_start = -1;
    if (accesses.size() > 0) begin
      ring_drain();
      check_accesses(name, start);
    end

    // decisions for each assumed adaptation latency
    if (rx_latency <= 0)
      fatal("no receive word reached dec_valid, so the decisions cannot be aligned");
    for (int latency = 4; latency <= 8; latency++) begin
      int mismatches;
      int first;
      read_lines({directory, $sformatf("/decisions_L%0d.txt", latency)}, found, lines);
      if (!found) begin
        if (latency == ADAPT_LATENCY_DESIGN)
          fatal({"missing ", directory, $sformatf("/decisions_L%0d.txt", latency)});
        continue;
      end
      if (lines.size() != length)
        fatal($sformatf("decisions_L%0d has %0d lines for %0d stimulus lines", latency, lines.size(), length));
      mismatches = 0;
      first = -1;
      expected_words = new[length];
      checked = new[length];
      foreach (lines[n]) begin
        logic [3:0] flag;
        if ($sscanf(lines[n], "%h %h", flag, expected_words[n]) != 2)
          fatal($sformatf("decisions_L%0d line %0d unreadable", latency, n));
        checked[n] = flag[0];
        if (checked[n] && capture_dec[n + rx_latency] !== expected_words[n]) begin
          mismatches++;
          if (first < 0)
            first = n;
        end
      end
      if (mismatches == 0)
        matching.push_back(latency);
      if (latency == ADAPT_LATENCY_DESIGN && mismatches != 0)
        fail($sformatf("%s: %0d decision words differ from the model, first word %0d (lane cycle %0d): %08h, expected %08h",
                       name, mismatches, first, start + first + rx_latency, capture_dec[first + rx_latency],
                       expected_words[first]));
      note($sformatf("%s: decisions_L%0d %0d words differ", name, latency, mismatches));
    end

    // snapshots left by the scenario
    lane_idle(64);
    wait_lane_quiet();
    read_lines({directory, "/snapshots.txt"}, found, lines);
    if (!found)
      fatal({"missing ", directory, "/snapshots.txt"});
    foreach (lines[i]) begin
      logic [31:0] link;
      logic [31:0] copy;
      logic [31:0] word;
      logic [63:0] expected;
      logic [63:0] seen;
      if ($sscanf(lines[i], "%h %h %h %h", link, copy, word, expected) != 4)
        fatal($sformatf("snapshots line %0d unreadable: %s", i, lines[i]));
      snap_read_word(link[6:0], int'(copy), int'(word), seen);
      if (seen !== expected)
        fail($sformatf("%s: snapshot link %0d copy %0d word %0d reads %016h, expected %016h", name, link, copy, word,
                       seen, expected));
    end

    if (landings.size() > 0)
      check_landings(name, start);

    // sticky status and last save
    read_lines({directory, "/registers.txt"}, found, lines);
    if (!found)
      fatal({"missing ", directory, "/registers.txt"});
    foreach (lines[i]) begin
      string operation;
      logic [31:0] addr;
      logic [31:0] expected;
      logic [31:0] mask;
      logic [31:0] seen;
      if ($sscanf(lines[i], "%s %h %h %h", operation, addr, expected, mask) != 4 || operation != "R")
        fatal($sformatf("registers line %0d unreadable: %s", i, lines[i]));
      reg_read(addr[6:0], seen);
      if (((seen ^ expected) & mask) != 0)
        fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", name, addr, seen, expected,
                       mask));
    end

    if (workload)
      report_figures(stimulus, matching);
  endtask

  // Throughput over the longest burst each way, latencies as measured at the ports.
  task automatic report_figures(ref stimulus_t stimulus [$], ref int matching [$]);
    int rx_start;
    int rx_length;
    int tx_start;
    int tx_length;
    int run_start;
    int valid_words;
    real rx_rate;
    real tx_rate;

    rx_length = 0;
    tx_length = 0;
    run_start = -1;
    foreach (stimulus[n]) begin
      if (stimulus[n].receive && (n == 0 || !stimulus[n - 1].receive))
        run_start = n;
      if (stimulus[n].receive && n - run_start + 1 > rx_length) begin
        rx_start = run_start;
        rx_length = n - run_start + 1;
      end
    end
    run_start = -1;
    foreach (stimulus[n]) begin
      if (stimulus[n].transmit && (n == 0 || !stimulus[n - 1].transmit))
        run_start = n;
      if (stimulus[n].transmit && n - run_start + 1 > tx_length) begin
        tx_start = run_start;
        tx_length = n - run_start + 1;
      end
    end
    if (rx_length == 0 || tx_length == 0 || tx_latency <= 0)
      fatal("the workload needs a receive burst and a transmit burst");

    valid_words = 0;
    for (int n = 0; n < rx_length; n++)
      if (capture_dec_valid[rx_start + n + rx_latency])
        valid_words++;
    rx_rate = real'(SLICES * valid_words) / real'(rx_length);
    valid_words = 0;
    for (int n = 0; n < tx_length; n++)
      if (capture_dac_valid[tx_start + n + tx_latency])
        valid_words++;
    tx_rate = real'(SLICES * valid_words) / real'(tx_length);

    $display("FIGURE rx_symbols_per_cycle %0.2f", rx_rate);
    $display("FIGURE tx_symbols_per_cycle %0.2f", tx_rate);
    $display("FIGURE rx_latency_cycles %0d", rx_latency);
    $display("FIGURE tx_latency_cycles %0d", tx_latency);
    if (rx_rate < 16.0)
      fail($sformatf("receive throughput %0.2f symbols per cycle", rx_rate));
    if (tx_rate < 16.0)
      fail($sformatf("transmit throughput %0.2f symbols per cycle", tx_rate));
    if (rx_latency > RX_LATENCY_LIMIT)
      fail($sformatf("receive latency %0d cycles", rx_latency));
    if (tx_latency > TX_LATENCY_LIMIT)
      fail($sformatf("transmit latency %0d cycles", tx_latency));

    if (matching.size() == 0)
      fail("no decisions file matches, so the adaptation latency is unknown");
    else if (matching.size() > 1)
      fail($sformatf("%0d decisions files match, so the workload does not resolve the adaptation latency",
                     matching.size()));
    else begin
      $display("FIGURE adapt_latency_cycles %0d", matching[0]);
      if (matching[0] > ADAPT_LATENCY_LIMIT)
        fail($sformatf("adaptation latency %0d cycles", matching[0]));
    end
  endtask

  // Traffic generators

  bit stop_lane_traffic = 1'b0;
  bit stop_ring_traffic = 1'b0;

  // Bursts that keep the canceller state as the model has it: no loads, no training. Each burst after the first
  // has no restore of its own and is late, which changes nothing here.
  task automatic lane_echo_traffic(int cycles);
    longint stop_cycle;
    stop_cycle = cycle + cycles;
    while (cycle < stop_cycle) begin
      lane_transmit(random_range(4, 40));
      lane_idle(random_range(1, 4));
      lane_receive(random_range(4, 40), 0);
      lane_idle(random_range(1, 4));
    end
  endtask

  task automatic lane_random_traffic(int cycles);
    int remaining;
    int mode;
    int train_left;
    remaining = 0;
    mode = 0;
    train_left = 0;
    for (int n = 0; n < cycles && !stop_lane_traffic; n++) begin
      if (remaining == 0) begin
        mode = random_range(0, 4);
        case (mode)
          0: remaining = random_range(1, 40);
          1: remaining = random_range(3, 40);
          2: begin
            remaining = random_range(2, 40);
            train_left = random_range(0, remaining);
          end
          default: remaining = random_range(1, 24);
        endcase
      end
      case (mode)
        0: lane_drive(1'b0, 7'(random_word()), 1'b0, 1'b0, 1'b1, random_word(), random_samples());
        1: lane_drive(remaining == 1, 7'(random_range(8, 15)), 1'b0, 1'b0, 1'b0, random_word(), random_samples());
        2: begin
          lane_drive(1'b0, 7'(random_word()), 1'b1, train_left > 0, 1'b0, random_word(), random_samples());
          if (train_left > 0)
            train_left--;
        end
        default: lane_drive(1'b0, 7'(random_word()), 1'b0, 1'b0, 1'b0, random_word(), random_samples());
      endcase
      remaining--;
    end
    lane_idle(1);
  endtask

  function automatic logic [6:0] random_unused_addr();
    return 7'(random_range(32, 127));
  endfunction

  function automatic bit address_in_flight(logic [6:0] addr);
    foreach (send_queue[i])
      if (send_queue[i].addr == addr)
        return 1'b1;
    foreach (outstanding[i])
      if (outstanding[i].addr == addr)
        return 1'b1;
    return (slot_request && slot_entry.addr == addr) || (sampled_request && sampled_entry.addr == addr);
  endfunction

  // Ring requests until stopped, then every outcome collected. Across a lane reset a nack in a request's own slot
  // and a nack of an older request look alike, so requests in flight never share an address.
  task automatic ring_random_traffic(bit include_levels);
    int tags [$];
    logic [6:0] addr;
    logic [2:0] kind;
    int tag;
    while (!stop_ring_traffic) begin
      kind = random_range(0, 1) == 0 ? KIND_READ : KIND_WRITE;
      case (random_range(0, 7))
        0: addr = REG_QUALITY;
        1: addr = REG_SNAP_DATA_LO;
        2: addr = REG_SNAP_DATA_HI;
        3: addr = REG_SNAP_SELECT;
        4: addr = REG_CONTROL;
        5: addr = include_levels ? REG_SLICER : REG_QUALITY;
        6: begin
          addr = REG_LANE_INFO;
          kind = KIND_READ;
        end
        default: addr = random_unused_addr();
      endcase
      while (address_in_flight(addr)) begin
        addr = random_unused_addr();
        kind = random_range(0, 1) == 0 ? KIND_READ : KIND_WRITE;
      end
      if (addr == REG_LANE_INFO)
        ring_issue(kind, addr, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
      else if (addr >= 7'h20)
        ring_issue(kind, addr, random_word(), kind == KIND_READ, 32'd0, '1, tag);
      else
        ring_issue(kind, addr, random_word(), 1'b0, 32'd0, 32'd0, tag);
      tags.push_back(tag);
      while (send_queue.size() > 2 && !stop_ring_traffic)
        @(negedge clk_ring);
      wait_ring_cycles(random_range(0, 3));
    end
    foreach (tags[i])
      ring_wait(tags[i]);
  endtask

  task automatic check_tracked_one(logic [6:0] addr);
    logic [31:0] value;
    bit found;
    reg_read(addr, value);
    found = 1'b0;
    for (int i = 0; i < tracked_count[addr]; i++)
      if (value == tracked_value[addr][i])
        found = 1'b1;
    if (!found)
      fail($sformatf("register %02h reads %08h, expected %08h%s", addr, value, tracked_value[addr][0],
                     tracked_count[addr] > 1 ? " or a lost write" : ""));
    track_set(addr, value);
  endtask

  // Lane reset in mid ring traffic, swept over the clk_ring phase

  task automatic unused_traffic(int count, ref int tags [$]);
    int tag;
    logic [2:0] kind;
    for (int n = 0; n < count; n++) begin
      kind = random_range(0, 1) == 0 ? KIND_READ : KIND_WRITE;
      // Addresses rotate through 96 unused ones, so every request in flight has its own.
      ring_issue(kind, 7'(32 + (next_tag % 96)), random_word(), kind == KIND_READ, 32'd0, '1, tag);
      tags.push_back(tag);
    end
  endtask

  task automatic test_ring_reset();
    int tags [$];
    int nacked;
    int answered;
    background_percent = 20;
    nacked = 0;
    answered = 0;
    for (int iteration = 0; iteration < 30; iteration++) begin
      int offset;
      int length;
      offset = 20 + iteration * 11;
      case (iteration % 3)
        0: length = LANE_RESET_MIN_CYCLES;
        1: length = 8;
        default: length = 45;
      endcase
      tags.delete();
      @(posedge clk_ring);
      unused_traffic(48, tags);
      repeat (offset) @(negedge clk_lane);
      lane_reset_pulse(length);
      foreach (tags[i]) begin
        ring_wait(tags[i]);
        if (result_state[tags[i]] == ANSWERED)
          answered++;
        else if (result_state[tags[i]] == NACKED)
          nacked++;
        else
          fail($sformatf("request %0d lost across a lane reset", tags[i]));
      end
      ring_drain();
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      reg_expect(REG_LANE_INFO, LANE_INFO_VALUE, '1);
      reg_expect(REG_QUALITY, QUALITY_RESET, '1);
    end
    note($sformatf("%0d requests answered and %0d nacked across 30 lane resets", answered, nacked));
    if (nacked == 0)
      fail("no request was nacked across the lane resets");
  endtask

  // Lane reset with the response FIFO part-way round and one write outstanding

  task automatic test_reset_pointer();
    int tag;
    int trip;
    int answered;
    int nacked;
    int taken;

    background_percent = 0;
    ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
    ring_wait(tag);
    trip = int'(done_cycle[tag] - sent_cycle[tag]);
    answered = 0;
    nacked = 0;
    for (int offset = 0; offset <= trip; offset += 2) begin
      int ahead;
      ahead = 1 + (offset / 2) % 7;

      // Pointers start from zero after a lane reset, and each answered read moves both FIFOs on by one.
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      ring_drain();
      taken = 0;
      while (taken < ahead) begin
        ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
        ring_wait(tag);
        if (result_state[tag] == ANSWERED)
          taken++;
      end

      // the write, with the lane reset at a stepped lane cycle after it left the host
      ring_issue(KIND_WRITE, REG_QUALITY, 32'h0000_0500 + 32'(offset), 1'b0, 32'd0, 32'd0, tag);
      wait_sent(tag);
      while (cycle + 1 < sent_cycle[tag] + offset)
        @(negedge clk_lane);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      ring_wait(tag);
      if (result_state[tag] == NACKED)
        nacked++;
      else if (result_state[tag] == ANSWERED)
        answered++;
      else
        fail($sformatf("write outstanding at a lane reset with %0d responses sent before it has outcome %0d",
                       ahead, result_state[tag]));
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      ring_drain();
      reg_expect(REG_LANE_INFO, LANE_INFO_VALUE, '1);
      check_tracked_one(REG_QUALITY);
    end
    note($sformatf("write at a lane reset with the response pointer off zero: %0d acknowledged, %0d nacked",
                   answered, nacked));
    if (nacked == 0)
      fail("no write was outstanding in the lane at its lane reset");
  endtask

  // A lane reset with nothing outstanding and no request during it, met by a host that did not see it

  task automatic test_reset_nack();
    int tag;
    bit nacked;
    int nacks_before;
    string what;
    logic [31:0] written;

    background_percent = 0;
    nacks_before = nack_count;
    for (int round = 0; round < 2; round++) begin
      written = 32'h0000_0A00 + 32'(round);
      reg_write(REG_QUALITY, written);
      reg_expect(REG_QUALITY, written, '1);
      ring_drain();

      host_knows_resets = 1'b0;
      lane_reset_pulse(round == 0 ? LANE_RESET_MIN_CYCLES : 45);
      wait_ring_cycles(2 * LANE_RECOVERY_RING_CYCLES);

      // A plain request, a read and then a write, is nacked in its own slot and has no effect.
      if (round == 0)
        ring_issue(KIND_READ, REG_QUALITY, 32'd0, 1'b0, 32'd0, 32'd0, tag);
      else
        ring_issue(KIND_WRITE, REG_QUALITY, 32'h0000_0777, 1'b0, 32'd0, 32'd0, tag);
      ring_wait(tag);
      if (sent_kind[tag] != (round == 0 ? KIND_READ : KIND_WRITE))
        fail("bench: the first request after the lane reset did not leave as a plain request");
      nacked = result_state[tag] == NACKED;
      what = round == 0 ? "read" : "write";
      if (!nacked)
        fail($sformatf("plain %s of QUALITY after a lane reset with nothing outstanding was answered, expected a nack",
                       what));

      // The resend is taken, and the write acknowledged before the reset is undone.
      ring_issue(KIND_READ, REG_QUALITY, 32'd0, 1'b0, 32'd0, 32'd0, tag);
      ring_wait(tag);
      if (nacked && sent_kind[tag] != KIND_READ_RESEND)
        fail("bench: the read after the nack did not leave as kind 6");
      if (result_state[tag] != ANSWERED)
        fail($sformatf("read of kind 6 after the nack not answered (outcome %0d)", result_state[tag]));
      else if (result_data[tag] != QUALITY_RESET)
        fail($sformatf("QUALITY reads %08h after the lane reset and the nack, expected its reset value %08h (%08h before)",
                       result_data[tag], QUALITY_RESET, written));
      host_knows_resets = 1'b1;
      reg_expect(REG_QUALITY, QUALITY_RESET, '1);
      reg_expect(REG_LANE_INFO, LANE_INFO_VALUE, '1);
    end
    if (nack_count - nacks_before != 2)
      fail($sformatf("%0d nacks in two lane resets with nothing outstanding, expected one each",
                     nack_count - nacks_before));
  endtask

  // A lane reset that overlaps a ring reset or its FIFO handshake, met by a host that did not see either. Both
  // times count from the fall of rst_ring_n.

  task automatic overlap_round(int ring_cycles, real lane_fall, real lane_rise, ref int taken);
    realtime ring_fall;
    real fell;
    real rose;
    int lane_cycles;
    string what;

    reg_write(REG_QUALITY, 32'h0000_0100);
    ring_drain();
    host_knows_resets = 1'b0;

    // ring_reset_pulse drives the pin 0.35 of a period after the clk_ring edge that it waits for.
    @(posedge clk_ring);
    ring_fall = $realtime + 2.35 * RING_PERIOD_NS;
    lane_cycles = int'($ceil((lane_rise - lane_fall) / period_ns));
    fork
      begin
        @(posedge clk_ring);
        ring_reset_pulse(ring_cycles);
        ring_resume_first_cycle();
      end
      begin
        #(ring_fall + lane_fall - $realtime);
        lane_reset_pulse(lane_cycles);
      end
    join
    rose = lane_release_time - ring_fall;
    fell = rose - lane_cycles * period_ns;
    what = $sformatf("rst_lane_n low from %0.1f to %0.1f ns against rst_ring_n low from 0 to %0.1f ns", fell, rose,
                     ring_release_time - ring_fall);

    #(lane_release_time + 1500.0 - $realtime);
    quality_probe(what, 1'b1, taken);
    host_knows_resets = 1'b1;
  endtask

  // A plain read of QUALITY from a host that saw no reset. After a lane reset it is nacked in its own slot, and
  // its resend reads the reset value. Without one it reads 0x100, the value written before.
  task automatic quality_probe(string what, bit lane_reset, ref int taken);
    int tag;
    bit nacked;

    ring_issue(KIND_READ, REG_QUALITY, 32'd0, 1'b0, 32'd0, 32'd0, tag);
    ring_wait(tag);
    if (sent_kind[tag] != KIND_READ)
      fail("bench: the first request after the resets did not leave as a plain request");
    nacked = result_state[tag] == NACKED;
    if (!lane_reset) begin
      if (nacked)
        fail($sformatf("plain read of QUALITY 1.5 us after %s was nacked, expected 00000100", what));
      else if (result_state[tag] != ANSWERED || result_data[tag] != 32'h0000_0100)
        fail($sformatf("plain read of QUALITY 1.5 us after %s gave %08h (outcome %0d), expected 00000100", what,
                       result_data[tag], result_state[tag]));
      return;
    end
    if (!nacked) begin
      taken++;
      fail($sformatf("plain read of QUALITY 1.5 us after %s was answered with %08h, expected a nack", what,
                     result_data[tag]));
    end else if (done_cycle[tag] - sent_cycle[tag] > 2 * longint'(RING_PERIOD_NS / period_ns)) begin
      fail($sformatf("plain read of QUALITY after %s nacked %0d lane cycles after it left, not in its own slot", what,
                     done_cycle[tag] - sent_cycle[tag]));
    end
    ring_issue(KIND_READ, REG_QUALITY, 32'd0, 1'b0, 32'd0, 32'd0, tag);
    ring_wait(tag);
    if (nacked && sent_kind[tag] != KIND_READ_RESEND)
      fail("bench: the read after the nack did not leave as kind 6");
    if (result_state[tag] != ANSWERED)
      fail($sformatf("resent read of QUALITY after %s not answered (outcome %0d)", what, result_state[tag]));
    else if (result_data[tag] != QUALITY_RESET)
      fail($sformatf("QUALITY reads %08h after %s, expected its reset value %08h", result_data[tag], what,
                     QUALITY_RESET));
  endtask

  task automatic test_reset_overlap();
    int taken;
    int rounds;
    int ring_cycles;
    real lane_fall;
    real lane_rise;
    real leads [6];
    real rises [6];

    background_percent = 0;
    taken = 0;
    rounds = 0;

    // Lane reset of the minimum length falling inside the ring reset, at its end and inside the handshake
    for (int long_ring = 0; long_ring < 2; long_ring++) begin
      ring_cycles = long_ring ? 12 : RING_RESET_MIN_CYCLES;
      for (int offset = 0; offset <= (long_ring ? 152 : 64); offset += 8) begin
        lane_fall = real'(offset);
        overlap_round(ring_cycles, lane_fall, lane_fall + LANE_RESET_MIN_CYCLES * period_ns, taken);
        rounds++;
      end
    end
    lane_fall = RING_RESET_MIN_CYCLES * RING_PERIOD_NS + 25.0;
    overlap_round(RING_RESET_MIN_CYCLES, lane_fall, lane_fall + LANE_RESET_MIN_CYCLES * period_ns, taken);
    rounds++;

    // Lane reset falling first and rising after the ring reset
    leads = '{0.0, 4.0, 9.0, 13.0, 17.0, 20.0};
    rises = '{1.0, 120.0, 25.0, 60.0, 2.0, 90.0};
    foreach (leads[i]) begin
      lane_fall = -leads[i];
      lane_rise = RING_RESET_MIN_CYCLES * RING_PERIOD_NS + rises[i];
      overlap_round(RING_RESET_MIN_CYCLES, lane_fall, lane_rise, taken);
      rounds++;
    end
    note($sformatf("%0d of %0d plain reads taken after a lane reset that overlapped a ring reset", taken, rounds));
  endtask

  // A ring reset that meets the end of a lane reset's recovery or comes after it, before the host's next request,
  // and a ring reset alone. The ring pin falls a set time after rst_lane_n rises, off the clk_ring edges.

  task automatic after_recovery_round(bit lane_reset, real ring_delay, ref int taken);
    string what;

    reg_write(REG_QUALITY, 32'h0000_0100);
    ring_drain();
    host_knows_resets = 1'b0;
    what = "a ring reset alone";
    if (lane_reset) begin
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      #(lane_release_time + ring_delay - $realtime);
      what = $sformatf("a ring reset falling %0.0f ns after the rise of rst_lane_n", ring_delay);
    end else begin
      wait_ring_cycles(4);
      #(RING_PERIOD_NS * 0.35);
    end
    ring_pin_fall();
    #(RING_RESET_MIN_CYCLES * RING_PERIOD_NS);
    ring_pin_rise();
    ring_resume_first_cycle();
    #(ring_release_time + 1500.0 - $realtime);
    quality_probe(what, lane_reset, taken);
    host_knows_resets = 1'b1;
  endtask

  task automatic test_reset_after_recovery();
    real delays [9];
    int taken;

    background_percent = 0;
    taken = 0;
    after_recovery_round(1'b0, 0.0, taken);
    delays = '{90.0, 100.0, 108.0, 112.0, 120.0, 130.0, 140.0, 200.0, 1000.0};
    foreach (delays[i])
      after_recovery_round(1'b1, delays[i], taken);
    after_recovery_round(1'b0, 0.0, taken);
    note($sformatf("%0d of %0d plain reads taken after a lane reset that a ring reset followed", taken, $size(delays)));
  endtask

  // More than four outstanding, nack until drained, resend in order

  task automatic host_window(ref request_t list [$], input int window);
    int attempt [];
    int base;
    int next;
    int waited;
    int backoff;
    attempt = new[list.size()];
    base = 0;
    next = 0;
    waited = 0;
    backoff = 0;
    while (base < list.size()) begin
      if (backoff > 0) begin
        backoff--;
      end else begin
        while (next < list.size() && next - base < window) begin
          ring_issue(list[next].kind, list[next].addr, list[next].data, list[next].check, list[next].expected,
                     list[next].mask, attempt[next]);
          next++;
        end
      end
      @(negedge clk_ring);
      waited++;
      if (waited > 50 * RESPONSE_TIMEOUT_RING_CYCLES)
        fatal("resending host made no progress");
      while (base < next && result_state[attempt[base]] == ANSWERED)
        base++;
      for (int i = base; i < next; i++) begin
        if (result_state[attempt[i]] == NACKED) begin
          for (int q = send_queue.size() - 1; q >= 0; q--)
            if (send_queue[q].tag > attempt[i]) begin
              result_state[send_queue[q].tag] = WITHDRAWN;
              send_queue.delete(q);
            end
          next = i;
          backoff = random_range(0, 6);
          break;
        end
      end
    end
  endtask

  // Requests on registers without side effects, reads expecting the value of the last write in issue order.
  task automatic build_sequence(ref request_t list [$], input int length);
    logic [31:0] value [REGISTER_COUNT];
    request_t entry;
    list.delete();
    for (int a = 0; a < REGISTER_COUNT; a++)
      value[a] = tracked_value[a][0];
    for (int n = 0; n < length; n++) begin
      case (random_range(0, 5))
        0: entry.addr = REG_QUALITY;
        1: entry.addr = REG_SLICER;
        2: entry.addr = REG_SNAP_DATA_LO;
        3: entry.addr = REG_SNAP_DATA_HI;
        4: entry.addr = REG_SNAP_SELECT;
        default: entry.addr = random_unused_addr();
      endcase
      entry.kind = random_range(0, 2) == 0 ? KIND_WRITE : KIND_READ;
      entry.data = entry.kind == KIND_WRITE ? random_word() : 32'd0;
      entry.check = entry.kind == KIND_READ;
      entry.mask = '1;
      entry.expected = entry.addr < 7'h20 ? value[entry.addr] : 32'd0;
      if (entry.kind == KIND_WRITE && entry.addr < 7'h20)
        value[entry.addr] = read_value(entry.addr, entry.data);
      list.push_back(entry);
    end
  endtask

  task automatic test_ring_order();
    request_t list [$];
    request_t entry;
    int tags [8];
    int nacked;

    // eight requests in consecutive slots
    ring_conforming = 1'b0;
    back_to_back = 1'b1;
    list.delete();
    for (int n = 0; n < 8; n++) begin
      entry.addr = n < 6 ? REG_QUALITY : REG_SLICER;
      entry.kind = n == 3 || n == 5 || n == 7 ? KIND_READ : KIND_WRITE;
      entry.data = n == 6 ? 32'h0000_1111 : 32'(n + 1);
      entry.check = entry.kind == KIND_READ;
      entry.expected = n == 3 ? 32'd3 : n == 5 ? 32'd5 : 32'h0000_1111;
      entry.mask = '1;
      list.push_back(entry);
    end
    // The first request after power-up is a resend.
    for (int n = 0; n < 8; n++) begin
      ring_issue(list[n].kind, list[n].addr, list[n].data, list[n].check, list[n].expected, list[n].mask, tags[n]);
      if (n == 0)
        mark_resend();
    end
    for (int n = 0; n < 8; n++)
      ring_wait(tags[n]);
    for (int n = 0; n < 4; n++)
      if (result_state[tags[n]] != ANSWERED)
        fail($sformatf("request %0d of the first four not answered", n));
    if (result_state[tags[4]] != NACKED)
      fail("fifth outstanding request not nacked");
    nacked = 0;
    for (int n = 4; n < 8; n++)
      if (result_state[tags[n]] == NACKED)
        nacked++;
    if (nacked != 4)
      fail($sformatf("%0d of the last four nacked, expected all after the first nack", nacked));
    ring_conforming = 1'b1;
    back_to_back = 1'b0;

    // the host resends from its first nacked request
    for (int n = 0; n < 4; n++)
      void'(list.pop_front());
    host_window(list, MAX_OUTSTANDING);
    reg_expect(REG_QUALITY, 32'd5, '1);
    reg_expect(REG_SLICER, 32'h0000_1111, '1);
    track_set(REG_QUALITY, 32'd5);
    track_set(REG_SLICER, 32'h0000_1111);

    // sticky overrun, cleared by writing one
    if (!expected_overrun)
      fail("no overrun recorded for the fifth request");
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    reg_write(REG_STATUS, 32'h0000_0000);
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    reg_write(REG_STATUS, 32'h0000_000B);
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    reg_write(REG_STATUS, 32'h0000_0004);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0004);

    // Rounds with more than four in flight. In every other round the host resends at once, and resends that
    // find older requests outstanding must be nacked in turn.
    for (int round = 0; round < 12; round++) begin
      int window;
      window = round % 3 == 0 ? MAX_OUTSTANDING : MAX_OUTSTANDING + 1 + round % 4;
      ring_conforming = window <= MAX_OUTSTANDING;
      resend_wait = round % 2 == 0;
      background_percent = (round % 2) * 20;
      check_tracked();
      build_sequence(list, 24);
      host_window(list, window);
      ring_drain();
    end
    ring_conforming = 1'b1;
    resend_wait = 1'b1;
    background_percent = 0;
    check_tracked();
    reg_write(REG_STATUS, 32'h0000_0004);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0004);
    if (nack_count < 20)
      fail($sformatf("only %0d nacks in the resend rounds", nack_count));
  endtask

  // Four responses held up by a ring with no free slot must leave in the first four free slots. Each round takes
  // five responses, so two rounds start the response FIFO's read pointer at both parities.
  task automatic test_blocked_responses();
    int tags [4];
    int tag;
    longint freed;
    for (int round = 0; round < 2; round++) begin
      ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
      ring_wait(tag);
      foreach (tags[i])
        ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tags[i]);
      wait_sent(tags[3]);
      background_percent = 100;
      wait_ring_cycles(40);
      foreach (tags[i])
        if (result_state[tags[i]] != PENDING)
          fail("a response left while every slot was taken");
      background_percent = 0;
      @(posedge clk_ring);
      freed = cycle;
      foreach (tags[i]) begin
        ring_wait(tags[i]);
        if (done_cycle[tags[i]] > freed + 10 * (i + 2))
          fail($sformatf("response %0d of four held up by a full ring left %0d lane cycles after the slots freed",
                         i + 1, done_cycle[tags[i]] - freed));
      end
    end
  endtask

  // Four writes of a snapshot word in consecutive slots, the first (kind 7) in the last cycles that the node nacks
  // after a lane reset. The sweep steps one clk_ring cycle at a time, from a first write nacked for the handshake
  // to one that is taken.

  task automatic test_resend();
    snapshot_t link_zero;
    snapshot_t seen;
    logic [63:0] pattern;
    logic [63:0] word;
    logic [31:0] values [4];
    logic [6:0] addresses [4];
    request_t list [$];
    request_t entry;
    int tags [4];
    int first_nacked;
    int first_taken;

    background_percent = 0;
    snap_read(7'd0, COPY_ACTIVE, link_zero);
    addresses = '{REG_SNAP_SELECT, REG_SNAP_DATA_LO, REG_SNAP_DATA_HI, REG_SNAP_COMMAND};
    first_nacked = 0;
    first_taken = 0;
    for (int delay = 0; delay <= 24; delay++) begin
      pattern = {random_word(), random_word()};
      values = '{select_word(7'd90, COPY_ACTIVE, 1), pattern[31:0], pattern[63:32], COMMAND_WRITE};
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      repeat (delay) @(posedge clk_ring);
      // The host knows of the reset, so the first write goes as kind 7 and the other three as kind 2.
      back_to_back = 1'b1;
      foreach (tags[i]) begin
        ring_issue(KIND_WRITE, addresses[i], values[i], 1'b0, 32'd0, 32'd0, tags[i]);
        if (i == 0)
          mark_resend();
      end
      foreach (tags[i])
        ring_wait(tags[i]);
      back_to_back = 1'b0;
      if (sent_kind[tags[0]] != KIND_WRITE_RESEND || sent_kind[tags[1]] != KIND_WRITE)
        fail("bench: the four writes did not leave as kind 7 and then kind 2");
      for (int i = 1; i < 4; i++)
        if (sent_cycle[tags[i]] - sent_cycle[tags[i - 1]] > 12)
          fail("bench: the four writes did not leave in consecutive slots");

      // Once one is nacked every later one must be, and the host repeats all four, the first as kind 7.
      if (result_state[tags[0]] == NACKED) begin
        first_nacked++;
        for (int i = 1; i < 4; i++)
          if (result_state[tags[i]] != NACKED)
            fail($sformatf("write %0d of four taken after the first was nacked, %0d clk_ring cycles after the lane reset",
                           i + 1, delay));
        list.delete();
        foreach (addresses[i]) begin
          entry.kind = KIND_WRITE;
          entry.addr = addresses[i];
          entry.data = values[i];
          entry.check = 1'b0;
          entry.expected = 32'd0;
          entry.mask = 32'd0;
          list.push_back(entry);
        end
        host_window(list, MAX_OUTSTANDING);
      end else begin
        first_taken++;
        foreach (tags[i])
          if (result_state[tags[i]] != ANSWERED)
            fail($sformatf("write %0d of four nacked after the first was taken", i + 1));
      end
      snap_wait_idle();
      snap_read_word(7'd90, COPY_ACTIVE, 1, word);
      if (word !== pattern)
        fail($sformatf("link 90 word 1 reads %016h after four writes %0d clk_ring cycles after the lane reset, expected %016h",
                       word, delay, pattern));
      snap_read(7'd0, COPY_ACTIVE, seen);
      compare_snapshot($sformatf("link 0 after four writes to link 90 %0d clk_ring cycles after the lane reset", delay),
                       seen, link_zero);
      if (first_taken > 0)
        break;
    end
    note($sformatf("first write nacked at %0d delays, then taken", first_nacked));
    if (first_nacked == 0 || first_taken == 0)
      fail("the delays did not reach from a nacked first write to a taken one");
    ring_drain();
  endtask

  // Burst control

  task automatic test_bursts();
    logic [31:0] status;
    logic [31:0] last_save;
    bit late [LOAD_LEAD_CYCLES + 1];
    int count;
    int first_in_time;
    logic [63:0] word;

    snap_clear();
    lane_transmit(40);
    lane_idle(8);
    first_in_time = -1;

    // leads of 0 to 24 cycles, one link each
    for (int lead = 0; lead <= LOAD_LEAD_CYCLES; lead++) begin
      logic [6:0] link;
      link = 7'(16 + lead);
      wait_lane_quiet();
      reg_read(REG_LAST_SAVE, last_save);
      lane_idle(4);
      if (lead == 0) begin
        lane_drive(1'b1, link, 1'b1, 1'b1, 1'b0, random_word(), random_samples());
        lane_receive(31, 23);
      end else begin
        lane_load(link);
        lane_idle(lead - 1);
        lane_receive(32, 24);
      end
      lane_idle(40);
      wait_lane_quiet();
      reg_read(REG_STATUS, status);
      late[lead] = status[STATUS_LATE];
      if (lead == 0) begin
        if (!status[STATUS_LOAD_DURING_RX])
          fail("burst_load in the first receive cycle did not set load_during_rx");
        if (!status[STATUS_LATE])
          fail("a burst whose only burst_load was ignored was not late");
        reg_expect(REG_LAST_SAVE, 32'd0, 32'h8000_0000);
      end else begin
        if (status[STATUS_LOAD_DURING_RX])
          fail($sformatf("load_during_rx set with a lead of %0d", lead));
        if (late[lead])
          reg_expect(REG_LAST_SAVE, last_save, '1);
        else
          reg_expect(REG_LAST_SAVE, {1'b1, link, 24'd0}, 32'hFF00_0000);
        if (!late[lead] && first_in_time < 0)
          first_in_time = lead;
      end
      reg_write(REG_STATUS, STATUS_STICKY);
    end
    if (!late[1])
      fail("a lead of one cycle was not late");
    if (late[LOAD_LEAD_CYCLES])
      fail($sformatf("a lead of %0d cycles was late", LOAD_LEAD_CYCLES));
    note($sformatf("shortest lead in time: %0d cycles", first_in_time));
    for (int lead = 0; lead <= LOAD_LEAD_CYCLES; lead++) begin
      snap_read_count(7'(16 + lead), count);
      if (count != (lead == 0 || late[lead] ? 0 : 1))
        fail($sformatf("link %0d trained %0d times after a burst with lead %0d%s", 16 + lead, count, lead,
                       late[lead] ? " (late)" : ""));
    end

    // a training-only burst, then at once a load for another link
    model_track = 1'b1;
    wait_lane_quiet();
    lane_load(7'd50);
    lane_idle(SAFE_LEAD_CYCLES - 1);
    lane_receive(40, 40);
    model_known = 1'b0;
    lane_load(7'd51);
    lane_idle(SAVE_DELAY_CYCLES + QTR_CYCLES + LOAD_LEAD_CYCLES + 8);
    model_load(cleared_snapshot(), cleared_snapshot());
    lane_receive(24, 0);
    lane_idle(40);
    wait_lane_quiet();
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0003);
    reg_expect(REG_LAST_SAVE, {1'b1, 7'd50, 24'd0}, 32'hFF00_0000);
    snap_read_count(7'd50, count);
    if (count != 1)
      fail($sformatf("link 50 trained %0d times after its training-only burst", count));
    snap_read_word(7'd50, COPY_ACTIVE, 0, word);
    if (word == 64'd0)
      fail("link 50 saved with zero taps after training");
    snap_read_count(7'd51, count);
    if (count != 0)
      fail("the save of link 50 went to link 51");
    snap_read_word(7'd51, COPY_ACTIVE, 0, word);
    if (word != 64'd0)
      fail($sformatf("link 51 taps changed to %016h without training", word));
    model_known = 1'b0;

    // a load during a receive burst is ignored
    lane_load(7'd52);
    lane_idle(SAFE_LEAD_CYCLES - 1);
    for (int n = 0; n < 30; n++)
      lane_drive(n == 10, 7'd53, 1'b1, n < 20, 1'b0, random_word(), random_samples());
    lane_idle(40);
    wait_lane_quiet();
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
    reg_expect(REG_LAST_SAVE, {1'b1, 7'd52, 24'd0}, 32'hFF00_0000);
    snap_read_count(7'd52, count);
    if (count != 1)
      fail($sformatf("link 52 trained %0d times", count));
    snap_read_count(7'd53, count);
    if (count != 0)
      fail("a load during a receive burst restored and saved link 53");
    reg_write(REG_STATUS, STATUS_STICKY);

    // a second load before the first is granted replaces the link
    lane_load(7'd54);
    lane_load(7'd55);
    lane_idle(SAFE_LEAD_CYCLES - 1);
    lane_receive(24, 24);
    lane_idle(40);
    wait_lane_quiet();
    reg_expect(REG_LAST_SAVE, {1'b1, 7'd55, 24'd0}, 32'hFF00_0000);
    snap_read_count(7'd54, count);
    if (count != 0)
      fail("the replaced load of link 54 was saved");
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0003);
  endtask

  // Divergence judged within one training

  typedef struct {
    int updates;
    int mean;
    int start;
    int last;
    bit diverged;
  } statistics_t;

  // Error size of one sample with nothing replayed, at the model's DC offset and levels.
  function automatic int error_size(logic [7:0] sample);
    logic signed [7:0] value;
    int yq;
    int threshold;
    int level;
    int error;
    value = sample;
    yq = ((int'(value) - model_dc) * 64) >>> Y_SHIFT;
    threshold = (model_inner + model_outer) * 2;
    if (yq >= threshold)
      level = 4 * model_outer;
    else if (yq >= 0)
      level = 4 * model_inner;
    else if (yq >= -threshold)
      level = -4 * model_inner;
    else
      level = -4 * model_outer;
    error = yq - level;
    if (error > 511)
      error = 511;
    if (error < -512)
      error = -512;
    return error < 0 ? -error : error;
  endfunction

  // Word 0 is in a phase-0 port cycle, so the adapter pairs words 2k - 1 and 2k, and word n offers positions
  // (n + 3) mod 4 + 4i.
  function automatic statistics_t training_statistics(ref logic [127:0] words [$], ref bit train [$]);
    statistics_t result;
    int start_sum;
    int recent [$];
    int last_sum;
    result.updates = 0;
    result.mean = 0;
    result.start = 0;
    start_sum = 0;
    for (int k = 0; 2 * k - 1 < words.size(); k++) begin
      int sum;
      bit any;
      int average;
      sum = 0;
      any = 1'b0;
      for (int n = 2 * k - 1; n <= 2 * k; n++) begin
        if (n < 0 || n >= words.size() || !train[n])
          continue;
        any = 1'b1;
        for (int i = 0; i < 4; i++)
          sum += error_size(words[n][8 * ((n + 3) % 4 + 4 * i) +: 8]);
      end
      if (!any)
        continue;
      average = sum >> 3;
      if (result.updates == 0)
        result.mean = average;
      else
        result.mean = result.mean + ((average - result.mean) >>> 4);
      if (result.updates < 4)
        start_sum += average;
      recent.push_back(average);
      if (recent.size() > 4)
        void'(recent.pop_front());
      result.updates++;
    end
    last_sum = 0;
    foreach (recent[i])
      last_sum += recent[i];
    result.start = start_sum >> 2;
    result.last = last_sum >> 2;
    result.diverged = result.updates >= 4 && result.last > result.start + (result.start >> 3) + DIVERGE_MARGIN;
    return result;
  endfunction

  function automatic logic [127:0] level_samples();
    logic [127:0] samples;
    int levels [4];
    levels = '{-96, -32, 32, 96};
    for (int k = 0; k < SLICES; k++)
      samples[8 * k +: 8] = 8'(levels[random_range(0, 3)]);
    return samples;
  endfunction

  function automatic snapshot_t with_status(snapshot_t snapshot, int mean, int count, bit good, bit diverged);
    snapshot[SNAP_MEAN +: MEAN_W] = MEAN_W'(mean);
    snapshot[SNAP_COUNT +: COUNT_W] = COUNT_W'(count);
    snapshot[SNAP_GOOD] = good;
    snapshot[SNAP_SATURATED] = 1'b0;
    snapshot[SNAP_DIVERGED] = diverged;
    return snapshot;
  endfunction

  // One trained burst of a link with no tail to replay and DC tracking off, so every error is known. Words run
  // from a phase-0 cycle, the first skip of them idle, then noisy words and level words in the order given.
  task automatic known_error_burst(logic [6:0] link, snapshot_t active, snapshot_t last_good, int skip,
                                   int first_words, bit noisy_first, int second_words, output snapshot_t saved,
                                   output statistics_t expected);
    logic [127:0] words [$];
    bit train [$];
    for (int n = 0; n < skip; n++) begin
      words.push_back(idle_samples());
      train.push_back(1'b0);
    end
    for (int n = 0; n < first_words + second_words; n++) begin
      words.push_back((n < first_words) == noisy_first ? random_samples() : level_samples());
      train.push_back(1'b1);
    end
    known_words_burst(link, active, last_good, words, train, saved, expected);
  endtask

  // Words run from a phase-0 cycle, those with train low idle and the others training words of the burst.
  task automatic known_words_burst(logic [6:0] link, snapshot_t active, snapshot_t last_good,
                                   ref logic [127:0] words [$], ref bit train [$], output snapshot_t saved,
                                   output statistics_t expected);
    bit good;
    logic [31:0] threshold;
    logic [31:0] last_save;
    snapshot_t seen;

    snap_write(link, COPY_ACTIVE, active);
    snap_write(link, COPY_LAST_GOOD, last_good);
    reg_read(REG_QUALITY, threshold);
    wait_lane_quiet();
    reg_read(REG_LAST_SAVE, last_save);
    restore_known(link, active, active, SAFE_LEAD_CYCLES);

    // The restore clears the adapter's figures, and LAST_SAVE must still show the previous save.
    reg_expect(REG_LAST_SAVE, last_save, '1);
    model_frozen = 1'b1;
    align_phase0();
    foreach (words[n])
      lane_drive(1'b0, 7'(random_word()), train[n], train[n], 1'b0, random_word(), words[n]);
    lane_idle(40);
    wait_lane_quiet();
    model_frozen = 1'b0;

    expected = training_statistics(words, train);
    good = expected.mean < int'(threshold[11:0]);
    note($sformatf("link %0d: %0d updates, err_mean %0d, err_start %0d, err_end %0d, diverged %0b", link,
                   expected.updates, expected.mean, expected.start, expected.last, expected.diverged));
    saved = with_status(active, expected.mean, count_field(active) + 1, good, expected.diverged);
    reg_expect(REG_LAST_SAVE, {1'b1, link, 5'd0, expected.diverged, 1'b0, good, 4'd0, 12'(expected.mean)}, '1);
    snap_read(link, COPY_ACTIVE, seen);
    compare_snapshot($sformatf("link %0d active copy after a training of known errors", link), seen, saved);
    snap_read(link, COPY_LAST_GOOD, seen);
    compare_snapshot($sformatf("link %0d last-good copy after a training of known errors", link), seen,
                     good ? saved : last_good);
  endtask

  task automatic test_training_divergence();
    snapshot_t falling_active;
    snapshot_t falling_good;
    snapshot_t rising_active;
    snapshot_t rising_good;
    snapshot_t short_active;
    snapshot_t short_good;
    snapshot_t four_active;
    snapshot_t four_good;
    snapshot_t preamble_active;
    snapshot_t preamble_good;
    snapshot_t saved;
    statistics_t expected;
    snapshot_t falling_saved;
    snapshot_t rising_saved;
    int count;

    // No tail after the lane reset, so the taps stay as restored and errors follow the samples alone.
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    model_track = 1'b1;
    model_known = 1'b0;
    reg_write(REG_CONTROL, 32'h0000_00C1);

    // With threshold 0 no save is good, so last-good keeps what was written and every restore shows its source.
    reg_write(REG_QUALITY, 32'd0);

    // Stored err_mean 0, error falling within the burst: not diverged.
    falling_active = with_status(echo_snapshot(0, 100, 1'b0), 0, 5, 1'b1, 1'b0);
    falling_good = with_status(echo_snapshot(0, 100, 1'b0), 0, 9, 1'b1, 1'b0);
    known_error_burst(7'd70, falling_active, falling_good, 0, 10, 1'b1, 20, falling_saved, expected);
    if (falling_saved[SNAP_DIVERGED])
      fail("a training whose error fell was marked diverged");

    // Stored err_mean 4095, error rising within the burst: diverged.
    rising_active = with_status(echo_snapshot(0, 180, 1'b0), CLEARED_MEAN, 3, 1'b1, 1'b0);
    rising_good = with_status(echo_snapshot(0, 180, 1'b0), 40, 7, 1'b1, 1'b0);
    known_error_burst(7'd71, rising_active, rising_good, 0, 10, 1'b0, 30, rising_saved, expected);
    if (!rising_saved[SNAP_DIVERGED])
      fail("a training whose error rose was not marked diverged");

    // Five training words from a phase-0 cycle give three updates and eight from a phase-1 cycle give exactly
    // four. Both fall after a noisy start, which the lagging err_mean still holds above err_start, but with four
    // updates or fewer err_end equals err_start and neither is marked diverged.
    short_active = with_status(echo_snapshot(0, 60, 1'b0), 0, 1, 1'b1, 1'b0);
    short_good = with_status(echo_snapshot(0, 60, 1'b0), 0, 2, 1'b1, 1'b0);
    known_error_burst(7'd72, short_active, short_good, 0, 1, 1'b1, 4, saved, expected);
    if (saved[SNAP_DIVERGED])
      fail("a training of three updates was marked diverged by its error");
    four_active = with_status(echo_snapshot(0, 60, 1'b0), 0, 1, 1'b1, 1'b0);
    four_good = with_status(echo_snapshot(0, 60, 1'b0), 0, 2, 1'b1, 1'b0);
    known_error_burst(7'd73, four_active, four_good, 1, 2, 1'b1, 6, saved, expected);
    if (saved[SNAP_DIVERGED])
      fail("a training of four updates was marked diverged by its error");

    // A preamble of nine updates, one noisy and eight on the levels. err_mean is still above err_start at the
    // save, while err_end is near zero, so the training is not diverged.
    preamble_active = with_status(echo_snapshot(0, 60, 1'b0), 0, 1, 1'b1, 1'b0);
    preamble_good = with_status(echo_snapshot(0, 60, 1'b0), 0, 2, 1'b1, 1'b0);
    known_error_burst(7'd74, preamble_active, preamble_good, 1, 2, 1'b1, 16, saved, expected);
    if (expected.updates != 9 || expected.mean <= expected.start)
      fail($sformatf("the preamble training gave %0d updates and err_mean %0d against err_start %0d",
                     expected.updates, expected.mean, expected.start));
    if (saved[SNAP_DIVERGED])
      fail("a preamble whose error fell after its first update was marked diverged");

    // The next bursts start from the active copy, or from last-good where the save marked it diverged.
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_QUALITY, QUALITY_RESET);
    lane_transmit(40);
    lane_idle(4);
    restore_known(7'd70, falling_saved, falling_saved, SAFE_LEAD_CYCLES);
    lane_receive(24, 16);
    lane_idle(40);
    restore_known(7'd71, rising_good, rising_saved, SAFE_LEAD_CYCLES);
    lane_receive(24, 16);
    lane_idle(40);
    wait_lane_quiet();
    model_known = 1'b0;
    snap_read_count(7'd70, count);
    if (count != count_field(falling_saved) + 1)
      fail($sformatf("link 70 saved train_count %0d after a restore, expected %0d from its active copy", count,
                     count_field(falling_saved) + 1));
    snap_read_count(7'd71, count);
    if (count != count_field(rising_good) + 1)
      fail($sformatf("link 71 saved train_count %0d after a restore, expected %0d from its last-good copy", count,
                     count_field(rising_good) + 1));
    reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);
  endtask

  // Divergence margin: updates of chosen averages

  // Slices 0 to 7 of the word give error low and slices 8 to 15 error high (quarter LSB, multiples of 4 below
  // 128), at DC offset 0 and the reset levels, where a sample s between 32 and 63 has error 4 s - 128. Every word
  // offers two positions from each half.
  function automatic logic [127:0] error_word(int low, int high);
    logic [127:0] samples;
    for (int k = 0; k < SLICES; k++)
      samples[8 * k +: 8] = 8'(32 + (k < SLICES / 2 ? low : high) / 4);
    return samples;
  endfunction

  // A training from a phase-1 cycle, two words for each update, with the given update averages.
  task automatic margin_burst(logic [6:0] link, int averages [$], int start, int last, bit diverged);
    logic [127:0] words [$];
    bit train [$];
    int errors [4];
    snapshot_t active;
    snapshot_t last_good;
    snapshot_t saved;
    statistics_t expected;
    string list;

    words.push_back(128'd0);
    train.push_back(1'b0);
    list = "";
    foreach (averages[u]) begin
      for (int i = 0; i < 4; i++)
        errors[i] = 4 * (averages[u] / 4) + (i < averages[u] % 4 ? 4 : 0);
      words.push_back(error_word(errors[0], errors[1]));
      words.push_back(error_word(errors[2], errors[3]));
      train.push_back(1'b1);
      train.push_back(1'b1);
      list = {list, u == 0 ? "" : ", ", $sformatf("%0d", averages[u])};
    end
    active = with_status(echo_snapshot(0, 100, 1'b0), 0, 5, 1'b1, 1'b0);
    last_good = with_status(echo_snapshot(0, 100, 1'b0), 0, 9, 1'b1, 1'b0);
    known_words_burst(link, active, last_good, words, train, saved, expected);
    if (expected.updates != averages.size() || expected.start != start || expected.last != last)
      fail($sformatf("bench: averages %s gave %0d updates, err_start %0d and err_end %0d, expected %0d and %0d", list,
                     expected.updates, expected.start, expected.last, start, last));
    if (expected.diverged != diverged)
      fail($sformatf("bench: averages %s judged diverged %0b, the specification says %0b", list, expected.diverged,
                     diverged));
    if (saved[SNAP_DIVERGED] != diverged)
      fail($sformatf("averages %s: err_start %0d, err_end %0d, margin %0d, saved diverged %0b", list, start, last,
                     (start >> 3) + DIVERGE_MARGIN, saved[SNAP_DIVERGED]));
  endtask

  task automatic test_divergence_margin();
    int averages [$];

    // No tail after the lane reset and DC tracking off, so every error follows from the samples.
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    model_track = 1'b1;
    model_known = 1'b0;
    reg_write(REG_CONTROL, 32'h0000_00C1);
    reg_write(REG_QUALITY, 32'd0);

    // the specification's two examples, margin 6 above err_start 20
    averages = '{20, 20, 20, 20, 20, 60};
    margin_burst(7'd100, averages, 20, 30, 1'b1);
    averages = '{20, 20, 20, 20, 20, 40};
    margin_burst(7'd101, averages, 20, 25, 1'b0);

    // a converged link whose error no longer falls, noise lifting err_end one and two steps
    averages = '{20, 20, 20, 20, 20, 21, 22, 21};
    margin_burst(7'd102, averages, 20, 21, 1'b0);
    averages = '{20, 20, 20, 20, 22, 22, 22, 22};
    margin_burst(7'd103, averages, 20, 22, 1'b0);

    // both sides of the margin
    averages = '{20, 20, 20, 20, 26, 26, 26, 26};
    margin_burst(7'd104, averages, 20, 26, 1'b0);
    averages = '{20, 20, 20, 20, 27, 27, 27, 27};
    margin_burst(7'd105, averages, 20, 27, 1'b1);
    averages = '{0, 0, 0, 0, 4, 4, 4, 4};
    margin_burst(7'd106, averages, 0, 4, 1'b0);
    averages = '{0, 0, 0, 0, 5, 5, 5, 5};
    margin_burst(7'd107, averages, 0, 5, 1'b1);

    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_QUALITY, QUALITY_RESET);
    reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);
  endtask

  // Bursts without a restore of their own are late

  task automatic test_own_restore();
    snapshot_t first;
    snapshot_t other;
    snapshot_t saved;
    snapshot_t link_zero;
    snapshot_t seen;
    logic [31:0] last_save;
    int positions [3];

    model_track = 1'b1;
    model_known = 1'b0;
    first = echo_snapshot(2, 90, 1'b0);
    other = echo_snapshot(-3, 140, 1'b0);
    snap_write(7'd60, COPY_BOTH, first);
    snap_write(7'd61, COPY_BOTH, other);
    wait_lane_quiet();
    reg_write(REG_STATUS, STATUS_STICKY);

    // burst_load for link 61 in the last cycle of a trained burst of link 60
    lane_transmit(40);
    lane_idle(4);
    lane_load(7'd60);
    lane_idle(SAFE_LEAD_CYCLES - 1);
    for (int n = 0; n < 24; n++)
      lane_drive(n == 23, 7'd61, 1'b1, n < 16, 1'b0, random_word(), random_samples());
    lane_idle(40);
    wait_lane_quiet();
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003);
    reg_read(REG_LAST_SAVE, last_save);
    if (last_save[31:24] != {1'b1, 7'd60})
      fail($sformatf("LAST_SAVE %08h after the trained burst of link 60", last_save));
    snap_read(7'd60, COPY_ACTIVE, saved);
    reg_write(REG_STATUS, STATUS_STICKY);

    // The next burst has no restore: late, its taps and DC offset stay as saved, and nothing is saved.
    model_frozen = 1'b1;
    model_load(saved, saved);
    lane_transmit(40);
    lane_idle(SAFE_LEAD_CYCLES);
    lane_receive(24, 16);
    lane_idle(40);
    wait_lane_quiet();
    model_known = 1'b0;
    model_frozen = 1'b0;
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0003);
    reg_expect(REG_LAST_SAVE, last_save, '1);
    snap_read(7'd60, COPY_ACTIVE, seen);
    compare_snapshot("link 60 changed by a burst after an ignored burst_load", seen, saved);
    snap_read(7'd61, COPY_ACTIVE, seen);
    compare_snapshot("link 61 changed by a burst after its ignored burst_load", seen, other);
    reg_write(REG_STATUS, STATUS_STICKY);

    // A lane reset between burst_load and burst_rx, before, around and after the restore's grant.
    positions = '{2, 10, 20};
    snap_read(7'd0, COPY_ACTIVE, link_zero);
    foreach (positions[i]) begin
      wait_lane_quiet();
      lane_transmit(40);
      lane_idle(4);
      model_known = 1'b0;
      lane_load(7'd61);
      lane_idle(positions[i] - 1);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      model_frozen = 1'b1;
      lane_idle(SAFE_LEAD_CYCLES - positions[i]);
      lane_receive(24, 16);
      lane_idle(40);
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      wait_lane_quiet();
      model_frozen = 1'b0;
      reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0003);
      reg_expect(REG_LAST_SAVE, 32'd0, 32'h8000_0000);
      snap_read(7'd0, COPY_ACTIVE, seen);
      compare_snapshot($sformatf("link 0 changed by a burst after a lane reset %0d cycles after burst_load",
                                 positions[i]), seen, link_zero);
      snap_read(7'd61, COPY_ACTIVE, seen);
      compare_snapshot($sformatf("link 61 changed by a burst after a lane reset %0d cycles after its burst_load",
                                 positions[i]), seen, other);
      reg_write(REG_STATUS, STATUS_STICKY);
    end
    model_known = 1'b0;
  endtask

  // A late burst that begins while its restore is pending spends it, even when the burst ends before the restore
  // lands, so the next burst without a burst_load of its own is late as well.

  task automatic test_spent_restore();
    logic [31:0] status;
    logic [31:0] last_save;
    logic [31:0] seen;
    logic [127:0] training_word;
    logic [6:0] link;
    int errors_before;
    int on_time;
    int rounds;

    model_track = 1'b1;
    model_known = 1'b0;
    snap_clear();
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_QUALITY, QUALITY_RESET);
    wait_lane_quiet();
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_read(REG_LAST_SAVE, last_save);

    // With zero taps, a tail of +3 symbols and samples of 63 ADC LSB every training term has an error of +124, so
    // two training words move the DC offset by 3 LSB and every tap by 5 or more, which changes decisions.
    for (int n = 0; n < 40; n++)
      lane_drive(1'b0, 7'(random_word()), 1'b0, 1'b0, 1'b1, {SLICES{SYMBOL_P3}}, random_samples());
    training_word = {SLICES{8'd63}};

    on_time = 0;
    rounds = 0;
    for (int lead = 8; lead <= 12; lead++)
      for (int length = 1; length <= 6; length++)
        for (int phase = 0; phase < QTR_CYCLES; phase++) begin
          link = 7'(4 + rounds);

          // the late burst, with burst_train low
          model_known = 1'b0;
          align_phase0();
          lane_idle(phase);
          lane_load(link);
          lane_idle(lead - 1);
          lane_receive(length, 0);
          lane_idle(30);
          reg_read(REG_STATUS, status);
          if (!status[STATUS_LATE])
            fail($sformatf("burst of %0d cycles %0d cycles after burst_load in a phase-%0d cycle not late", length,
                           lead, phase));
          reg_write(REG_STATUS, STATUS_STICKY);

          // The next burst has no burst_load, so its training words move nothing and it saves nothing. A late
          // burst without training then shows the taps that it left.
          model_load(cleared_snapshot(), cleared_snapshot());
          model_frozen = 1'b1;
          errors_before = decision_errors;
          for (int n = 0; n < 4; n++)
            lane_drive(1'b0, 7'(random_word()), 1'b1, n < 2, 1'b0, random_word(),
                       n < 2 ? training_word : random_samples());
          lane_idle(40);
          reg_read(REG_STATUS, status);
          reg_read(REG_LAST_SAVE, seen);
          lane_receive(24, 0);
          lane_idle(12);
          model_frozen = 1'b0;
          reg_write(REG_STATUS, STATUS_STICKY);

          if (!status[STATUS_LATE]) begin
            on_time++;
            fail($sformatf("burst with no burst_load after a late burst (%0d cycles, lead %0d, phase %0d) not late",
                           length, lead, phase));
          end
          if (seen != last_save)
            fail($sformatf("LAST_SAVE %08h after a burst with no burst_load of its own, %08h before (link %0d)", seen,
                           last_save, link));
          if (decision_errors > errors_before)
            fail($sformatf("decisions moved after a burst with no burst_load of its own (%0d cycles, lead %0d, phase %0d)",
                           length, lead, phase));
          last_save = seen;
          rounds++;
        end
    model_known = 1'b0;
    note($sformatf("%0d of %0d bursts after a late burst on time", on_time, rounds));
  endtask

  // A late burst that begins with two restores pending, the second from a burst_load at or after the first one's
  // grant, spends both, although the second lands after the burst has ended. The next burst is late unless a
  // burst_load comes after the late burst.

  localparam logic [6:0] FIRST_LINK = 7'd100;
  localparam logic [6:0] SECOND_LINK = 7'd101;
  localparam logic [6:0] RELOAD_LINK = 7'd102;

  task automatic test_two_restores_spent();
    snapshot_t first;
    snapshot_t second;
    logic [31:0] status;
    logic [31:0] last_save;
    logic [31:0] seen;
    logic [127:0] training_word;
    int gaps [2];
    int leads [2];
    int errors_before;
    int count;
    int reloads;
    int on_time;
    string timing;

    model_track = 1'b1;
    model_known = 1'b0;
    snap_clear();

    // Zero taps and two DC offsets, so that the decisions tell which restore landed last.
    first = cleared_snapshot();
    first[SNAP_DC +: 8] = 8'(-5);
    second = cleared_snapshot();
    second[SNAP_DC +: 8] = 8'(6);
    snap_write(FIRST_LINK, COPY_BOTH, first);
    snap_write(SECOND_LINK, COPY_BOTH, second);
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_QUALITY, QUALITY_RESET);
    wait_lane_quiet();
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_read(REG_LAST_SAVE, last_save);

    // a tail of +3 symbols, so that two training words of 63 ADC LSB move taps and DC offset
    for (int n = 0; n < 40; n++)
      lane_drive(1'b0, 7'(random_word()), 1'b0, 1'b0, 1'b1, {SLICES{SYMBOL_P3}}, random_samples());
    training_word = {SLICES{8'd63}};

    // The second burst_load follows the first by 4 or 7 cycles, so burst control registers it at the grant edge
    // or later. burst_rx rises 1 or 4 cycles after it and at most 11 after the first, so both are pending, and
    // falls at least 5 cycles before the second can land.
    gaps = '{4, 7};
    leads = '{1, 4};
    reloads = 0;
    on_time = 0;
    foreach (gaps[g])
      foreach (leads[l])
        for (int length = 1; length <= 3; length += 2)
          for (int phase = 0; phase < QTR_CYCLES; phase++)
            for (int reload = 0; reload < 2; reload++) begin
              timing = $sformatf("loads %0d cycles apart, burst_rx %0d cycles after the second for %0d, phase %0d",
                                 gaps[g], leads[l], length, phase);
              if (reload)
                timing = $sformatf("%s, burst_load %0d cycles after it", timing, phase % 2 == 0 ? 2 : 31);

              // the late burst, which trains when it has three words
              model_known = 1'b0;
              align_phase0();
              lane_idle(phase);
              lane_load(FIRST_LINK);
              lane_idle(gaps[g] - 1);
              lane_load(SECOND_LINK);
              lane_idle(leads[l] - 1);
              lane_receive(length, length == 3 ? 3 : 0);
              if (reload) begin
                lane_idle(phase % 2 == 0 ? 1 : 30);
                lane_load(RELOAD_LINK);
                lane_idle(SAFE_LEAD_CYCLES - 1);
              end else begin
                lane_idle(30);
              end
              reg_read(REG_STATUS, status);
              if (!status[STATUS_LATE])
                fail($sformatf("burst with two restores pending not late (%s)", timing));
              reg_write(REG_STATUS, STATUS_STICKY);

              // two training words, then a late burst without training that shows the taps
              if (!reload) begin
                model_load(second, second);
                model_frozen = 1'b1;
              end
              errors_before = decision_errors;
              for (int n = 0; n < 4; n++)
                lane_drive(1'b0, 7'(random_word()), 1'b1, n < 2, 1'b0, random_word(),
                           n < 2 ? training_word : random_samples());
              lane_idle(40);
              reg_read(REG_STATUS, status);
              reg_read(REG_LAST_SAVE, seen);
              if (reload) begin
                wait_lane_quiet();
              end else begin
                lane_receive(24, 0);
                lane_idle(12);
                model_frozen = 1'b0;
              end
              reg_write(REG_STATUS, STATUS_STICKY);

              if (reload) begin
                reloads++;
                if (status[STATUS_LATE])
                  fail($sformatf("burst with a burst_load after the late burst was late (%s)", timing));
                if (seen[31:24] != {1'b1, RELOAD_LINK})
                  fail($sformatf("LAST_SAVE %08h after a burst with a burst_load of link %0d (%s)", seen, RELOAD_LINK,
                                 timing));
              end else begin
                if (!status[STATUS_LATE]) begin
                  on_time++;
                  fail($sformatf("burst with no burst_load after a late burst with two restores pending not late (%s)",
                                 timing));
                end
                if (seen != last_save)
                  fail($sformatf("LAST_SAVE %08h after a burst with no burst_load of its own, %08h before (%s)", seen,
                                 last_save, timing));
                if (decision_errors > errors_before)
                  fail($sformatf("decisions moved after a burst with no burst_load of its own (%s)", timing));
              end
              last_save = seen;
            end
    model_known = 1'b0;
    note($sformatf("%0d bursts after a late burst with two restores pending on time", on_time));

    // only the bursts with a burst_load after the late burst saved
    snap_read_count(FIRST_LINK, count);
    if (count != 0)
      fail($sformatf("link %0d, the first of two pending restores, trained %0d times", FIRST_LINK, count));
    snap_read_count(SECOND_LINK, count);
    if (count != 0)
      fail($sformatf("link %0d, the second of two pending restores, trained %0d times", SECOND_LINK, count));
    snap_read_count(RELOAD_LINK, count);
    if (count != reloads)
      fail($sformatf("link %0d trained %0d times, expected %0d", RELOAD_LINK, count, reloads));
  endtask

  // Replay at the edge of the MAC contract and one cycle past it

  localparam logic [31:0] WORD_M3 = {SLICES{SYMBOL_M3}};
  localparam logic [31:0] WORD_P3 = {SLICES{SYMBOL_P3}};

  // Every tap 1000 and echo offset 511, so the first window ends on the last symbol sent, and with zero samples
  // slice k meets the last word through taps k and up: all negative decisions where it is +3, positive where -3.
  task automatic replay_edge_burst(logic [6:0] link, snapshot_t snapshot, bit same_cycle);
    int errors_before;
    longint first;
    logic [31:0] decisions;
    logic [31:0] other;

    model_known = 1'b0;
    lane_idle(4);
    lane_transmit(8);
    lane_drive(1'b1, link, 1'b0, 1'b0, 1'b1, WORD_M3, 128'd0);
    repeat (SAFE_LEAD_CYCLES - (same_cycle ? 1 : 2))
      lane_drive(1'b0, 7'd0, 1'b0, 1'b0, 1'b1, WORD_M3, 128'd0);
    model_load(snapshot, snapshot);
    errors_before = decision_errors;

    // The +3 word comes in the cycle before the first receive word, or with it.
    if (!same_cycle)
      lane_drive(1'b0, 7'd0, 1'b0, 1'b0, 1'b1, WORD_P3, 128'd0);
    first = cycle + 1;
    lane_drive(1'b0, 7'd0, 1'b1, 1'b0, same_cycle, WORD_P3, 128'd0);
    decisions = model_decisions(128'd0, 1'b1, 0);
    for (int k = 0; k < SLICES; k++)
      if (same_cycle ? symbol_value(decisions[2 * k +: 2]) < 0 : symbol_value(decisions[2 * k +: 2]) > 0)
        fail($sformatf("bench: the model's first window %s the +3 word", same_cycle ? "holds" : "misses"));
    repeat (23)
      lane_drive(1'b0, 7'd0, 1'b1, 1'b0, 1'b0, 32'd0, 128'd0);
    lane_idle(RX_LATENCY_LIMIT + 8);
    model_known = 1'b0;
    if (rx_latency <= 0 || log_rx[int'(first % LOG_DEPTH)] !== 1'b1 || log_rx[int'((first - 1) % LOG_DEPTH)] !== 1'b0
        || log_expect_known[int'(first % LOG_DEPTH)] !== 1'b1)
      fail("bench: the first receive word was not checked");
    if (decision_errors != errors_before)
      fail(same_cycle ? "the first receive window saw the transmit word presented with it"
                      : "the first receive window missed the transmit word of the cycle before it");
  endtask

  task automatic test_replay_edge();
    int taps [TAPS];
    snapshot_t top;

    model_track = 1'b1;
    model_known = 1'b1;
    quiet_idle = 1'b1;
    for (int j = 0; j < TAPS; j++)
      taps[j] = j < SLICES ? 1000 : 0;
    top = make_snapshot(taps, 0, 511, 0, 0, 1'b1, 1'b0, 1'b0);
    snap_write(7'd6, COPY_BOTH, top);

    // A first burst, with no restore of its own and so late, measures the receive latency.
    lane_receive(8, 0);
    lane_idle(RX_LATENCY_LIMIT + 8);
    reg_expect(REG_STATUS, 32'h0000_0002, STATUS_STICKY);
    reg_write(REG_STATUS, STATUS_STICKY);

    replay_edge_burst(7'd6, top, 1'b0);
    replay_edge_burst(7'd6, top, 1'b1);
    quiet_idle = 1'b0;
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);
    ring_drain();
  endtask

  // Replay: offsets, short bursts, the first burst after a lane reset

  task automatic test_replay();
    snapshot_t at_bottom;
    snapshot_t at_top;
    snapshot_t raised;
    snapshot_t with_dc;
    snapshot_t diverged_active;
    snapshot_t diverged_good;

    model_track = 1'b1;
    model_known = 1'b1;
    snap_clear();
    at_bottom = echo_snapshot(0, TAPS - 1, 1'b0);
    at_top = echo_snapshot(0, 511, 1'b0);
    raised = echo_snapshot(0, 5, 1'b0);
    with_dc = echo_snapshot(-9, 200, 1'b0);
    diverged_active = echo_snapshot(3, 100, 1'b1);
    diverged_good = echo_snapshot(50, 300, 1'b0);
    snap_write(7'd1, COPY_BOTH, at_bottom);
    snap_write(7'd2, COPY_BOTH, at_top);
    snap_write(7'd3, COPY_BOTH, raised);
    snap_write(7'd4, COPY_ACTIVE, with_dc);
    snap_write(7'd5, COPY_ACTIVE, diverged_active);
    snap_write(7'd5, COPY_LAST_GOOD, diverged_good);

    model_known = 1'b0;
    reg_write(REG_SLICER, 32'h0000_5018);
    model_levels(32'h0000_5018);
    model_known = 1'b1;

    // full tail, offsets at both ends and one raised
    lane_transmit(40);
    lane_idle(5);
    restore_known(7'd1, at_bottom, at_bottom, SAFE_LEAD_CYCLES);
    lane_receive(40, 0);
    lane_idle(6);
    restore_known(7'd2, at_top, at_top, SAFE_LEAD_CYCLES);
    lane_receive(4, 0);
    lane_idle(6);
    restore_known(7'd3, raised, raised, SAFE_LEAD_CYCLES);
    lane_receive(40, 0);
    lane_idle(6);
    restore_known(7'd4, with_dc, with_dc, SAFE_LEAD_CYCLES);
    lane_receive(24, 0);
    lane_idle(6);
    restore_known(7'd5, diverged_good, diverged_active, SAFE_LEAD_CYCLES);
    lane_receive(24, 0);
    lane_idle(6);

    // a short transmit burst leaves the older tail words invalid
    lane_transmit(6);
    lane_idle(5);
    restore_known(7'd1, at_bottom, at_bottom, SAFE_LEAD_CYCLES);
    lane_receive(40, 0);
    lane_idle(6);
    restore_known(7'd2, at_top, at_top, SAFE_LEAD_CYCLES);
    lane_receive(3, 0);
    lane_idle(6);
    lane_transmit(1);
    lane_idle(5);
    restore_known(7'd2, at_top, at_top, SAFE_LEAD_CYCLES);
    lane_receive(33, 0);
    lane_idle(6);

    // the first receive burst after a lane reset sees no tail
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    lane_idle(8);
    restore_known(7'd1, at_bottom, at_bottom, SAFE_LEAD_CYCLES);
    lane_receive(40, 0);
    lane_idle(6);
    lane_transmit(32);
    lane_idle(3);
    restore_known(7'd1, at_bottom, at_bottom, SAFE_LEAD_CYCLES);
    lane_receive(40, 0);
    lane_idle(6);

    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);
    ring_drain();
  endtask

  // Resets alone, together, at their minimum length, and the first access after

  task automatic test_resets();
    snapshot_t known_a;
    snapshot_t known_b;
    snapshot_t seen;
    logic [31:0] slicer;
    int tag;

    model_track = 1'b1;
    model_known = 1'b1;
    background_percent = 15;
    snap_clear();
    known_a = echo_snapshot(5, TAPS + 20, 1'b0);
    known_b = echo_snapshot(-4, 300, 1'b0);
    snap_write(7'd3, COPY_BOTH, known_a);
    snap_write(7'd4, COPY_BOTH, known_b);

    // lane reset alone in mid traffic

    note("lane reset alone in mid traffic");
    reg_write(REG_CONTROL, 32'h0000_0051);
    reg_write(REG_QUALITY, 32'h0000_0123);
    lane_transmit(40);
    restore_known(7'd3, known_a, known_a, SAFE_LEAD_CYCLES);
    stop_ring_traffic = 1'b0;
    fork
      ring_random_traffic(1'b0);
      lane_echo_traffic(900);
      begin
        repeat (random_range(150, 400)) @(negedge clk_lane);
        lane_reset_pulse(random_range(0, 1) == 0 ? LANE_RESET_MIN_CYCLES : 20);
        repeat (300) @(negedge clk_lane);
        stop_ring_traffic = 1'b1;
      end
    join
    ring_drain();
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    check_tracked();
    reg_expect(REG_STATUS, 32'h0000_0002, STATUS_STICKY);
    reg_write(REG_STATUS, STATUS_STICKY);
    snap_read(7'd3, COPY_ACTIVE, seen);
    compare_snapshot("link 3 changed across a lane reset", seen, known_a);
    restore_known(7'd4, known_b, known_b, SAFE_LEAD_CYCLES);
    lane_receive(24, 0);
    lane_idle(6);

    // ring reset alone in mid traffic

    note("ring reset alone in mid traffic");
    reg_write(REG_CONTROL, 32'h0000_0052);
    reg_write(REG_QUALITY, 32'h0000_0155);
    restore_known(7'd3, known_a, known_a, SAFE_LEAD_CYCLES);
    stop_ring_traffic = 1'b0;
    fork
      ring_random_traffic(1'b0);
      lane_echo_traffic(900);
      begin
        repeat (random_range(150, 400)) @(negedge clk_lane);
        ring_reset_pulse(random_range(0, 1) == 0 ? RING_RESET_MIN_CYCLES : 7);
        ring_resume_first_cycle();
        repeat (300) @(negedge clk_lane);
        stop_ring_traffic = 1'b1;
      end
    join
    ring_drain();
    wait_ring_cycles(RING_RECOVERY_RING_CYCLES);
    check_tracked();

    // first cycle after the lane reset: a load, and a ring request

    note("first cycle after the lane reset: a load, and a ring request");
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    lane_idle(1);
    fork
      begin
        lane_load(7'd4);
        model_known = 1'b0;
        if (cycle != lane_phase0_cycle)
          fail("bench: load not in the first cycle after the lane reset");
      end
      begin
        @(negedge clk_lane);
        @(posedge clk_ring);
        ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
      end
    join
    lane_transmit(20);
    lane_idle(SAFE_LEAD_CYCLES - 21);
    model_load(known_b, known_b);
    lane_receive(24, 0);
    lane_idle(6);
    ring_wait(tag);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);

    // first cycle after the lane reset: transmit words, then receive words

    note("first cycle after the lane reset: transmit words, then receive words");
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    lane_idle(1);
    lane_transmit(20);
    lane_idle(3);
    lane_receive(24, 0);
    lane_idle(4);
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    lane_idle(1);
    lane_receive(24, 0);
    lane_idle(4);

    // first cycle after the ring reset: a ring request

    note("first cycle after the ring reset: a ring request");
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    ring_reset_pulse(RING_RESET_MIN_CYCLES);
    ring_resume_first_cycle();
    ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
    ring_wait(tag);
    wait_ring_cycles(RING_RECOVERY_RING_CYCLES);
    check_tracked();

    // minimum-length resets from a random start

    note("minimum-length resets from a random start");
    for (int round = 0; round < 6; round++) begin
      int which;
      int skew;
      which = round % 3;
      skew = random_range(-12, 12);
      note($sformatf("round %0d: %s", round, which == 0 ? "lane reset" : which == 1 ? "ring reset" : "both resets"));
      model_track = 1'b0;
      model_known = 1'b0;
      reg_write(REG_SLICER, random_word() & 32'h0000_7F3F | 32'h0000_4008);
      reg_write(REG_CONTROL, random_word());

      // Saves of the random training must not land on link 3, the current link until now.
      lane_load(7'd8);
      lane_idle(SAFE_LEAD_CYCLES);
      stop_lane_traffic = 1'b0;
      stop_ring_traffic = 1'b0;
      fork
        lane_random_traffic(6000);
        ring_random_traffic(1'b0);
        begin
          repeat (random_range(300, 1500)) @(negedge clk_lane);
          stop_lane_traffic = 1'b1;
          model_track = which != 1;
          case (which)
            0: lane_reset_pulse(LANE_RESET_MIN_CYCLES);
            1: begin
              ring_reset_pulse(RING_RESET_MIN_CYCLES);
              ring_resume_first_cycle();
            end
            default: fork
              begin
                if (skew > 0)
                  repeat (skew) @(negedge clk_lane);
                lane_reset_pulse(LANE_RESET_MIN_CYCLES);
              end
              begin
                if (skew < 0)
                  repeat (-skew) @(negedge clk_lane);
                ring_reset_pulse(RING_RESET_MIN_CYCLES);
                ring_resume_first_cycle();
              end
            join
          endcase
          repeat (200) @(negedge clk_lane);
          stop_ring_traffic = 1'b1;
        end
      join
      ring_drain();
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      check_tracked();
      wait_lane_quiet();
      model_track = 1'b1;
      if (which == 1) begin
        reg_read(REG_SLICER, slicer);
        model_levels(slicer);
      end else begin
        reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);
        lane_transmit(40);
        lane_idle(3);
        lane_receive(24, 0);
        lane_idle(4);
      end
      reg_write(REG_STATUS, STATUS_STICKY);
      lane_transmit(40);
      restore_known(7'd3, known_a, known_a, SAFE_LEAD_CYCLES);
      lane_receive(24, 0);
      lane_idle(6);
      snap_read(7'd4, COPY_ACTIVE, seen);
      compare_snapshot($sformatf("link 4 after reset round %0d", round), seen, known_b);
    end
  endtask

  // A reset in each cycle of a transfer between clocks

  task automatic check_both_copies(logic [6:0] link, int word, logic [63:0] previous, logic [63:0] written,
                                   output logic [63:0] seen, output bit took);
    logic [63:0] other;
    snap_read_word(link, COPY_ACTIVE, word, seen);
    snap_read_word(link, COPY_LAST_GOOD, word, other);
    if (seen !== other)
      fail($sformatf("a write to both copies left %016h and %016h", seen, other));
    if (seen !== previous && seen !== written)
      fail($sformatf("snapshot word %016h is neither the old %016h nor the written %016h", seen, previous, written));
    took = seen === written;
  endtask

  task automatic test_transfers();
    snapshot_t known_a;
    snapshot_t known_b;
    snapshot_t stored;
    snapshot_t updated;
    logic [63:0] previous;
    logic [63:0] pattern;
    bit took;
    int took_count;
    int trip;
    int tag;

    model_track = 1'b1;
    model_known = 1'b1;
    background_percent = 10;
    snap_clear();
    known_a = echo_snapshot(3, TAPS + 11, 1'b0);
    known_b = echo_snapshot(-6, 210, 1'b0);
    snap_write(7'd3, COPY_BOTH, known_a);
    snap_write(7'd4, COPY_BOTH, known_b);

    ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
    ring_wait(tag);
    trip = int'(done_cycle[tag] - sent_cycle[tag]);
    note($sformatf("ring round trip %0d lane cycles", trip));

    // lane reset in each lane cycle of a ring request
    for (int offset = 0; offset <= trip + 2; offset++) begin
      if (offset % 2 == 1)
        ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
      else
        ring_issue(KIND_WRITE, REG_QUALITY, 32'h0000_0200 + 32'(offset), 1'b0, 32'd0, 32'd0, tag);
      wait_sent(tag);
      while (cycle + 1 < sent_cycle[tag] + offset)
        @(negedge clk_lane);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      ring_wait(tag);
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      check_tracked_one(REG_QUALITY);
    end

    // a second lane reset in each lane cycle of the FIFO handshake after the first
    for (int offset = 0; offset <= HANDSHAKE_SWEEP_CYCLES; offset++) begin
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      repeat (offset) @(negedge clk_lane);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      reg_expect(REG_LANE_INFO, LANE_INFO_VALUE, '1);
      reg_write(REG_QUALITY, 32'h0000_0400 + 32'(offset));
      reg_expect(REG_QUALITY, 32'h0000_0400 + 32'(offset), '1);
    end

    // ring reset in each clk_ring cycle of a ring request
    for (int offset = 0; offset <= trip / 10 + 2; offset++) begin
      ring_issue(KIND_WRITE, REG_QUALITY, 32'h0000_0300 + 32'(offset), 1'b0, 32'd0, 32'd0, tag);
      wait_sent(tag);
      repeat (offset) @(posedge clk_ring);
      ring_reset_pulse(RING_RESET_MIN_CYCLES);
      ring_resume_first_cycle();
      ring_wait(tag);
      wait_ring_cycles(RING_RECOVERY_RING_CYCLES);
      check_tracked_one(REG_QUALITY);
    end

    // lane reset in each lane cycle of a snapshot write
    snap_read_word(7'd5, COPY_ACTIVE, 1, previous);
    took_count = 0;
    for (int offset = 0; offset <= trip + 16; offset++) begin
      pattern = {random_word(), random_word()};
      reg_write(REG_SNAP_DATA_LO, pattern[31:0]);
      reg_write(REG_SNAP_DATA_HI, pattern[63:32]);
      reg_write(REG_SNAP_SELECT, select_word(7'd5, COPY_BOTH, 1));
      ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_WRITE, 1'b0, 32'd0, 32'd0, tag);
      wait_sent(tag);
      while (cycle + 1 < sent_cycle[tag] + offset)
        @(negedge clk_lane);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      ring_wait(tag);
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      reg_expect(REG_SNAP_COMMAND, 32'd0, 32'h0000_0003);
      check_both_copies(7'd5, 1, previous, pattern, previous, took);
      took_count += took;
    end
    note($sformatf("%0d of %0d snapshot writes done before the lane reset", took_count, trip + 17));
    if (took_count == 0 || took_count == trip + 17)
      fail("the lane reset sweep did not straddle the snapshot write");

    // ring reset in each clk_ring cycle of a snapshot write
    for (int offset = 0; offset <= trip / 10 + 3; offset++) begin
      pattern = {random_word(), random_word()};
      reg_write(REG_SNAP_DATA_LO, pattern[31:0]);
      reg_write(REG_SNAP_DATA_HI, pattern[63:32]);
      reg_write(REG_SNAP_SELECT, select_word(7'd5, COPY_BOTH, 1));
      ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_WRITE, 1'b0, 32'd0, 32'd0, tag);
      wait_sent(tag);
      repeat (offset) @(posedge clk_ring);
      ring_reset_pulse(RING_RESET_MIN_CYCLES);
      ring_resume_first_cycle();
      ring_wait(tag);
      wait_ring_cycles(RING_RECOVERY_RING_CYCLES);
      snap_wait_idle();
      check_both_copies(7'd5, 1, previous, pattern, previous, took);
    end

    // lane reset in each lane cycle of a restore
    for (int offset = 0; offset <= LOAD_LEAD_CYCLES + 4; offset++) begin
      lane_transmit(40);
      lane_idle(2);
      model_known = 1'b0;
      lane_load(7'd3);
      lane_idle(offset);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      lane_idle(3);
      lane_transmit(40);
      lane_idle(2);
      lane_receive(24, 0);
      lane_idle(4);
      if (offset % 4 == 0) begin
        restore_known(7'd4, known_b, known_b, SAFE_LEAD_CYCLES);
        lane_receive(24, 0);
        lane_idle(4);
      end
    end
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);

    // ring reset during a restore
    for (int offset = 0; offset < 4; offset++) begin
      lane_transmit(40);
      lane_idle(2);
      fork
        restore_known(7'd3, known_a, known_a, SAFE_LEAD_CYCLES);
        begin
          repeat (offset * 3) @(negedge clk_lane);
          ring_reset_pulse(RING_RESET_MIN_CYCLES);
          ring_resume_first_cycle();
        end
      join
      lane_receive(24, 0);
      lane_idle(4);
    end
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    check_tracked();

    // Lane reset in each lane cycle of a save. A random training can end diverged, and the next restore then
    // counts on from last-good.
    took_count = 0;
    for (int offset = 0; offset <= SAVE_DELAY_CYCLES + 12; offset++) begin
      int source_count;
      wait_lane_quiet();
      snap_read(7'd6, COPY_ACTIVE, stored);
      source_count = count_field(stored);
      if (stored[SNAP_DIVERGED]) begin
        snap_read(7'd6, COPY_LAST_GOOD, updated);
        source_count = count_field(updated);
      end
      lane_transmit(40);
      lane_idle(2);
      model_known = 1'b0;
      lane_load(7'd6);
      lane_idle(SAFE_LEAD_CYCLES - 1);
      lane_receive(24, 24);
      lane_idle(offset);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      lane_idle(4);
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      snap_read(7'd6, COPY_ACTIVE, updated);
      if (updated === stored) begin
        if (offset >= SAVE_DELAY_CYCLES + 6)
          fail($sformatf("no save with the lane reset %0d cycles after training", offset));
      end else begin
        took_count++;
        if (count_field(updated) != source_count + 1)
          fail($sformatf("link 6 changed without a whole save (count %0d restored, %0d saved)", source_count,
                         count_field(updated)));
        if (offset <= SAVE_DELAY_CYCLES - 5)
          fail($sformatf("a save with the lane reset %0d cycles after training", offset));
      end
    end
    note($sformatf("%0d of %0d saves done before the lane reset", took_count, SAVE_DELAY_CYCLES + 13));
  endtask

  // Registers, host snapshot access, clear and collisions on the macros

  task automatic test_clear_timing();
    int tag;
    int poll;
    longint issue_cycle;
    longint ack_cycle;
    bit seen_clearing;
    bit done;

    ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_CLEAR, 1'b0, 32'd0, 32'd0, tag);
    ring_wait(tag);
    issue_cycle = sent_cycle[tag];
    ack_cycle = done_cycle[tag];
    seen_clearing = 1'b0;
    done = 1'b0;
    for (int n = 0; n < POLL_LIMIT && !done; n++) begin
      logic [6:0] addr;
      logic [31:0] value;
      addr = n % 2 == 0 ? REG_SNAP_COMMAND : REG_STATUS;
      ring_issue(KIND_READ, addr, 32'd0, 1'b0, 32'd0, 32'd0, poll);
      ring_wait(poll);
      value = result_data[poll];
      if (addr == REG_STATUS) begin
        if (value[STATUS_CLEARING])
          seen_clearing = 1'b1;
        continue;
      end
      if (value[0]) begin
        if (!value[1])
          fail("busy without clearing during a clear");
        seen_clearing = 1'b1;
        if (sent_cycle[poll] > ack_cycle + QTR_CYCLES * CLEAR_GRANTS + 64)
          fail($sformatf("clear still busy %0d cycles after its acknowledge", sent_cycle[poll] - ack_cycle));
      end else begin
        if (done_cycle[poll] < issue_cycle + QTR_CYCLES * CLEAR_GRANTS)
          fail($sformatf("clear done within %0d cycles", done_cycle[poll] - issue_cycle));
        if (value[1])
          fail("clearing without busy");
        done = 1'b1;
      end
    end
    if (!done)
      fatal("clear never finished");
    if (!seen_clearing)
      fail("clearing never seen during a clear");
  endtask

  task automatic test_sticky_bits();
    snapshot_t active;
    snapshot_t last_good;
    logic [31:0] last_save;
    int mean;
    bit saturated;
    int count;
    int dc_ends [2];
    int dc_samples [2];

    dc_ends = '{127, -128};
    dc_samples = '{111, -112};
    lane_transmit(40);
    lane_idle(4);

    // load_during_rx, cleared only by its own bit
    lane_load(7'd20);
    lane_idle(SAFE_LEAD_CYCLES - 1);
    for (int n = 0; n < 20; n++)
      lane_drive(n == 8, 7'd21, 1'b1, 1'b0, 1'b0, random_word(), random_samples());
    lane_idle(20);
    reg_expect(REG_STATUS, 32'h0000_0001, STATUS_STICKY);
    reg_write(REG_STATUS, 32'h0000_0000);
    reg_expect(REG_STATUS, 32'h0000_0001, STATUS_STICKY);
    reg_write(REG_STATUS, 32'h0000_000A);
    reg_expect(REG_STATUS, 32'h0000_0001, STATUS_STICKY);
    reg_write(REG_STATUS, 32'h0000_0001);
    reg_expect(REG_STATUS, 32'h0000_0000, STATUS_STICKY);

    // late
    wait_lane_quiet();
    lane_load(7'd22);
    lane_idle(1);
    lane_receive(20, 0);
    lane_idle(30);
    reg_expect(REG_STATUS, 32'h0000_0002, STATUS_STICKY);
    reg_write(REG_STATUS, 32'h0000_0001);
    reg_expect(REG_STATUS, 32'h0000_0002, STATUS_STICKY);
    reg_write(REG_STATUS, 32'h0000_0002);
    reg_expect(REG_STATUS, 32'h0000_0000, STATUS_STICKY);

    // a command while busy is dropped
    reg_write(REG_SNAP_COMMAND, COMMAND_CLEAR);
    reg_write(REG_SNAP_COMMAND, COMMAND_READ);
    reg_expect(REG_SNAP_COMMAND, 32'h0000_0003, 32'h0000_0003);
    reg_expect(REG_STATUS, 32'h0000_0408, STATUS_STICKY | 32'h0000_0400);
    snap_wait_idle();
    reg_expect(REG_STATUS, 32'h0000_0008, STATUS_STICKY | 32'h0000_0400);
    reg_write(REG_STATUS, 32'h0000_0008);
    reg_expect(REG_STATUS, 32'h0000_0000, STATUS_STICKY);

    // save owed during a long training burst, then the save as LAST_SAVE reports it
    lane_load(7'd23);
    lane_idle(SAFE_LEAD_CYCLES - 1);
    fork
      lane_receive(240, 240);
      begin
        repeat (60) @(negedge clk_lane);
        reg_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0300);
      end
    join
    lane_idle(40);
    wait_lane_quiet();
    reg_read(REG_LAST_SAVE, last_save);
    snap_read(7'd23, COPY_ACTIVE, active);
    snap_read(7'd23, COPY_LAST_GOOD, last_good);
    mean = int'(active[SNAP_MEAN +: MEAN_W]);
    saturated = active[SNAP_SATURATED];
    if (last_save !== {1'b1, 7'd23, 5'd0, active[SNAP_DIVERGED], saturated, active[SNAP_GOOD], 4'd0, 12'(mean)})
      fail($sformatf("LAST_SAVE %08h does not match the saved snapshot of link 23", last_save));
    if (count_field(active) != 1)
      fail($sformatf("link 23 saved with count %0d", count_field(active)));
    if (active[SNAP_GOOD] !== (mean < int'(QUALITY_RESET) && !saturated))
      fail($sformatf("good %0b for mean %0d and saturated %0b", active[SNAP_GOOD], mean, saturated));
    // The diverged rule itself is checked with known errors in the diverge run.
    if (saturated && !active[SNAP_DIVERGED])
      fail("link 23 saved with a saturated tap but not diverged");
    if (echo_field(active) != TAPS - 1)
      fail($sformatf("link 23 saved with echo offset %0d", echo_field(active)));
    if (active[SNAP_GOOD] ? last_good !== active : last_good !== cleared_snapshot())
      fail("last-good copy of link 23 does not follow the quality test");

    // train_count saturates
    active = cleared_snapshot();
    active[SNAP_COUNT +: COUNT_W] = '1;
    snap_write(7'd24, COPY_BOTH, active);
    lane_load(7'd24);
    lane_idle(SAFE_LEAD_CYCLES - 1);
    lane_receive(24, 24);
    lane_idle(40);
    wait_lane_quiet();
    reg_expect(REG_LAST_SAVE, {1'b1, 7'd24, 24'd0}, 32'hFF00_0000);
    snap_read_count(7'd24, count);
    if (count != (1 << COUNT_W) - 1)
      fail($sformatf("train_count %0d after a save from %0d", count, (1 << COUNT_W) - 1));

    // DC tracking saturates at both ends
    // Samples 16 LSB inside an offset at the end of its range sit between the inner levels, so every error
    // pushes the offset further out.
    foreach (dc_ends[i]) begin
      logic [6:0] link;
      link = 7'(25 + i);
      active = cleared_snapshot();
      active[SNAP_DC +: 8] = 8'(dc_ends[i]);
      snap_write(link, COPY_BOTH, active);
      lane_load(link);
      lane_idle(SAFE_LEAD_CYCLES - 1);
      for (int n = 0; n < 24; n++)
        lane_drive(1'b0, 7'(random_word()), 1'b1, 1'b1, 1'b0, random_word(), {SLICES{8'(dc_samples[i])}});
      lane_idle(40);
      wait_lane_quiet();
      snap_read(link, COPY_ACTIVE, active);
      if (dc_field(active) != dc_ends[i])
        fail($sformatf("DC offset %0d saved after tracking from %0d", dc_field(active), dc_ends[i]));
    end
  endtask

  task automatic test_collisions();
    snapshot_t held;
    snapshot_t seen;
    logic [63:0] pattern;
    logic [63:0] word;
    bit host_last [$];
    int send_offset [$];
    int earliest_host;
    int latest_save;
    int trip;
    int tag;
    longint fall;

    // A restore and a save go ahead of a running clear.
    model_track = 1'b1;
    model_levels(SLICER_RESET);
    held = echo_snapshot(0, TAPS - 1 + 40, 1'b0);
    snap_write(7'd127, COPY_BOTH, held);
    wait_lane_quiet();
    lane_transmit(40);
    lane_idle(4);
    reg_write(REG_SNAP_COMMAND, COMMAND_CLEAR);
    restore_known(7'd127, held, held, SAFE_LEAD_CYCLES);
    lane_receive(24, 24);
    lane_idle(40);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0002);
    snap_wait_idle();
    snap_read(7'd127, COPY_ACTIVE, seen);
    compare_snapshot("link 127 not cleared after its restore and save during the clear", seen, cleared_snapshot());
    model_track = 1'b0;
    model_known = 1'b0;

    // A host write swept across the grant of a save to the same link.
    ring_issue(KIND_WRITE, REG_SNAP_DATA_LO, 32'h0000_0000, 1'b0, 32'd0, 32'd0, tag);
    ring_wait(tag);
    trip = int'(done_cycle[tag] - sent_cycle[tag]);
    pattern = 64'hA5C3_5A3C_0F0F_F0F0;
    earliest_host = 1000;
    latest_save = -1000;
    lane_transmit(40);
    for (int offset = -trip - 40; offset <= 24; offset += 3) begin
      wait_lane_quiet();
      reg_write(REG_SNAP_DATA_LO, pattern[31:0]);
      reg_write(REG_SNAP_DATA_HI, pattern[63:32]);
      reg_write(REG_SNAP_SELECT, select_word(7'd30, COPY_ACTIVE, 0));
      lane_idle(1);
      // The host write may land before the restore, which then starts from it.
      fall = cycle + trip + 16 + SAFE_LEAD_CYCLES + 24 + 1;
      fork
        begin
          lane_idle(trip + 16);
          lane_load(7'd30);
          lane_idle(SAFE_LEAD_CYCLES - 1);
          lane_receive(24, 24);
          lane_idle(SAVE_DELAY_CYCLES + trip + 60);
        end
        begin
          while (cycle < fall + offset - 1)
            @(negedge clk_lane);
          ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_WRITE, 1'b0, 32'd0, 32'd0, tag);
          ring_wait(tag);
          send_offset.push_back(int'(sent_cycle[tag] - fall));
        end
      join
      snap_wait_idle();
      wait_lane_quiet();
      snap_read_word(7'd30, COPY_ACTIVE, 0, word);
      host_last.push_back(word === pattern);
    end
    // The command leaves at the next ring slot and the save grant moves with the clk_qtr phase, so outcomes are
    // ordered by the cycle the command left, and both may be seen within two clk_qtr cycles of each other.
    foreach (host_last[i]) begin
      if (host_last[i] && send_offset[i] < earliest_host)
        earliest_host = send_offset[i];
      if (!host_last[i] && send_offset[i] > latest_save)
        latest_save = send_offset[i];
    end
    note($sformatf("host write against save: save last up to %0d, host last from %0d cycles after the fall of burst_train",
                   latest_save, earliest_host));
    if (host_last[0])
      fail("a host write well before the save outlived it");
    if (!host_last[host_last.size() - 1])
      fail("a host write well after the save was overwritten");
    if (latest_save - earliest_host > 2 * QTR_CYCLES)
      fail($sformatf("host write against save: host last from %0d but save last up to %0d", earliest_host, latest_save));

    // Commands held back by a stream of restores keep the selection and data they started with.
    held_read_command();
    held_write_command();
  endtask

  // Echo offset command

  function automatic snapshot_t with_echo(snapshot_t snapshot, int echo);
    snapshot[SNAP_ECHO +: ECHO_W] = ECHO_W'(echo < TAPS - 1 ? TAPS - 1 : echo);
    return snapshot;
  endfunction

  // O rides in SNAP_DATA_LO[8:0] with other bits set, and SNAP_SELECT's copy and word fields point elsewhere.
  task automatic offset_command(logic [6:0] link, int echo, int copy, int word);
    reg_write(REG_SNAP_DATA_LO, 32'hA5A5_A000 | 32'(echo));
    reg_write(REG_SNAP_DATA_HI, random_word());
    reg_write(REG_SNAP_SELECT, select_word(link, copy, word));
    reg_write(REG_SNAP_COMMAND, COMMAND_OFFSET);
    snap_wait_idle();
  endtask

  // One trained burst of link 82 with the same tail, samples and clk_qtr phase every time, so that its save is
  // the same every time too. The command, if any, leaves the host offset cycles after the fall of burst_train.
  logic [31:0] repeat_tail [40];
  logic [127:0] repeat_samples [32];
  int repeat_sent;

  task automatic repeated_burst(snapshot_t start, bit command, logic [6:0] command_link, int echo, int offset,
                                bit with_tail = 1'b1);
    longint fall;
    int tag;

    snap_write(7'd82, COPY_BOTH, start);
    wait_lane_quiet();
    if (command) begin
      reg_write(REG_SNAP_DATA_LO, 32'(echo));
      reg_write(REG_SNAP_SELECT, select_word(command_link, COPY_ACTIVE, 0));
    end
    align_phase0();
    fall = cycle + 1 + 40 + 4 + SAFE_LEAD_CYCLES + 24;
    capture_start = fall - 24;
    capture_length = 32 + RX_LATENCY_LIMIT + 2;
    capture_dec = new[capture_length];
    capture_dec_valid = new[capture_length];
    capture_dac_valid = new[capture_length];
    fork
      begin
        foreach (repeat_tail[n])
          lane_drive(1'b0, 7'd0, 1'b0, 1'b0, with_tail, repeat_tail[n], 128'd0);
        repeat (4)
          lane_drive(1'b0, 7'd0, 1'b0, 1'b0, 1'b0, 32'd0, 128'd0);
        lane_drive(1'b1, 7'd82, 1'b0, 1'b0, 1'b0, 32'd0, 128'd0);
        repeat (SAFE_LEAD_CYCLES - 1)
          lane_drive(1'b0, 7'd0, 1'b0, 1'b0, 1'b0, 32'd0, 128'd0);
        foreach (repeat_samples[n])
          lane_drive(1'b0, 7'd0, 1'b1, n < 24, 1'b0, 32'd0, repeat_samples[n]);
        repeat (SAVE_DELAY_CYCLES + 80)
          lane_drive(1'b0, 7'd0, 1'b0, 1'b0, 1'b0, 32'd0, 128'd0);
      end
      if (command) begin
        while (cycle < fall + offset - 1)
          @(negedge clk_lane);
        ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_OFFSET, 1'b0, 32'd0, 32'd0, tag);
        ring_wait(tag);
        repeat_sent = int'(sent_cycle[tag] - fall);
      end
    join
    capture_start = -1;
    snap_wait_idle();
    wait_lane_quiet();
  endtask

  task automatic test_offset_command();
    snapshot_t active;
    snapshot_t last_good;
    snapshot_t start;
    snapshot_t reference;
    snapshot_t quiet_reference;
    snapshot_t expected;
    snapshot_t seen;
    logic [31:0] reference_save;
    logic [31:0] decisions [];
    logic [31:0] status;
    int trip;
    int tag;

    model_track = 1'b1;
    model_known = 1'b0;
    model_levels(SLICER_RESET);
    wait_lane_quiet();
    reg_write(REG_STATUS, STATUS_STICKY);

    // A diverged active copy and a sound last-good copy: only the active O moves, raised to TAPS - 1 from below.
    active = echo_snapshot(5, 200, 1'b1);
    last_good = echo_snapshot(-7, 300, 1'b0);
    snap_write(7'd80, COPY_ACTIVE, active);
    snap_write(7'd80, COPY_LAST_GOOD, last_good);
    offset_command(7'd80, 52, COPY_LAST_GOOD, SNAP_WORDS);
    snap_read(7'd80, COPY_ACTIVE, seen);
    compare_snapshot("link 80 active copy after the offset command", seen, with_echo(active, 52));
    snap_read(7'd80, COPY_LAST_GOOD, seen);
    compare_snapshot("link 80 last-good copy after the offset command", seen, last_good);
    offset_command(7'd80, 3, COPY_BOTH, 0);
    active = with_echo(active, 3);
    snap_read(7'd80, COPY_ACTIVE, seen);
    compare_snapshot("link 80 active copy after the offset command below TAPS - 1", seen, active);
    snap_read(7'd80, COPY_LAST_GOOD, seen);
    compare_snapshot("link 80 last-good copy after the offset command below TAPS - 1", seen, last_good);
    reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);

    // The restore takes taps from last-good and the new O from the active copy.
    lane_transmit(40);
    lane_idle(4);
    restore_known(7'd80, last_good, active, SAFE_LEAD_CYCLES);
    lane_receive(24, 0);
    lane_idle(8);
    model_known = 1'b0;

    // A command while a clear runs is dropped.
    reg_write(REG_SNAP_COMMAND, COMMAND_CLEAR);
    reg_write(REG_SNAP_DATA_LO, 32'd300);
    reg_write(REG_SNAP_SELECT, select_word(7'd127, COPY_ACTIVE, 0));
    reg_write(REG_SNAP_COMMAND, COMMAND_OFFSET);
    reg_expect(REG_STATUS, 32'h0000_0008, STATUS_STICKY);
    snap_wait_idle();
    reg_write(REG_STATUS, STATUS_STICKY);
    snap_read(7'd127, COPY_ACTIVE, seen);
    compare_snapshot("link 127 took an offset command written during the clear", seen, cleared_snapshot());

    // The same trained burst again and again, with the command stepped across it and its save.
    reg_write(REG_QUALITY, 32'd0);
    start = echo_snapshot(0, 150, 1'b0);
    foreach (repeat_tail[n])
      repeat_tail[n] = random_word();
    foreach (repeat_samples[n])
      repeat_samples[n] = random_samples();
    repeated_burst(start, 1'b0, 7'd0, 0, 0);
    snap_read(7'd82, COPY_ACTIVE, reference);
    reg_read(REG_LAST_SAVE, reference_save);
    decisions = capture_dec;
    if (count_field(reference) != count_field(start) + 1)
      fail("link 82 did not save its trained burst");
    repeated_burst(start, 1'b0, 7'd0, 0, 0);
    snap_read(7'd82, COPY_ACTIVE, seen);
    compare_snapshot("link 82 saved differently from the same burst", seen, reference);

    for (int offset = -60; offset <= 30; offset += 3) begin
      int echo;
      echo = 200 + offset + 60;
      repeated_burst(start, 1'b1, 7'd82, echo, offset);
      expected = with_echo(reference, echo);
      snap_read(7'd82, COPY_ACTIVE, seen);
      compare_snapshot($sformatf("link 82 with the offset command sent %0d cycles from the fall of burst_train",
                                 repeat_sent), seen, expected);
      snap_read(7'd82, COPY_LAST_GOOD, seen);
      compare_snapshot($sformatf("link 82 last-good with the offset command sent %0d cycles from the fall",
                                 repeat_sent), seen, start);
      reg_expect(REG_LAST_SAVE, reference_save, '1);
      foreach (decisions[n])
        if (capture_dec[n] !== decisions[n]) begin
          fail($sformatf("decisions of link 82 changed with the offset command sent %0d cycles from the fall",
                         repeat_sent));
          break;
        end
    end

    // Without a tail the replay is zero and O can't change the training, so the command may also land before
    // and around the restore's grant. Wherever it lands, the save must write the new O.
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    reg_write(REG_QUALITY, 32'd0);
    repeated_burst(start, 1'b0, 7'd0, 0, 0, 1'b0);
    snap_read(7'd82, COPY_ACTIVE, quiet_reference);
    for (int offset = -100; offset <= -64; offset++) begin
      int echo;
      echo = 300 + offset;
      repeated_burst(start, 1'b1, 7'd82, echo, offset, 1'b0);
      snap_read(7'd82, COPY_ACTIVE, seen);
      compare_snapshot($sformatf("link 82 without a tail, offset command sent %0d cycles from the fall of burst_train",
                                 repeat_sent), seen, with_echo(quiet_reference, echo));
    end

    // A command for another link leaves the save's O alone.
    snap_write(7'd83, COPY_BOTH, echo_snapshot(0, 40, 1'b0));
    repeated_burst(start, 1'b1, 7'd83, 411, -30);
    snap_read(7'd82, COPY_ACTIVE, seen);
    compare_snapshot("link 82 took the O of an offset command for link 83", seen, reference);
    snap_read_word(7'd83, COPY_ACTIVE, SNAP_ECHO / 64, seen[63:0]);
    if (seen[SNAP_ECHO % 64 +: ECHO_W] != ECHO_W'(411))
      fail($sformatf("link 83 holds O %0d after its offset command", seen[SNAP_ECHO % 64 +: ECHO_W]));
    reg_write(REG_QUALITY, QUALITY_RESET);

    // A lane reset in each third lane cycle of an offset command
    ring_issue(KIND_READ, REG_LANE_INFO, 32'd0, 1'b1, LANE_INFO_VALUE, '1, tag);
    ring_wait(tag);
    trip = int'(done_cycle[tag] - sent_cycle[tag]);
    active = echo_snapshot(1, 90, 1'b0);
    last_good = echo_snapshot(2, 190, 1'b0);
    snap_write(7'd84, COPY_ACTIVE, active);
    snap_write(7'd84, COPY_LAST_GOOD, last_good);
    for (int offset = 0; offset <= trip + 16; offset += 3) begin
      int echo;
      echo = 100 + offset;
      reg_write(REG_SNAP_DATA_LO, 32'(echo));
      reg_write(REG_SNAP_SELECT, select_word(7'd84, COPY_ACTIVE, 0));
      ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_OFFSET, 1'b0, 32'd0, 32'd0, tag);
      wait_sent(tag);
      while (cycle + 1 < sent_cycle[tag] + offset)
        @(negedge clk_lane);
      lane_reset_pulse(LANE_RESET_MIN_CYCLES);
      ring_wait(tag);
      wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
      reg_expect(REG_SNAP_COMMAND, 32'd0, 32'h0000_0001);
      snap_read(7'd84, COPY_ACTIVE, seen);
      if (seen !== active)
        compare_snapshot($sformatf("link 84 after a lane reset %0d cycles into its offset command", offset), seen,
                         with_echo(active, echo));
      active = seen;
      snap_read(7'd84, COPY_LAST_GOOD, seen);
      compare_snapshot($sformatf("link 84 last-good after a lane reset %0d cycles into an offset command", offset),
                       seen, last_good);
    end
    reg_expect(REG_STATUS, 32'd0, STATUS_STICKY);
  endtask

  bit restores_running = 1'b0;

  // A burst_load in every cycle asks for a restore at every clk_qtr edge, and restores go ahead of host access.
  task automatic restore_stream();
    while (restores_running)
      lane_load(7'(96 + random_range(0, 7)));
    lane_idle(SAFE_LEAD_CYCLES);
  endtask

  task automatic held_read_command();
    logic [63:0] expected;
    logic [63:0] other;
    logic [31:0] low;
    logic [31:0] high;
    int tags [3];

    expected = {random_word(), random_word()};
    other = ~expected;
    snap_write_word(7'd44, COPY_LAST_GOOD, 3, expected);
    snap_write_word(7'd44, COPY_ACTIVE, 3, other);
    snap_write_word(7'd45, COPY_ACTIVE, 1, other);
    snap_write_word(7'd45, COPY_LAST_GOOD, 1, other);
    reg_write(REG_SNAP_SELECT, select_word(7'd44, COPY_LAST_GOOD, 3));
    model_known = 1'b0;
    restores_running = 1'b1;
    fork
      restore_stream();
      begin
        lane_idle(8);
        ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_READ, 1'b0, 32'd0, 32'd0, tags[0]);
        ring_issue(KIND_WRITE, REG_SNAP_SELECT, select_word(7'd45, COPY_ACTIVE, 1), 1'b0, 32'd0, 32'd0, tags[1]);
        ring_issue(KIND_READ, REG_SNAP_COMMAND, 32'd0, 1'b1, 32'd1, 32'd1, tags[2]);
        foreach (tags[i])
          ring_wait(tags[i]);
        restores_running = 1'b0;
      end
    join
    snap_wait_idle();
    reg_read(REG_SNAP_DATA_LO, low);
    reg_read(REG_SNAP_DATA_HI, high);
    track_set(REG_SNAP_DATA_LO, low);
    track_set(REG_SNAP_DATA_HI, high);
    if ({high, low} !== expected)
      fail($sformatf("read command held back by restores returned %016h, expected %016h from link 44 last-good word 3",
                     {high, low}, expected));
    reg_expect(REG_SNAP_SELECT, select_word(7'd45, COPY_ACTIVE, 1), '1);
  endtask

  task automatic held_write_command();
    logic [63:0] written;
    logic [63:0] later;
    logic [63:0] untouched;
    logic [63:0] word;
    int tags [5];

    written = {random_word(), random_word()};
    later = ~written;
    snap_read_word(7'd47, COPY_LAST_GOOD, 0, untouched);
    reg_write(REG_SNAP_DATA_LO, written[31:0]);
    reg_write(REG_SNAP_DATA_HI, written[63:32]);
    reg_write(REG_SNAP_SELECT, select_word(7'd46, COPY_BOTH, 2));
    restores_running = 1'b1;
    fork
      restore_stream();
      begin
        lane_idle(8);
        ring_issue(KIND_WRITE, REG_SNAP_COMMAND, COMMAND_WRITE, 1'b0, 32'd0, 32'd0, tags[0]);
        ring_issue(KIND_WRITE, REG_SNAP_SELECT, select_word(7'd47, COPY_LAST_GOOD, 0), 1'b0, 32'd0, 32'd0, tags[1]);
        ring_issue(KIND_WRITE, REG_SNAP_DATA_LO, later[31:0], 1'b0, 32'd0, 32'd0, tags[2]);
        ring_issue(KIND_WRITE, REG_SNAP_DATA_HI, later[63:32], 1'b0, 32'd0, 32'd0, tags[3]);
        ring_issue(KIND_READ, REG_SNAP_COMMAND, 32'd0, 1'b1, 32'd1, 32'd1, tags[4]);
        foreach (tags[i])
          ring_wait(tags[i]);
        restores_running = 1'b0;
      end
    join
    snap_wait_idle();
    snap_read_word(7'd46, COPY_ACTIVE, 2, word);
    if (word !== written)
      fail($sformatf("write command held back by restores left %016h in link 46 active word 2, expected %016h", word,
                     written));
    snap_read_word(7'd46, COPY_LAST_GOOD, 2, word);
    if (word !== written)
      fail($sformatf("write command held back by restores left %016h in link 46 last-good word 2, expected %016h", word,
                     written));
    snap_read_word(7'd47, COPY_LAST_GOOD, 0, word);
    if (word !== untouched)
      fail($sformatf("a selection written while a command was held back took the write (link 47 reads %016h)", word));
  endtask

  task automatic test_registers();
    logic [31:0] patterns [5];
    logic [6:0] writable [6];
    logic [6:0] unused [6];
    logic [6:0] sample_links [6];
    logic [63:0] word;
    logic [63:0] values [4];
    snapshot_t first;
    snapshot_t second;
    snapshot_t third;
    snapshot_t seen;

    background_percent = 15;

    // reset values
    reg_expect(REG_CONTROL, CONTROL_RESET, '1);
    reg_expect(REG_SLICER, SLICER_RESET, '1);
    reg_expect(REG_QUALITY, QUALITY_RESET, '1);
    reg_expect(REG_SNAP_SELECT, 32'd0, '1);
    reg_expect(REG_SNAP_DATA_LO, 32'd0, '1);
    reg_expect(REG_SNAP_DATA_HI, 32'd0, '1);
    reg_expect(REG_SNAP_COMMAND, 32'd0, '1);
    reg_expect(REG_STATUS, 32'd0, '1);
    reg_expect(REG_LAST_SAVE, 32'd0, '1);
    reg_expect(REG_LANE_INFO, LANE_INFO_VALUE, '1);
    unused = '{7'h0A, 7'h0F, 7'h10, 7'h3F, 7'h40, 7'h7F};
    foreach (unused[i])
      reg_expect(unused[i], 32'd0, '1);

    // read and write
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, random_word()};
    writable = '{REG_CONTROL, REG_SLICER, REG_QUALITY, REG_SNAP_SELECT, REG_SNAP_DATA_LO, REG_SNAP_DATA_HI};
    foreach (writable[i])
      foreach (patterns[p]) begin
        reg_write(writable[i], patterns[p]);
        reg_expect(writable[i], read_value(writable[i], patterns[p]), '1);
      end
    for (int code = 0; code < 4; code++) begin
      reg_write(REG_SNAP_SELECT, select_word(7'd77, code, 5));
      reg_expect(REG_SNAP_SELECT, select_word(7'd77, code == 3 ? 2 : code, 5), '1);
    end
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_SLICER, SLICER_RESET);
    reg_write(REG_QUALITY, QUALITY_RESET);
    reg_write(REG_SNAP_DATA_LO, 32'd0);
    reg_write(REG_SNAP_DATA_HI, 32'd0);

    // read-only registers and unused addresses
    reg_write(REG_LANE_INFO, 32'd0);
    reg_expect(REG_LANE_INFO, LANE_INFO_VALUE, '1);
    reg_write(REG_LAST_SAVE, '1);
    reg_expect(REG_LAST_SAVE, 32'd0, '1);
    reg_write(REG_STATUS, '1);
    reg_expect(REG_STATUS, 32'd0, '1);
    foreach (unused[i]) begin
      reg_write(unused[i], '1);
      reg_expect(unused[i], 32'd0, '1);
    end

    // clear of all links
    sample_links = '{7'd0, 7'd1, 7'd63, 7'd64, 7'd126, 7'd127};
    test_clear_timing();
    foreach (sample_links[i]) begin
      logic [6:0] link;
      link = sample_links[i];
      snap_read(link, COPY_ACTIVE, seen);
      compare_snapshot($sformatf("link %0d active copy after the clear", link), seen, cleared_snapshot());
      snap_read(link, COPY_LAST_GOOD, seen);
      compare_snapshot($sformatf("link %0d last-good copy after the clear", link), seen, cleared_snapshot());
    end

    // one host word for each copy code
    foreach (values[i])
      values[i] = {random_word(), random_word()};
    snap_write_word(7'd9, COPY_ACTIVE, 2, values[0]);
    snap_write_word(7'd9, COPY_LAST_GOOD, 2, values[1]);
    for (int code = 0; code < 4; code++) begin
      snap_read_word(7'd9, code, 2, word);
      if (word !== (code == COPY_LAST_GOOD ? values[1] : values[0]))
        fail($sformatf("word read with copy code %0d: %016h", code, word));
    end
    snap_write_word(7'd9, COPY_BOTH, 2, values[2]);
    snap_read_word(7'd9, COPY_ACTIVE, 2, word);
    if (word !== values[2])
      fail("write to both copies missed the active copy");
    snap_read_word(7'd9, COPY_LAST_GOOD, 2, word);
    if (word !== values[2])
      fail("write to both copies missed the last-good copy");
    snap_write_word(7'd9, 3, 2, values[3]);
    snap_read_word(7'd9, COPY_ACTIVE, 2, word);
    if (word !== values[3])
      fail("write with copy code 3 missed the active copy");
    snap_read_word(7'd9, COPY_LAST_GOOD, 2, word);
    if (word !== values[3])
      fail("write with copy code 3 missed the last-good copy");
    for (int link = 8; link <= 10; link++)
      for (int copy = 0; copy < 2; copy++) begin
        first = cleared_snapshot();
        if (link == 9)
          first[128 +: 64] = values[3];
        snap_read(7'(link), copy, seen);
        compare_snapshot($sformatf("link %0d copy %0d after a write to link 9 word 2", link, copy), seen, first);
      end

    // every word of two links
    first = echo_snapshot(random_range(-100, 100), random_range(0, 511), 1'b1);
    second = echo_snapshot(random_range(-100, 100), random_range(0, 511), 1'b0);
    for (int w = 0; w < SNAP_WORDS; w++)
      third[64 * w +: 64] = {random_word(), random_word()};
    snap_write(7'd11, COPY_ACTIVE, first);
    snap_write(7'd11, COPY_LAST_GOOD, second);
    snap_write(7'd12, COPY_BOTH, third);
    snap_read(7'd11, COPY_ACTIVE, seen);
    compare_snapshot("link 11 active copy read back wrong", seen, first);
    snap_read(7'd11, COPY_LAST_GOOD, seen);
    compare_snapshot("link 11 last-good copy read back wrong", seen, second);
    snap_read(7'd12, COPY_ACTIVE, seen);
    compare_snapshot("link 12 active copy read back wrong", seen, third);
    snap_read(7'd12, COPY_LAST_GOOD, seen);
    compare_snapshot("link 12 last-good copy read back wrong", seen, third);

    // last-good reads after active reads of another link
    // A macro that is not enabled keeps its last output, so each last-good read
    // follows an active read of a link whose last-good word differs.
    for (int w = 0; w < SNAP_WORDS; w++) begin
      snap_read_word(7'd11, COPY_ACTIVE, w, word);
      snap_read_word(7'd12, COPY_LAST_GOOD, w, word);
      if (word !== third[64 * w +: 64])
        fail($sformatf("link 12 last-good word %0d after a read of link 11 reads %016h", w, word));
      snap_read_word(7'd12, COPY_ACTIVE, w, word);
      snap_read_word(7'd11, COPY_LAST_GOOD, w, word);
      if (word !== second[64 * w +: 64])
        fail($sformatf("link 11 last-good word %0d after a read of link 12 reads %016h", w, word));
    end

    // word numbers past the snapshot are ignored
    if (SNAP_WORDS < 8) begin
      reg_write(REG_SNAP_DATA_LO, 32'h1234_5678);
      reg_write(REG_SNAP_DATA_HI, 32'h9ABC_DEF0);
      reg_write(REG_SNAP_SELECT, select_word(7'd12, COPY_BOTH, SNAP_WORDS));
      reg_write(REG_SNAP_COMMAND, COMMAND_WRITE);
      snap_wait_idle();
      reg_write(REG_SNAP_COMMAND, COMMAND_READ);
      snap_wait_idle();
      reg_expect(REG_SNAP_DATA_LO, 32'h1234_5678, '1);
      reg_expect(REG_SNAP_DATA_HI, 32'h9ABC_DEF0, '1);
      snap_read(7'd12, COPY_ACTIVE, seen);
      compare_snapshot("a write past the last word changed link 12", seen, third);
      snap_read(7'd12, COPY_LAST_GOOD, seen);
      compare_snapshot("a write past the last word changed the last-good copy of link 12", seen, third);
    end

    test_sticky_bits();
    test_collisions();
    test_offset_command();
  endtask

  // Fine step of the later training updates

  task automatic test_step_fine();
    logic [31:0] value;

    // every step_fine value reads back, and the lane reset restores 12
    for (int fine = 0; fine < 16; fine++) begin
      value = random_word();
      value[11:8] = 4'(fine);
      reg_write(REG_CONTROL, value);
      reg_expect(REG_CONTROL, read_value(REG_CONTROL, value), '1);
    end
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    reg_expect(REG_CONTROL, CONTROL_RESET, '1);

    // Step 6 for the first four updates of each training and step_fine 8 from the fifth on. The case's
    // decisions or snapshots differ for a switch at the fourth or the sixth update, and for a count that
    // the restore does not clear.
    run_vectors("step_fine", 1'b0);

    // The same stimulus with CONTROL[11:8] at 0 adapts with step alone.
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    run_vectors("step_fine_off", 1'b0);

    // CONTROL written while links train, so that adapt_en is set after the first updates and step_fine changes
    // near the fifth, each write landing on one of the clk_qtr edges around them
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    run_vectors("step_fine_writes", 1'b0);

    // The release probe of the interface runs while a burst trains and leaves its snapshot as the model's.
    lane_reset_pulse(LANE_RESET_MIN_CYCLES);
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
    run_vectors("release_probe", 1'b0);
  endtask

  // Dispatch

  // About three times each run's simulated time at 1 ns.
  function automatic real test_watchdog_ns(string name);
    case (name)
      "transfers": return 700_000.0 * period_ns;
      "registers", "offset_command": return 900_000.0 * period_ns;
      "diverge", "divergence_margin": return 300_000.0 * period_ns;
      "bursts", "ring_reset": return 450_000.0 * period_ns;
      default: return 150_000.0 * period_ns;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_vectors("workload", 1'b1);
      "adapt": begin
        run_vectors("adapt", 1'b0);
        test_step_fine();
      end
      "diverge": begin
        run_vectors("diverge", 1'b0);
        // The case must end on a real divergence, a saturated tap.
        reg_expect(REG_LAST_SAVE, 32'h0006_0000, 32'h0006_0000);
        test_training_divergence();
        test_divergence_margin();

        // The clamp case starts from a lane reset with an empty tail, as its model does.
        lane_reset_pulse(LANE_RESET_MIN_CYCLES);
        wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
        run_vectors("clamp", 1'b0);
      end
      "tail": begin
        run_vectors("tail", 1'b0);
        lane_reset_pulse(LANE_RESET_MIN_CYCLES);
        wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
        run_vectors("stale_dc", 1'b0);
      end
      "ring_reset": begin
        test_ring_reset();
        test_reset_pointer();
        test_reset_nack();
        test_reset_overlap();
        test_reset_after_recovery();
      end
      "ring_order": begin
        test_ring_order();
        test_blocked_responses();
        test_resend();
      end
      "bursts": begin
        test_bursts();
        test_own_restore();
        test_spent_restore();
        test_two_restores_spent();
        // The model starts from a lane reset, so the spacing case gets one of its own.
        lane_reset_pulse(LANE_RESET_MIN_CYCLES);
        wait_ring_cycles(LANE_RECOVERY_RING_CYCLES);
        run_vectors("spacing", 1'b0);
      end
      "replay": begin
        // The edge cases need the empty tail of the power-up.
        test_replay_edge();
        test_replay();
      end
      "resets": test_resets();
      "transfers": test_transfers();
      "registers": test_registers();
      // directed cases alone, for runs by hand
      "reset_pointer": test_reset_pointer();
      "own_restore": test_own_restore();
      "spent_restore": test_spent_restore();
      "two_restores_spent": test_two_restores_spent();
      "training_divergence": test_training_divergence();
      "clamp": run_vectors("clamp", 1'b0);
      "offset_command": test_offset_command();
      "resend": test_resend();
      "blocked_responses": test_blocked_responses();
      "reset_nack": test_reset_nack();
      "reset_overlap": test_reset_overlap();
      "reset_after_recovery": test_reset_after_recovery();
      "divergence_margin": test_divergence_margin();
      "replay_edge": test_replay_edge();
      "step_fine": test_step_fine();
      default: fatal({"unknown test '", name, "'"});
    endcase
  endtask

  // Run

  initial begin : main
    int ring_phase_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("ring_phase_ps=%d", ring_phase_ps))
      ring_phase_ns = ring_phase_ps / 1000.0;
    if ($value$plusargs("cases=%s", case_root))
      ;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      tracked_count[a] = 0;
      track_set(7'(a), reset_value(7'(a)));
    end
    for (int w = 0; w < TAIL_WORDS; w++) begin
      tail_word[w] = '0;
      tail_valid[w] = 1'b0;
    end
    for (int i = 0; i < LOG_DEPTH; i++) begin
      log_accept[i] = 1'b0;
      log_first_ignored[i] = 1'b0;
      log_last_reset[i] = 0;
      log_expect_known[i] = 1'b0;
      log_tx_valid[i] = 1'b0;
      log_rx[i] = 1'b0;
      log_dac_valid[i] = 1'b0;
      log_dec_valid[i] = 1'b0;
    end
    model_reset();
    watchdog_ns = test_watchdog_ns(test_name);

    fork
      forever #(period_ns / 2.0) clk_lane = ~clk_lane;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    // Both resets from time 0, the ring released first.
    repeat (8) @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.35);
    rst_ring_n = 1'b1;
    ring_reset_low = 1'b0;
    ring_release_time = $realtime;
    expect_reset_nack();
    ring_checks = 1'b1;
    repeat (2) @(posedge clk_ring);
    ring_drive_enable = 1'b1;
    repeat (2) @(posedge clk_ring);
    @(negedge clk_lane);
    rst_lane_n = 1'b1;
    lane_reset_low = 1'b0;
    lane_release_time = $realtime;
    lane_release_cycle = cycle;
    lane_phase0_cycle = cycle + 2;
    checks_from_cycle = cycle;
    wait_ring_cycles(LANE_RECOVERY_RING_CYCLES + 2);

    run_test(test_name);

    lane_idle(CHECK_LAG + 8);
    ring_drain();
    finish_run();
  end

endmodule
