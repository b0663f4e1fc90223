// One canceller output, y_full = (x << 6) - sum over j of h[j] * w[TAPS-1+k-j].
// Each replay symbol arrives decoded as {positive, triple, single}, and picks a
// term of 0, h or 3h that is inverted for a positive symbol. The +1 that
// completes each inversion goes into the empty low bit of a carry row, and the
// few left over are counted into the free low bits of the x << 6 row. Stage A
// reduces the rows with 3:2 compressors to at most six (S4), stage B reduces
// them to two (S5), and stage C adds the two (S6).
module canceller_slice
  import purslane_pkg::*;
(
  input  logic                    clk_lane,
  input  logic [X_W-1:0]          x,
  input  logic [3*TAPS-1:0]       selects,
  input  logic [TAPS*TAP_W-1:0]   taps,
  input  logic [TAPS*TAP3_W-1:0]  taps3,
  output logic [Y_W-1:0]          y_full
);

  // Rows are summed modulo 2^Y_W. Every term has its sign bit inverted, which
  // adds 2^(width-1) to it, and the constant row takes those offsets back out.
  localparam logic [Y_W-1:0] OFFSET_ROW = Y_W'(-(TAPS * (1 << (TAP3_W - 1)) + (1 << (X_W + 5))));

  // 3:2 compressor counts
  function automatic int reduced(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  // tap rows and the constant row, before level
  function automatic int main_rows(input int level);
    int rows;
    rows = TAPS + 1;
    for (int step = 0; step < level; step++) begin
      rows = reduced(rows);
    end
    return rows;
  endfunction

  // the x row joins at the last stage A level
  function automatic int stage_a_levels();
    int levels;
    levels = 1;
    while (reduced(main_rows(levels - 1) + 1) > 6) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int A_LEVELS = stage_a_levels();
  localparam int A_ROWS = reduced(main_rows(A_LEVELS - 1) + 1);

  function automatic int rows_into_a(input int level);
    return (level == A_LEVELS - 1) ? main_rows(level) + 1 : main_rows(level);
  endfunction

  // carry rows made before level, each with a free low bit
  function automatic int carries_before(input int level);
    int carries;
    carries = 0;
    for (int step = 0; step < level; step++) begin
      carries += rows_into_a(step) / 3;
    end
    return carries;
  endfunction

  localparam int CARRY_SLOTS = carries_before(A_LEVELS);

  function automatic int rows_into_b(input int level);
    int rows;
    rows = A_ROWS;
    for (int step = 0; step < level; step++) begin
      rows = reduced(rows);
    end
    return rows;
  endfunction

  function automatic int stage_b_levels();
    int levels;
    levels = 0;
    while (rows_into_b(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int B_LEVELS = stage_b_levels();

  logic [TAP3_W-1:0]   term [TAPS];
  logic [TAPS-1:0]     negate;
  logic [5:0]          negate_count;
  logic [Y_W-1:0]      first_rows [TAPS + 1];
  logic [Y_W-1:0]      x_row;
  logic [Y_W-1:0]      partial [A_ROWS];
  logic [Y_W-1:0]      sum_row;
  logic [Y_W-1:0]      carry_row;

  // term select
  for (genvar tap = 0; tap < TAPS; tap++) begin : select
    localparam int SYMBOL = TAPS - 1 - tap;

    logic [TAP3_W-1:0] single;
    logic [TAP3_W-1:0] triple;
    logic [TAP3_W-1:0] magnitude;

    assign single = TAP3_W'($signed(taps[tap * TAP_W +: TAP_W]));
    assign triple = taps3[tap * TAP3_W +: TAP3_W];

    assign magnitude = ({TAP3_W{selects[3 * SYMBOL]}} & single) | ({TAP3_W{selects[3 * SYMBOL + 1]}} & triple);
    assign negate[tap] = selects[3 * SYMBOL + 2];
    assign term[tap] = magnitude ^ {TAP3_W{negate[tap]}};

    assign first_rows[tap + 1] = Y_W'({~term[tap][TAP3_W-1], term[tap][TAP3_W-2:0]});
  end

  assign first_rows[0] = OFFSET_ROW;

  // inversions beyond the carry slots
  always_comb begin
    negate_count = '0;
    for (int tap = CARRY_SLOTS; tap < TAPS; tap++) begin
      negate_count = negate_count + 6'(negate[tap]);
    end
  end

  assign x_row = Y_W'({~x[X_W-1], x[X_W-2:0], negate_count});

  // stage A compressors
  for (genvar level = 0; level < A_LEVELS; level++) begin : level_a
    localparam int CARRIED = main_rows(level);
    localparam int INPUTS = rows_into_a(level);
    localparam int GROUPS = INPUTS / 3;

    logic [Y_W-1:0] rows [INPUTS];
    logic [Y_W-1:0] outputs [reduced(INPUTS)];

    for (genvar row = 0; row < CARRIED; row++) begin : gather
      if (level == 0) begin : first
        assign rows[row] = first_rows[row];
      end else begin : later
        assign rows[row] = level_a[level - 1].outputs[row];
      end
    end

    if (level == A_LEVELS - 1) begin : join_x
      assign rows[CARRIED] = x_row;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [Y_W-1:0] a;
      logic [Y_W-1:0] b;
      logic [Y_W-1:0] c;

      assign a = rows[3 * group];
      assign b = rows[3 * group + 1];
      assign c = rows[3 * group + 2];
      logic [Y_W-1:0] carry;
      logic           slot;

      if (carries_before(level) + group < TAPS) begin : fill
        assign slot = negate[carries_before(level) + group];
      end else begin : empty
        assign slot = 1'b0;
      end

      assign carry = (a & b) | (a & c) | (b & c);
      assign outputs[2 * group] = a ^ b ^ c;
      assign outputs[2 * group + 1] = (carry << 1) | Y_W'(slot);
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : pass
      assign outputs[row - GROUPS] = rows[row];
    end
  end

  // S4
  always_ff @(posedge clk_lane) begin
    for (int row = 0; row < A_ROWS; row++) begin
      partial[row] <= level_a[A_LEVELS - 1].outputs[row];
    end
  end

  // stage B compressors
  for (genvar level = 0; level < B_LEVELS; level++) begin : level_b
    localparam int INPUTS = rows_into_b(level);
    localparam int GROUPS = INPUTS / 3;

    logic [Y_W-1:0] rows [INPUTS];
    logic [Y_W-1:0] outputs [reduced(INPUTS)];

    for (genvar row = 0; row < INPUTS; row++) begin : gather
      if (level == 0) begin : first
        assign rows[row] = partial[row];
      end else begin : later
        assign rows[row] = level_b[level - 1].outputs[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [Y_W-1:0] a;
      logic [Y_W-1:0] b;
      logic [Y_W-1:0] c;

      assign a = rows[3 * group];
      assign b = rows[3 * group + 1];
      assign c = rows[3 * group + 2];
      assign outputs[2 * group] = a ^ b ^ c;
      assign outputs[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : pass
      assign outputs[row - GROUPS] = rows[row];
    end
  end

  // S5
  always_ff @(posedge clk_lane) begin
    sum_row <= level_b[B_LEVELS - 1].outputs[0];
    carry_row <= level_b[B_LEVELS - 1].outputs[1];
  end

  // S6 stage C
  always_ff @(posedge clk_lane) begin
    y_full <= sum_row + carry_row;
  end

endmodule
