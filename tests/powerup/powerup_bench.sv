// Power-up and early lane reset from an arbitrary start state, seen from the ring
`timescale 1ns/1ps

module powerup_bench;

  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_READ_DATA = 3'd3;
  localparam logic [2:0] KIND_WRITE_ACK = 3'd4;
  localparam logic [2:0] KIND_NACK = 3'd5;
  localparam logic [2:0] KIND_RESEND_READ = 3'd6;
  localparam logic [2:0] KIND_RESEND_WRITE = 3'd7;

  localparam logic [6:0] ADDR_CONTROL = 7'h00;
  localparam logic [6:0] ADDR_SLICER = 7'h01;
  localparam logic [6:0] ADDR_QUALITY = 7'h02;
  localparam logic [6:0] ADDR_SNAP_COMMAND = 7'h06;
  localparam logic [6:0] ADDR_STATUS = 7'h07;
  localparam logic [6:0] ADDR_LANE_INFO = 7'h09;
  localparam int REGISTERS = 10;
  localparam int BURST_WORDS = 64;
  localparam int BACKLOG_FILL = 20;

  localparam realtime RESPONSE_TIMEOUT = 2000.0;
  localparam realtime TAKE_TIMEOUT = 1000.0;
  localparam realtime CLEAR_TIMEOUT = 3000.0;
  localparam realtime IDLE_WATCH = 300.0;

  // The node comes up no sooner than this after rst_lane_n rises, with
  // every synchronizer taking its input at the first edge.
  localparam realtime NODE_UP = 163.0;

  logic         clk_lane = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_lane_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [127:0] adc_data = '0;
  logic [31:0]  dac_data;
  logic         dac_valid;
  logic [31:0]  tx_data = '0;
  logic         tx_valid = 1'b0;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         burst_load = 1'b0;
  logic [6:0]   burst_link = '0;
  logic         burst_rx = 1'b0;
  logic         burst_train = 1'b0;
  logic [5:0]   ring_id = 6'd0;
  logic [47:0]  ring_in_flit = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_out_flit;
  logic         ring_out_valid;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  purslane_lane dut (.*);

  // options
  string test = "power_up";
  int ring_phase_ps = 5500;
  int lane_reset_cycles = 3;
  int ring_reset_cycles = 3;
  int second_reset_cycles = 3;
  int second_reset_edge = 4;
  string start = "random";

  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("powerup: ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // The calling process waits, because it would go on running to the end
  // of the time step after $finish.
  task automatic stop();
    $display("0 passed, 1 failed");
    $finish;
    forever @(negedge clk_lane);
  endtask

  // clocks
  initial begin
    forever begin
      #0.5 clk_lane = ~clk_lane;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    #(ring_phase_ps / 1000.0);
    forever begin
      clk_ring = 1'b1;
      #5;
      clk_ring = 1'b0;
      #5;
    end
  end

  // reset register values, interface document
  function automatic logic [31:0] reset_value(int address);
    case (address)
      0: return 32'h00000CC3;
      1: return 32'h00006020;
      2: return 32'h00000040;
      9: return 32'h50450510;
      default: return 32'h00000000;
    endcase
  endfunction

  // Constructed starts. The request FIFO's lane half is left in a state of
  // its handshake that a lane reset must not trust, with three entries
  // between the pointers. The entries are writes that change registers and
  // start a clear, so executing any of them shows in the register reads.
  task automatic construct_start();
    if (start == "settle") begin
      dut.request_fifo.lane_state <= 3'b110;
    end else if (start == "zero") begin
      dut.request_fifo.lane_state <= 3'b101;
    end else if (start == "freeze") begin
      dut.request_fifo.lane_state <= 3'b100;
    end else if (start == "run") begin
      dut.request_fifo.lane_state <= 3'b000;
    end else begin
      error($sformatf("unknown start %s", start));
      stop();
    end
    dut.request_fifo.write_binary <= 3'd3;
    dut.request_fifo.write_gray <= 3'b010;
    dut.request_fifo.read_binary <= 3'd0;
    dut.request_fifo.read_gray <= 3'b000;
    dut.request_fifo.storage[0] <= {1'b1, ADDR_SNAP_COMMAND, 32'd3};
    dut.request_fifo.storage[1] <= {1'b1, ADDR_CONTROL, 32'd0};
    dut.request_fifo.storage[2] <= {1'b1, ADDR_QUALITY, 32'h123};
    dut.request_fifo.storage[3] <= {1'b1, ADDR_STATUS, 32'h0};
    dut.clocks.lane_reset_sync.stages.first_stage <= 1'b1;
    dut.clocks.lane_reset_sync.stages.q <= 1'b1;
    dut.clocks.ring_reset_sync.stages.first_stage <= 1'b0;
    dut.clocks.ring_reset_sync.stages.q <= 1'b0;
    dut.request_fifo.request_sync.first_stage <= 1'b0;
    dut.request_fifo.request_sync.q <= 1'b0;
    dut.request_fifo.ring_busy <= 1'b0;
    dut.request_fifo.busy_sync.first_stage <= 1'b0;
    dut.request_fifo.busy_sync.q <= 1'b0;

    // The ring half is idle, or still holds the acknowledge of an old
    // handshake.
    if (start == "settle" || start == "zero") begin
      dut.request_fifo.ring_cleared <= 1'b0;
      dut.request_fifo.ring_acknowledge <= 1'b0;
      dut.request_fifo.acknowledge_sync.first_stage <= 1'b0;
      dut.request_fifo.acknowledge_sync.q <= 1'b0;
    end else begin
      dut.request_fifo.ring_cleared <= 1'b1;
      dut.request_fifo.ring_acknowledge <= 1'b1;
      dut.request_fifo.acknowledge_sync.first_stage <= 1'b1;
      dut.request_fifo.acknowledge_sync.q <= 1'b1;
    end
  endtask

  // Stale acknowledge starts. One FIFO's ring half starts with a request
  // synchronizer that raises the acknowledge at the second clk_ring edge
  // (ack_second) or the third (ack_third) with no request from the lane
  // half. At the runner's clock phase and a 3-cycle lane reset the lane half
  // sees it just after a 4-cycle flush wait would end, and long before the
  // 12-cycle one does. Both FIFOs hold three stale entries.
  task automatic construct_stale_start();
    string fifo = "request";
    void'($value$plusargs("fifo=%s", fifo));
    if (fifo != "request" && fifo != "response") begin
      error($sformatf("unknown FIFO %s", fifo));
      stop();
    end
    dut.clocks.lane_reset_sync.stages.first_stage <= 1'b1;
    dut.clocks.lane_reset_sync.stages.q <= 1'b1;
    dut.clocks.ring_reset_sync.stages.first_stage <= 1'b0;
    dut.clocks.ring_reset_sync.stages.q <= 1'b0;

    // ack_third needs the request up at the first clk_ring edge, which
    // comes before the lane reset has acted.
    dut.request_fifo.lane_state <= start == "ack_third" ? 3'b100 : 3'b010;
    dut.response_fifo.lane_state <= start == "ack_third" ? 3'b100 : 3'b010;

    // stale requests, ring write pointer three ahead
    dut.request_fifo.write_binary <= 3'd3;
    dut.request_fifo.write_gray <= 3'b010;
    dut.request_fifo.read_binary <= 3'd0;
    dut.request_fifo.read_gray <= 3'b000;
    dut.request_fifo.write_pointer_sync.first_stage <= 3'b010;
    dut.request_fifo.write_pointer_sync.q <= 3'b010;
    dut.request_fifo.storage[0] <= {1'b1, ADDR_SNAP_COMMAND, 32'd3};
    dut.request_fifo.storage[1] <= {1'b1, ADDR_CONTROL, 32'd0};
    dut.request_fifo.storage[2] <= {1'b1, ADDR_QUALITY, 32'h123};
    dut.request_fifo.storage[3] <= {1'b1, ADDR_STATUS, 32'h0};

    // stale responses, lane write pointer three ahead
    dut.response_fifo.write_binary <= 3'd3;
    dut.response_fifo.write_gray <= 3'b010;
    dut.response_fifo.read_binary <= 3'd0;
    dut.response_fifo.read_gray <= 3'b000;
    dut.response_fifo.write_pointer_sync.first_stage <= 3'b010;
    dut.response_fifo.write_pointer_sync.q <= 3'b010;
    for (int index = 0; index < 4; index++) begin
      dut.response_fifo.storage[index] <= {1'b0, 7'(index), 32'hBAD00000 + 32'(index)};
    end

    // both ring halves idle, lane halves seeing nothing
    dut.request_fifo.request_sync.first_stage <= 1'b0;
    dut.request_fifo.request_sync.q <= 1'b0;
    dut.request_fifo.ring_cleared <= 1'b0;
    dut.request_fifo.ring_acknowledge <= 1'b0;
    dut.request_fifo.ring_busy <= 1'b0;
    dut.request_fifo.acknowledge_sync.first_stage <= 1'b0;
    dut.request_fifo.acknowledge_sync.q <= 1'b0;
    dut.request_fifo.busy_sync.first_stage <= 1'b0;
    dut.request_fifo.busy_sync.q <= 1'b0;
    dut.response_fifo.request_sync.first_stage <= 1'b0;
    dut.response_fifo.request_sync.q <= 1'b0;
    dut.response_fifo.ring_cleared <= 1'b0;
    dut.response_fifo.ring_acknowledge <= 1'b0;
    dut.response_fifo.ring_busy <= 1'b0;
    dut.response_fifo.acknowledge_sync.first_stage <= 1'b0;
    dut.response_fifo.acknowledge_sync.q <= 1'b0;
    dut.response_fifo.busy_sync.first_stage <= 1'b0;
    dut.response_fifo.busy_sync.q <= 1'b0;

    // then the chosen one's stale request synchronizer
    if (fifo == "request") begin
      dut.request_fifo.request_sync.first_stage <= 1'b1;
      dut.request_fifo.request_sync.q <= start == "ack_second";
    end else begin
      dut.response_fifo.request_sync.first_stage <= 1'b1;
      dut.response_fifo.request_sync.q <= start == "ack_second";
    end
  endtask

  // edge times
  realtime lane_acted = 4.0;
  realtime lane_fall = 0.0;
  realtime lane_rise = 0.0;
  int ring_edges = 0;
  int ring_edges_since_rise = 0;

  always @(posedge clk_ring) begin
    ring_edges++;
    if (rst_ring_n) begin
      ring_edges_since_rise++;
    end
  end

  // Lane outputs carry nothing until the bench's own bursts.
  int burst_record = -1;

  always @(negedge clk_lane) begin
    if ($realtime > lane_acted && burst_record < 0 && (dac_valid !== 1'b0 || dec_valid !== 1'b0)) begin
      error($sformatf("dac_valid %b dec_valid %b with no burst", dac_valid, dec_valid));
    end
  end

  // Register accesses and clears, counted once the first lane reset has
  // acted. Nothing may be executed before the host's first request.
  int accepts = 0;
  int clears = 0;
  bit host_started = 1'b0;

  always @(posedge dut.clk_qtr) begin
    if ($realtime > lane_acted && dut.registers.accept) begin
      accepts++;
      if (!host_started) begin
        error($sformatf("register request executed before any was sent, word %h", dut.registers.request_word));
      end
    end
    if ($realtime > lane_acted && dut.registers.host_clear) begin
      clears++;
    end
  end

  // ring host

  // Every slot on ring_out is looked at by the host or by this monitor, a
  // little after the falling edge, and only the host may see a flit there.
  realtime looked = -1.0;

  always @(negedge clk_ring) begin
    realtime edge_time;
    edge_time = $realtime;
    #1;
    if (ring_edges >= 4 && looked != edge_time && ring_out_valid !== 1'b0) begin
      error($sformatf("unexpected flit %h, valid %b", ring_out_flit, ring_out_valid));
    end
  end

  // Sends one request in the current slot and waits for its response. Called
  // at a falling clk_ring edge, it returns at the falling edge where the
  // response shows, so that the next request takes the very next slot.
  task automatic transact(input logic [2:0] kind, input logic [6:0] addr, input logic [31:0] data,
                          output logic [2:0] answer, output logic [31:0] answer_data,
                          output bit own_slot, output realtime taken);
    realtime limit;
    logic write;

    write = kind == KIND_RESEND_WRITE || kind == 3'd2;
    host_started = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_flit = {kind, ring_id, addr, data};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    looked = $realtime;
    answer = 3'd0;
    answer_data = '0;
    own_slot = 1'b0;
    taken = 0.0;

    // own slot
    if (ring_out_valid === 1'b1) begin
      if (ring_out_flit[47:45] == KIND_NACK && ring_out_flit[44:39] == ring_id && ring_out_flit[38:32] == addr) begin
        answer = KIND_NACK;
        own_slot = 1'b1;
        return;
      end
      error($sformatf("flit %h in the slot of request %0d to %h", ring_out_flit, kind, addr));
    end else if (ring_out_valid !== 1'b0) begin
      error($sformatf("ring_out_valid %b in the slot of a request", ring_out_valid));
    end
    taken = $realtime - 5.0;

    // response in a free slot
    limit = $realtime + RESPONSE_TIMEOUT;
    forever begin
      @(negedge clk_ring);
      looked = $realtime;
      if (ring_out_valid === 1'b1) begin
        break;
      end
      if (ring_out_valid !== 1'b0) begin
        error($sformatf("ring_out_valid %b while waiting", ring_out_valid));
      end
      if ($realtime > limit) begin
        error($sformatf("no response to request %0d to %h taken at %0.3f ns", kind, addr, taken));
        stop();
      end
    end
    answer = ring_out_flit[47:45];
    answer_data = ring_out_flit[31:0];
    if (ring_out_flit[44:39] != ring_id || ring_out_flit[38:32] != addr) begin
      error($sformatf("response %h to request %0d to %h", ring_out_flit, kind, addr));
    end else if (answer != KIND_NACK && answer != (write ? KIND_WRITE_ACK : KIND_READ_DATA)) begin
      error($sformatf("response kind %0d to request %0d to %h", answer, kind, addr));
    end else if (answer != KIND_READ_DATA && answer_data != 32'd0) begin
      error($sformatf("response %h carries data", ring_out_flit));
    end
  endtask

  // A read outside the nack state.
  task automatic read_register(input logic [6:0] addr, output logic [31:0] data);
    logic [2:0] answer;
    bit own_slot;
    realtime taken;
    transact(KIND_READ, addr, 32'd0, answer, data, own_slot, taken);
    if (answer != KIND_READ_DATA) begin
      error($sformatf("read of %h answered with kind %0d", addr, answer));
    end
  endtask

  // power-up
  task automatic power_up();
    logic [2:0] answer;
    logic [31:0] data;
    bit own_slot;
    realtime taken;
    bit resend = 1'b1;
    int address = 0;

    #300;
    @(negedge clk_ring);
    while (address < REGISTERS) begin
      transact(resend ? KIND_RESEND_READ : KIND_READ, 7'(address), 32'd0, answer, data, own_slot, taken);
      if (answer == KIND_NACK) begin
        error($sformatf("read of %02h nacked %s", address, own_slot ? "in its own slot" : "after it was taken"));
        resend = 1'b1;
        if ($realtime > 300.0 + TAKE_TIMEOUT) begin
          break;
        end
        continue;
      end
      resend = 1'b0;
      if (data !== reset_value(address)) begin
        error($sformatf("register %02h reads %h after power-up, reset value %h", address, data, reset_value(address)));
      end
      address++;
    end
    if (clears != 0) begin
      error($sformatf("%0d clears started with none asked for", clears));
    end
  endtask

  // Four reads in consecutive slots, then passing flits in every slot until
  // all four responses wait in the response FIFO, which is then full.
  task automatic backlog();
    logic [6:0] addresses [4] = '{ADDR_CONTROL, ADDR_SLICER, ADDR_QUALITY, ADDR_LANE_INFO};
    logic [47:0] flit;
    logic [47:0] passing;
    int answered = 0;
    realtime limit;

    for (int slot = 0; slot <= 4 + BACKLOG_FILL; slot++) begin
      passing = flit;
      if (slot < 4) begin
        flit = {KIND_READ, ring_id, addresses[slot], 32'd0};
      end else begin
        flit = {3'd0, ring_id, 7'(slot), 32'(slot) * 32'h01010101};
      end
      ring_in_valid = slot < 4 + BACKLOG_FILL;
      ring_in_flit = ring_in_valid ? flit : '0;
      if (slot == 0) begin
        @(negedge clk_ring);
        looked = $realtime;
        continue;
      end

      // the slot driven before this one
      if (slot > 4 && (ring_out_valid !== 1'b1 || ring_out_flit !== passing)) begin
        error($sformatf("passing flit %h came out as %h, valid %b", passing, ring_out_flit, ring_out_valid));
      end else if (slot <= 4 && ring_out_valid !== 1'b0) begin
        backlog_response(addresses, answered);
      end
      @(negedge clk_ring);
      looked = $realtime;
    end

    // the responses, in free slots
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    limit = $realtime + RESPONSE_TIMEOUT;
    while (answered < 4) begin
      if (ring_out_valid !== 1'b0) begin
        backlog_response(addresses, answered);
      end
      if ($realtime > limit) begin
        error($sformatf("%0d of 4 backlog reads answered", answered));
        return;
      end
      @(negedge clk_ring);
      looked = $realtime;
    end
  endtask

  task automatic backlog_response(input logic [6:0] addresses [4], inout int answered);
    logic [6:0] address;
    if (answered >= 4) begin
      error($sformatf("flit %h after the backlog's responses, valid %b", ring_out_flit, ring_out_valid));
      return;
    end
    address = addresses[answered];
    answered++;
    if (ring_out_valid !== 1'b1 || ring_out_flit !== {KIND_READ_DATA, ring_id, address, reset_value(int'(address))}) begin
      error($sformatf("flit %h, valid %b, for the backlog read of %02h", ring_out_flit, ring_out_valid, address));
    end
  endtask

  // Late bursts, with no burst_load, decide with the taps in place and
  // neither adapt nor track DC. One after power-up and one after a lane
  // reset must therefore decide alike.
  logic [31:0] decisions [2][BURST_WORDS];
  int decided [2] = '{0, 0};

  always @(negedge clk_lane) begin
    if (burst_record >= 0 && dec_valid === 1'b1) begin
      if (decided[burst_record] < BURST_WORDS) begin
        decisions[burst_record][decided[burst_record]] = dec_data;
      end
      decided[burst_record]++;
    end
  end

  function automatic logic [127:0] burst_word(int index);
    logic [127:0] word;
    logic [31:0] hash;
    for (int sample = 0; sample < 16; sample++) begin
      hash = 32'(index * 16 + sample + 1) * 32'h9E3779B1;
      case (hash[31:30])
        2'd0: word[8 * sample +: 8] = 8'(-96 + int'(hash[27:24]) - 8);
        2'd1: word[8 * sample +: 8] = 8'(-32 + int'(hash[27:24]) - 8);
        2'd2: word[8 * sample +: 8] = 8'(32 + int'(hash[27:24]) - 8);
        default: word[8 * sample +: 8] = 8'(96 + int'(hash[27:24]) - 8);
      endcase
    end
    return word;
  endfunction

  task automatic late_burst(int record);
    burst_record = record;
    @(negedge clk_lane);
    for (int index = 0; index < BURST_WORDS; index++) begin
      burst_rx = 1'b1;
      adc_data = burst_word(index);
      @(negedge clk_lane);
    end
    burst_rx = 1'b0;
    adc_data = '0;
    repeat (40) @(negedge clk_lane);
    if (decided[record] != BURST_WORDS) begin
      error($sformatf("late burst %0d gave %0d decisions for %0d words", record, decided[record], BURST_WORDS));
    end
  endtask

  task automatic compare_bursts();
    int shown = 0;
    late_burst(0);
    @(negedge clk_lane);
    rst_lane_n = 1'b0;
    #(lane_reset_cycles * 1.0);
    rst_lane_n = 1'b1;
    repeat (50) @(negedge clk_lane);
    late_burst(1);
    for (int index = 0; index < BURST_WORDS; index++) begin
      if (decisions[0][index] !== decisions[1][index] && shown < 4) begin
        error($sformatf("decision word %0d after power-up %h, after a lane reset %h", index,
                        decisions[0][index], decisions[1][index]));
        shown++;
      end
    end
  endtask

  // early lane reset
  task automatic early_lane_reset();
    logic [2:0] answer;
    logic [31:0] data;
    bit own_slot;
    realtime taken;
    realtime seen_by;
    realtime limit;
    int own_nacks = 0;
    int lost_nacks = 0;

    // A second lane reset at the fourth clk_ring edge after the ring pin rose.
    wait (rst_ring_n === 1'b1);
    repeat (second_reset_edge) @(posedge clk_ring);
    rst_lane_n = 1'b0;
    lane_fall = $realtime;
    fork
      begin
        #(second_reset_cycles * 1.0);
        rst_lane_n = 1'b1;
        lane_rise = $realtime;
      end
    join_none

    // The node may take requests until 3 clk_ring cycles after the lane
    // side is in reset, at the fourth clk_lane edge after the fall.
    seen_by = lane_fall + 4.0 + 30.0 + 0.01;

    // kind 7 clears in each free slot until one is taken and acknowledged,
    // once the ring reset no longer drops flits
    limit = lane_fall + second_reset_cycles + TAKE_TIMEOUT;
    @(negedge clk_ring);
    while (ring_edges_since_rise < 2) begin
      @(negedge clk_ring);
    end
    forever begin
      transact(KIND_RESEND_WRITE, ADDR_SNAP_COMMAND, 32'd3, answer, data, own_slot, taken);
      if (answer == KIND_WRITE_ACK) begin
        break;
      end
      if (own_slot) begin
        own_nacks++;
      end else begin
        lost_nacks++;
        if (taken > seen_by) begin
          error($sformatf("request taken at %0.3f ns, after the lane reset, nacked at %0.3f ns", taken, $realtime));
        end
      end
      if ($realtime > limit) begin
        error($sformatf("no clear taken by %0.3f ns", $realtime));
        return;
      end
    end
    $display("powerup: lane reset %0.3f to %0.3f ns, clear taken at %0.3f ns after %0d nacks in own slots and %0d in free slots",
             lane_fall, lane_rise, taken, own_nacks, lost_nacks);
    if (taken <= lane_rise) begin
      error("clear taken before the lane reset ended");
    end else if (taken < lane_rise + NODE_UP) begin
      error($sformatf("clear taken %0.3f ns after the lane reset ended, before the node can be up", taken - lane_rise));
    end

    // The clear must be running alone, and nothing else may answer.
    #(IDLE_WATCH);
    @(negedge clk_ring);
    read_register(ADDR_SNAP_COMMAND, data);
    if (data !== 32'd3) begin
      error($sformatf("SNAP_COMMAND reads %h while the clear should run", data));
    end
    limit = $realtime + CLEAR_TIMEOUT;
    while (data[0] === 1'b1 && $realtime < limit) begin
      #100;
      @(negedge clk_ring);
      read_register(ADDR_SNAP_COMMAND, data);
    end
    if (data !== 32'd0) begin
      error($sformatf("SNAP_COMMAND reads %h at %0.3f ns", data, $realtime));
    end
    read_register(ADDR_STATUS, data);
    if (data !== 32'd0) begin
      error($sformatf("STATUS reads %h after the clear", data));
    end
    if (clears != 1) begin
      error($sformatf("%0d clears started", clears));
    end
  endtask

  // FIFO watches, from the first lane reset on
  logic watching = 1'b0;

  initial begin
    #(lane_acted);
    watching = 1'b1;
  end

  fifo_watch #(.NAME("request FIFO")) request_watch (
    .watching(watching),
    .lane_clk(dut.clk_qtr),
    .ring_clk(dut.clk_ring_muxed),
    .write_clk(dut.clk_ring_muxed),
    .lane_reset(dut.lane_reset),
    .lane_state(dut.request_fifo.lane_state),
    .lane_state_next(dut.request_fifo.lane_state_next),
    .acknowledge_seen(dut.request_fifo.acknowledge_seen),
    .lane_zero(dut.request_fifo.lane_zero),
    .lane_active(dut.request_fifo.lane_active),
    .ring_zero(dut.request_fifo.ring_zero),
    .ring_active(dut.request_fifo.ring_active),
    .full(dut.request_fifo.full),
    .write_gray(dut.request_fifo.write_gray),
    .read_gray_seen(dut.request_fifo.read_gray_seen)
  );

  fifo_watch #(.NAME("response FIFO")) response_watch (
    .watching(watching),
    .lane_clk(dut.clk_qtr),
    .ring_clk(dut.clk_ring_muxed),
    .write_clk(dut.clk_qtr),
    .lane_reset(dut.lane_reset),
    .lane_state(dut.response_fifo.lane_state),
    .lane_state_next(dut.response_fifo.lane_state_next),
    .acknowledge_seen(dut.response_fifo.acknowledge_seen),
    .lane_zero(dut.response_fifo.lane_zero),
    .lane_active(dut.response_fifo.lane_active),
    .ring_zero(dut.response_fifo.ring_zero),
    .ring_active(dut.response_fifo.ring_active),
    .full(dut.response_fifo.full),
    .write_gray(dut.response_fifo.write_gray),
    .read_gray_seen(dut.response_fifo.read_gray_seen)
  );

  // stimulus
  realtime ring_release;

  // Assertions inside the design hold only once both resets have acted.
  initial begin
    $assertoff;
    wait (ring_edges >= 4 && $realtime > lane_acted);
    $asserton;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("start=%s", start));
    void'($value$plusargs("lane_reset_cycles=%d", lane_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("ring_id=%d", ring_id));
    void'($value$plusargs("second_reset_edge=%d", second_reset_edge));

    // A start of all zeros means the simulator was not asked for random
    // initial values.
    if ({dut.request_fifo.storage[0], dut.request_fifo.storage[1], dut.response_fifo.storage[0],
         dut.response_fifo.storage[1]} == '0) begin
      error("the start state is all zeros, not random");
    end
    if (start == "ack_second" || start == "ack_third") begin
      construct_stale_start();
    end else if (start != "random") begin
      construct_start();
    end

    // Pins rise between edges, after the given number of rising edges and
    // no sooner than the minimum low time.
    fork
      begin
        #(lane_reset_cycles * 1.0);
        rst_lane_n = 1'b1;
      end
      begin
        ring_release = ring_phase_ps / 1000.0 + (ring_reset_cycles - 1) * 10.0 + 5.0;
        while (ring_release < ring_reset_cycles * 10.0) begin
          ring_release += 10.0;
        end
        #(ring_release);
        rst_ring_n = 1'b1;
      end
    join_none

    if (test == "power_up") begin
      power_up();
      backlog();
      compare_bursts();
    end else if (test == "lane_reset") begin
      early_lane_reset();
    end else begin
      error($sformatf("unknown test %s", test));
      stop();
    end

    // stray responses
    #(IDLE_WATCH);
    $display("powerup: %s, start %s, %0d register requests, %0d clears", test, start, accepts, clears);
    errors += request_watch.failures + response_watch.failures;
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #20000;
    error("simulation deadline");
    stop();
  end

endmodule

// Handshake and full flag of one FIFO, watched from inside
module fifo_watch #(
  parameter string NAME = ""
) (
  input logic       watching,
  input logic       lane_clk,
  input logic       ring_clk,
  input logic       write_clk,
  input logic       lane_reset,
  input logic [2:0] lane_state,
  input logic [2:0] lane_state_next,
  input logic       acknowledge_seen,
  input logic       lane_zero,
  input logic       lane_active,
  input logic       ring_zero,
  input logic       ring_active,
  input logic       full,
  input logic [2:0] write_gray,
  input logic [2:0] read_gray_seen
);

  localparam logic [2:0] FREEZE = 3'b100;

  int failures = 0;

  // clk_ring edges since the ring half's synchronizer first took the
  // current request, counted up to 3
  int seen_edges = 0;

  logic [2:0] write_binary;
  logic [2:0] read_binary_seen;
  logic [2:0] entries;

  function automatic void fail(string message);
    failures++;
    if (failures <= 5) begin
      $display("powerup: ERROR at %0.3f ns: %s, %s", $realtime, NAME, message);
    end
  endfunction

  // A half zeroes its pointers only while the other is out of traffic. The
  // ring half zeroes its own at the second clk_ring edge after its request
  // synchronizer takes the request, and an acknowledge that the lane half
  // sees in FREEZE before that edge is a stale one.
  always @(posedge lane_clk) begin
    if (watching && !lane_reset) begin
      if (lane_state == FREEZE && acknowledge_seen && seen_edges < 3) begin
        fail($sformatf("lane half takes an acknowledge before the ring half has zeroed its pointers (request seen at %0d clk_ring edges)",
                       seen_edges));
      end
      if (lane_zero && ring_active) begin
        fail("lane half zeroes its pointers while the ring half is in traffic");
      end
    end
    if (!lane_reset && lane_state != FREEZE && lane_state_next == FREEZE) begin
      seen_edges = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (watching && ring_zero && lane_active) begin
      fail("ring half zeroes its pointers while the lane half is in traffic");
    end
    if (!lane_state[2]) begin
      seen_edges = 0;
    end else if (seen_edges < 3) begin
      seen_edges++;
    end
  end

  // full at exactly four entries from the synchronized read pointer
  always_comb begin
    write_binary[2] = write_gray[2];
    write_binary[1] = write_binary[2] ^ write_gray[1];
    write_binary[0] = write_binary[1] ^ write_gray[0];
    read_binary_seen[2] = read_gray_seen[2];
    read_binary_seen[1] = read_binary_seen[2] ^ read_gray_seen[1];
    read_binary_seen[0] = read_binary_seen[1] ^ read_gray_seen[0];
    entries = write_binary - read_binary_seen;
  end

  always @(posedge write_clk) begin
    if (watching && full != (entries == 3'd4)) begin
      fail($sformatf("full %b with %0d entries", full, entries));
    end
  end

endmodule
