// Purslane-EC lane sizes and shared encodings
package purslane_pkg;

  // sizing
  localparam int TAPS = 16;
  localparam int SLICES = 16;
  localparam int WIN = SLICES + TAPS - 1;

  // arithmetic widths
  localparam int SAMPLE_W = 8;
  localparam int X_W = 9;
  localparam int TAP_W = 14;
  localparam int TAP3_W = 16;
  localparam int ACC_FRAC = 10;
  localparam int ACC_W = TAP_W + ACC_FRAC;
  localparam int Y_W = 21;
  localparam int Y_SHIFT = 4;
  localparam int YQ_W = 12;
  localparam int ERR_W = 10;
  localparam int DC_ACC_W = 16;
  localparam int MEAN_W = 12;
  localparam int COUNT_W = 16;

  // snapshot layout
  localparam int SNAP_W = TAP_W * TAPS + 48;
  localparam int SNAP_WORDS = (SNAP_W + 63) / 64;
  localparam int SNAP_DC = TAP_W * TAPS;
  localparam int SNAP_ECHO = SNAP_DC + 8;
  localparam int SNAP_MEAN = SNAP_ECHO + 9;
  localparam int SNAP_COUNT = SNAP_MEAN + MEAN_W;
  localparam int SNAP_GOOD = SNAP_COUNT + COUNT_W;
  localparam int SNAP_SATURATED = SNAP_GOOD + 1;
  localparam int SNAP_DIVERGED = SNAP_GOOD + 2;
  localparam int LINKS = 128;
  localparam int LINK_W = 7;

  // tail buffer
  localparam int TAIL_WORDS = 32;
  localparam int ECHO_W = 9;

  // ring
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_WRITE = 3'd2;
  localparam logic [2:0] KIND_READ_DATA = 3'd3;
  localparam logic [2:0] KIND_WRITE_ACK = 3'd4;
  localparam logic [2:0] KIND_NACK = 3'd5;

  // PAM4 Gray symbols
  localparam logic [1:0] SYMBOL_M3 = 2'b00;
  localparam logic [1:0] SYMBOL_M1 = 2'b01;
  localparam logic [1:0] SYMBOL_P1 = 2'b11;
  localparam logic [1:0] SYMBOL_P3 = 2'b10;

endpackage
