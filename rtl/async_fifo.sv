// Four-entry asynchronous FIFO with a reset handshake
//
// Entries sit in flops written in the write clock and read through a mux in
// the read clock. Full and empty come from Gray pointers as in the reference
// document "Asynchronous FIFO", section "Asynchronous FIFO empty or full
// detection", with two-flop synchronizers between the sides. Both halves are
// held in reset while either side is, and the lane half leads a four-phase
// handshake so that it clears its pointers after the ring half and leaves
// reset last. Every lane reset starts a new handshake, whatever state the
// lane half was in.
module async_fifo #(
  parameter int WIDTH = 40,
  parameter bit LANE_WRITES = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_active,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_active
);

  localparam int DEPTH = 4;
  localparam int ADDR_W = 2;

  // Lane clock cycles after a lane reset before the lane half may ask. At
  // 250 MHz this covers four clk_ring cycles and the acknowledge
  // synchronizer, after which the ring half's handshake flops hold values of
  // their inputs even when the lane reset came at power-up.
  localparam int FLUSH_CYCLES = 12;

  // Bit 2 is set exactly in the three states that ask the ring half, so the
  // request leaves a flop and can't glitch into its synchronizer.
  typedef enum logic [2:0] {
    RUN = 3'b000,
    RELEASE = 3'b001,
    RESTART = 3'b010,
    FREEZE = 3'b100,
    ZERO = 3'b101,
    SETTLE = 3'b110
  } lane_state_t;

  logic lane_clk;
  logic lane_reset;
  logic ring_clk;
  logic ring_reset;

  // Synthesis must keep this encoding, since bit 2 is the request.
  (* fsm_encoding = "none" *)
  lane_state_t lane_state;
  lane_state_t lane_state_next;
  logic lane_request;
  logic lane_zero;
  logic lane_active;
  logic acknowledge_seen;
  logic busy_seen;
  logic [3:0] flush_count;
  logic flushed;

  logic request_seen;
  logic ring_cleared;
  logic ring_acknowledge;
  logic ring_busy;
  logic ring_zero;
  logic ring_active;

  logic write_zero;
  logic read_zero;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDR_W:0] write_binary;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_binary_next;
  logic [ADDR_W:0] read_binary;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_binary_next;
  logic [ADDR_W:0] write_gray_seen;
  logic [ADDR_W:0] read_gray_seen;
  logic full;
  logic empty;
  logic push;
  logic pop;

  // sides by role
  if (LANE_WRITES) begin : lane_writes
    assign lane_clk = write_clk;
    assign lane_reset = write_reset;
    assign ring_clk = read_clk;
    assign ring_reset = read_reset;
    assign write_zero = lane_zero;
    assign write_active = lane_active;
    assign read_zero = ring_zero;
    assign read_active = ring_active;
  end else begin : lane_reads
    assign lane_clk = read_clk;
    assign lane_reset = read_reset;
    assign ring_clk = write_clk;
    assign ring_reset = write_reset;
    assign write_zero = ring_zero;
    assign write_active = ring_active;
    assign read_zero = lane_zero;
    assign read_active = lane_active;
  end

  // lane half handshake
  sync_2ff #(.WIDTH(1)) acknowledge_sync (
    .clk(lane_clk),
    .d(ring_acknowledge),
    .q(acknowledge_seen)
  );

  sync_2ff #(.WIDTH(1)) busy_sync (
    .clk(lane_clk),
    .d(ring_busy),
    .q(busy_seen)
  );

  // A lane reset puts the lane half in RESTART, and so does a ring reset
  // that meets it in RELEASE. RESTART waits for the old acknowledge to fall
  // before asking again, since asking early could take the old acknowledge
  // for a new one. After a lane reset it also waits out FLUSH_CYCLES, because
  // at power-up the ring half may hold a stale acknowledge until its clock
  // has run.
  always_comb begin
    lane_state_next = lane_state;
    case (lane_state)
      RUN: begin
        if (busy_seen) begin
          lane_state_next = FREEZE;
        end
      end
      FREEZE: begin
        if (acknowledge_seen) begin
          lane_state_next = ZERO;
        end
      end
      ZERO: begin
        lane_state_next = SETTLE;
      end
      SETTLE: begin
        if (!busy_seen) begin
          lane_state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (busy_seen) begin
          lane_state_next = RESTART;
        end else if (!acknowledge_seen) begin
          lane_state_next = RUN;
        end
      end
      default: begin
        if (!acknowledge_seen && flushed) begin
          lane_state_next = FREEZE;
        end
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      lane_state <= RESTART;
    end else begin
      lane_state <= lane_state_next;
    end
  end

  // flush wait
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      flush_count <= '0;
    end else if (!flushed) begin
      flush_count <= flush_count + 1'b1;
    end
  end

  assign flushed = flush_count == 4'(FLUSH_CYCLES);

  assign lane_request = lane_state[2];
  assign lane_active = (lane_state == RUN) & ~lane_reset;

  // Clear the lane pointers from the acknowledge on, at least two cycles
  // before the request falls.
  assign lane_zero = ((lane_state == FREEZE) & acknowledge_seen) | (lane_state == ZERO) | (lane_state == SETTLE);

  // ring half handshake
  sync_2ff #(.WIDTH(1)) request_sync (
    .clk(ring_clk),
    .d(lane_request),
    .q(request_seen)
  );

  // Hold the pointers on a ring reset until the lane half has frozen its own,
  // because a jump of the ring pointers would look like traffic to a running
  // lane half. The acknowledge follows the clearing by one cycle.
  always_ff @(posedge ring_clk) begin
    ring_cleared <= request_seen;
    ring_acknowledge <= ring_cleared & request_seen;
    if (ring_reset) begin
      ring_busy <= 1'b1;
    end else if (request_seen) begin
      ring_busy <= 1'b0;
    end
  end

  // Stay out of traffic one cycle after the request falls. A lane pointer bit
  // that resolved late in its synchronizer has then arrived as well.
  assign ring_zero = request_seen;
  assign ring_active = ~ring_reset & ~ring_busy & ~request_seen & ~ring_cleared;

  // write side
  assign full = write_gray == {~read_gray_seen[ADDR_W:ADDR_W-1], read_gray_seen[ADDR_W-2:0]};
  assign write_ready = ~write_active | ~full;
  assign push = write_valid & write_active & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_zero) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDR_W-1:0]] <= write_data;
    end
  end

  sync_2ff #(.WIDTH(ADDR_W + 1)) read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // read side
  assign empty = read_gray == write_gray_seen;
  assign read_valid = read_active & ~empty;
  assign read_data = storage[read_binary[ADDR_W-1:0]];
  assign pop = read_valid & read_ready;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_zero) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(ADDR_W + 1)) write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

endmodule
