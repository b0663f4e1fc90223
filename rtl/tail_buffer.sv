// Transmit pipeline and tail buffer with echo replay.
// Every transmit word passes three registers to the DAC and is written into a
// 32-word tail, so the tail holds the last 512 symbols of the last burst. For a
// receive word in S1 we read the few consecutive tail words that its window
// touches, and in S2 we shift them by the symbol offset of the burst, so the
// window reaches S3 together with the samples.
module tail_buffer
  import purslane_pkg::*;
(
  input  logic                  clk_lane,
  input  logic                  rst,
  input  logic [2*SLICES-1:0]   tx_data,
  input  logic                  tx_valid,
  output logic [2*SLICES-1:0]   dac_data,
  output logic                  dac_valid,
  input  logic                  rx_s1,
  input  logic                  rx_s2,
  input  logic                  echo_load,
  input  logic [ECHO_W-1:0]     echo_restore,
  output logic [3*WIN-1:0]      window_s3
);

  localparam int WORD_W = 2 * SLICES;
  localparam int POSITION_W = $clog2(TAIL_WORDS);
  localparam int SHIFT_W = $clog2(SLICES);
  // A window of up to 49 symbols starting anywhere in a word touches at most four words.
  localparam int FETCH_WORDS = 4;
  localparam int BANK_W = 2;
  localparam int GROUPS = TAIL_WORDS / FETCH_WORDS;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int SEQUENCE_SYMBOLS = (2 * FETCH_WORDS - 1) * SLICES;
  localparam logic [ECHO_W-1:0] ECHO_MIN = ECHO_W'(TAPS - 1);
  // replay_count stops here, where every window lies past the tail
  localparam int COUNT_LIMIT = TAIL_WORDS;
  localparam int REPLAY_COUNT_W = $clog2(COUNT_LIMIT + 1);

  logic [WORD_W-1:0]                     tx_data_s1;
  logic                                  tx_valid_s1;
  logic [WORD_W-1:0]                     tx_data_s2;
  logic                                  tx_valid_s2;
  logic                                  first_word;
  logic [POSITION_W-1:0]                 write_index;
  logic [POSITION_W-1:0]                 write_position;
  logic [TAIL_WORDS-1:0][WORD_W-1:0]     tail_data;
  logic [TAIL_WORDS-1:0]                 tail_valid;
  logic [ECHO_W-1:0]                     echo_raised;
  logic [ECHO_W-1:0]                     replay_base;
  logic [REPLAY_COUNT_W-1:0]             replay_count;
  logic [REPLAY_COUNT_W-1:0]             logical_word;
  logic [POSITION_W-1:0]                 read_position;
  logic [FETCH_WORDS-1:0][WORD_W-1:0]    fetch_data;
  logic [FETCH_WORDS-1:0]                fetch_valid;
  logic [FETCH_WORDS-1:0][WORD_W-1:0]    fetched_data;
  logic [FETCH_WORDS-1:0]                fetched_valid;
  logic [GROUP_W-1:0]                    read_group;
  logic [BANK_W-1:0]                     read_bank;
  logic [BANK_W+SHIFT_W-1:0]             fetched_shift;
  logic [3*SEQUENCE_SYMBOLS-1:0]         sequence_symbols;
  logic [3*SEQUENCE_SYMBOLS-1:0]         aligned;

  // transmit pipeline
  always_ff @(posedge clk_lane) begin
    tx_data_s1 <= tx_data;
    tx_data_s2 <= tx_data_s1;
    dac_data <= tx_data_s2;
  end

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      tx_valid_s1 <= 1'b0;
      tx_valid_s2 <= 1'b0;
      dac_valid <= 1'b0;
    end else begin
      tx_valid_s1 <= tx_valid;
      tx_valid_s2 <= tx_valid_s1;
      dac_valid <= tx_valid_s2;
    end
  end

  // tail write
  assign first_word = tx_valid_s1 & ~tx_valid_s2;
  assign write_index = first_word ? '0 : write_position;

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      write_position <= '0;
    end else if (tx_valid_s1) begin
      write_position <= write_index + 1'b1;
    end
  end

  always_ff @(posedge clk_lane) begin
    for (int word = 0; word < TAIL_WORDS; word++) begin
      if (tx_valid_s1 && write_index == POSITION_W'(word)) begin
        tail_data[word] <= tx_data_s1;
      end
    end
  end

  // The first word of a burst drops the whole previous tail.
  always_ff @(posedge clk_lane) begin
    for (int word = 0; word < TAIL_WORDS; word++) begin
      if (rst) begin
        tail_valid[word] <= 1'b0;
      end else if (tx_valid_s1 && write_index == POSITION_W'(word)) begin
        tail_valid[word] <= 1'b1;
      end else if (first_word) begin
        tail_valid[word] <= 1'b0;
      end
    end
  end

  // echo offset
  assign echo_raised = (echo_restore < ECHO_MIN) ? ECHO_MIN : echo_restore;

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      replay_base <= '0;
    end else if (echo_load) begin
      replay_base <= echo_raised - ECHO_MIN;
    end
  end

  // receive word count, valid for the word in S1
  always_ff @(posedge clk_lane) begin
    if (rst || !rx_s1) begin
      replay_count <= '0;
    end else if (replay_count != REPLAY_COUNT_W'(COUNT_LIMIT)) begin
      replay_count <= replay_count + 1'b1;
    end
  end

  // S1 word read
  assign logical_word = REPLAY_COUNT_W'(replay_base[ECHO_W-1:SHIFT_W]) + replay_count;
  assign read_position = write_position + logical_word[POSITION_W-1:0];
  assign read_group = read_position[POSITION_W-1:BANK_W];
  assign read_bank = read_position[BANK_W-1:0];

  // Any four consecutive words hold one word of every bank (position modulo
  // four), so each bank needs only an 8:1 multiplexer, over the group of
  // read_position or the next one.
  for (genvar bank = 0; bank < FETCH_WORDS; bank++) begin : fetch
    logic                          wrap;
    logic [BANK_W-1:0]             order;
    logic [GROUP_W-1:0]            group;
    logic [GROUPS-1:0][WORD_W-1:0] bank_data;
    logic [GROUPS-1:0]             bank_valid;

    assign {wrap, order} = {1'b0, BANK_W'(bank)} - {1'b0, read_bank};
    assign group = read_group + GROUP_W'(wrap);

    for (genvar index = 0; index < GROUPS; index++) begin : gather
      assign bank_data[index] = tail_data[FETCH_WORDS * index + bank];
      assign bank_valid[index] = tail_valid[FETCH_WORDS * index + bank];
    end

    assign fetch_data[bank] = bank_data[group];
    assign fetch_valid[bank] = bank_valid[group] && int'(logical_word) + int'(order) < TAIL_WORDS;
  end

  always_ff @(posedge clk_lane) begin
    if (rx_s1) begin
      fetched_data <= fetch_data;
      fetched_valid <= fetch_valid;
      fetched_shift <= {read_bank, replay_base[SHIFT_W-1:0]};
    end
  end

  // S2 symbol shift, banks first put back in tail order
  for (genvar symbol = 0; symbol < SEQUENCE_SYMBOLS; symbol++) begin : unpack
    localparam int BANK = (symbol / SLICES) % FETCH_WORDS;
    localparam int POSITION = symbol % SLICES;

    assign sequence_symbols[3*symbol +: 3] = {fetched_valid[BANK], fetched_data[BANK][2*POSITION +: 2]};
  end

  always_comb begin
    aligned = sequence_symbols;
    for (int step = 0; step < BANK_W + SHIFT_W; step++) begin
      if (fetched_shift[step]) begin
        aligned = aligned >> (3 * (1 << step));
      end
    end
  end

  // Invalid symbols leave as 3'b000, so later stages never see a stale level.
  always_ff @(posedge clk_lane) begin
    for (int m = 0; m < WIN; m++) begin
      window_s3[3*m +: 3] <= aligned[3*m +: 3] & {3{aligned[3*m + 2] & rx_s2}};
    end
  end

endmodule
