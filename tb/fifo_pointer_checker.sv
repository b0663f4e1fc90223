// FIFO pointer zeroing against the other half's traffic, bound into async_fifo for RTL runs only
module fifo_pointer_checker #(
  parameter bit LANE_WRITES = 1'b0
) (
  input logic       write_clk,
  input logic       read_clk,
  input logic [2:0] write_gray,
  input logic [2:0] read_gray,
  input logic       lane_active,
  input logic       ring_active
);

  logic lane_clk;
  logic ring_clk;
  logic [2:0] lane_pointer;
  logic [2:0] ring_pointer;

  assign lane_clk = LANE_WRITES ? write_clk : read_clk;
  assign ring_clk = LANE_WRITES ? read_clk : write_clk;
  assign lane_pointer = LANE_WRITES ? write_gray : read_gray;
  assign ring_pointer = LANE_WRITES ? read_gray : write_gray;

  function automatic logic [2:0] gray_step(logic [2:0] gray);
    logic [2:0] binary;
    binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic string half_name(bit lane);
    if (lane)
      return LANE_WRITES ? "lane half (write side)" : "lane half (read side)";
    return LANE_WRITES ? "ring half (read side)" : "ring half (write side)";
  endfunction

  // The pointers have no reset of their own, so nothing is judged until the
  // lane half first runs after the power-up handshake.
  bit armed = 1'b0;
  int unsigned lane_zeroes = 0;
  int unsigned ring_zeroes = 0;
  longint lane_edges = 0;

  // lane half
  // Values read at an edge are those from before it, so the change seen here
  // was made at the previous edge, against the other half as it was then.
  logic [2:0] lane_before = '0;
  logic ring_active_before = 1'b0;

  always @(posedge lane_clk) begin
    if (armed) begin
      lane_edges++;
      if (lane_pointer !== lane_before && lane_pointer !== gray_step(lane_before)) begin
        lane_pointer_zero: assert (lane_pointer === 3'd0 && ring_active_before === 1'b0)
          else $error("%s pointer went from %b to %b while the ring half was in traffic", half_name(1'b1),
                      lane_before, lane_pointer);
        lane_zeroes++;
      end
    end
    if (lane_active === 1'b1)
      armed = 1'b1;
    lane_before = lane_pointer;
    ring_active_before = ring_active;
  end

  // ring half
  logic [2:0] ring_before = '0;
  logic lane_active_before = 1'b0;

  always @(posedge ring_clk) begin
    if (armed) begin
      if (ring_pointer !== ring_before && ring_pointer !== gray_step(ring_before)) begin
        ring_pointer_zero: assert (ring_pointer === 3'd0 && lane_active_before === 1'b0)
          else $error("%s pointer went from %b to %b while the lane half was in traffic", half_name(1'b0),
                      ring_before, ring_pointer);
        ring_zeroes++;
      end
    end
    ring_before = ring_pointer;
    lane_active_before = lane_active;
  end

  final begin
    if (lane_edges == 0)
      $error("FIFO pointer checker in the %s saw no lane clock edge after the first handshake", half_name(1'b1));
    else
      $display("note: %s pointer returned to zero %0d times, the ring half's %0d times", half_name(1'b1),
               lane_zeroes, ring_zeroes);
  end

endmodule

bind async_fifo fifo_pointer_checker #(.LANE_WRITES(LANE_WRITES)) pointer_zeroing (
  .write_clk(write_clk),
  .read_clk(read_clk),
  .write_gray(write_gray),
  .read_gray(read_gray),
  .lane_active(lane_active),
  .ring_active(ring_active)
);
