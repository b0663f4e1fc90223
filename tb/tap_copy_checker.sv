// Tap copy enable phase, bound into the canceller for RTL runs only
module tap_copy_checker
  import purslane_pkg::*;
(
  input logic                      clk_lane,
  input logic                      clk_half,
  input logic                      rst,
  input logic                      copy_en,
  input logic [2*TAPS*TAP_W-1:0]   tap_copy,
  input logic [2*TAPS*TAP3_W-1:0]  tap3_copy
);

  int unsigned half_edges = 0;
  int unsigned counted_edges = 0;
  bit armed = 1'b0;
  bit previous_reset = 1'b1;
  logic previous_copy_en = 1'b0;
  logic [2*TAPS*TAP_W-1:0] previous_taps;
  logic [2*TAPS*TAP3_W-1:0] previous_taps3;
  longint cycles_checked = 0;

  always @(posedge clk_half)
    half_edges++;

  function automatic string edge_text(bit half_edge);
    if (half_edge)
      return "ended on a clk_half edge";
    return "ended between clk_half edges";
  endfunction

  // Sample in mid-cycle, where neither clock moves. The lane reset opens both
  // divider gates and loads constant zeros into the copies, so a cycle in
  // reset is not a broadcast and is left out. Nothing is judged before the
  // reset has first acted.
  always @(negedge clk_lane) begin
    bit half_edge;
    half_edge = half_edges != counted_edges;
    counted_edges = half_edges;

    if (armed && !previous_reset) begin
      cycles_checked++;
      copy_en_phase: assert (previous_copy_en === half_edge)
        else $error("copy_en was %b in a clk_lane cycle that %s", previous_copy_en, edge_text(half_edge));
      copy_only_when_enabled: assert (previous_copy_en === 1'b1
                                      || (tap_copy === previous_taps && tap3_copy === previous_taps3))
        else $error("tap copies changed at the end of a clk_lane cycle with copy_en low");
    end

    if (rst === 1'b1)
      armed = 1'b1;
    previous_reset = rst !== 1'b0;
    previous_copy_en = copy_en;
    previous_taps = tap_copy;
    previous_taps3 = tap3_copy;
  end

  final
    if (armed && cycles_checked == 0)
      $error("tap copy checker saw no clk_lane cycle out of reset");

endmodule

bind echo_canceller tap_copy_checker copy_phase (
  .clk_lane(clk_lane),
  .clk_half(clk_half),
  .rst(rst),
  .copy_en(copy_en),
  .tap_copy(tap_copy),
  .tap3_copy(tap3_copy)
);
