// Register ring node
//
// Every clk_ring cycle the incoming flit is registered onto ring_out. A read
// or write for this node is taken into the request FIFO, and responses from
// the response FIFO leave in free slots in arrival order. A record of the
// outstanding requests lets the node refuse a fifth one and answer with nacks
// what a lane reset has swallowed. After any nack or lane reset the node
// refuses everything until the host's resend, marked by kind 6 or 7, finds
// nothing outstanding.
module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  ring_id,

  input  logic [47:0] ring_in_flit,
  input  logic        ring_in_valid,
  output logic [47:0] ring_out_flit,
  output logic        ring_out_valid,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [39:0] request_word,
  input  logic        request_active,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [39:0] response_word,
  input  logic        response_active,

  input  logic        lane_recovering
);

  import purslane_pkg::*;

  localparam int OUTSTANDING = 4;
  localparam logic [6:0] STATUS_ADDR = 7'h07;
  localparam logic [2:0] KIND_RESEND_READ = 3'd6;
  localparam logic [2:0] KIND_RESEND_WRITE = 3'd7;

  logic [2:0] in_kind;
  logic [5:0] in_node;
  logic [6:0] in_addr;
  logic [31:0] in_data;
  logic in_read;
  logic in_write;
  logic in_resend;
  logic is_request;

  logic response_write;
  logic [6:0] response_addr;
  logic [31:0] response_data;
  logic [31:0] read_data;

  logic record_write [OUTSTANDING];
  logic [6:0] record_addr [OUTSTANDING];
  logic record_overrun [OUTSTANDING];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [2:0] count_next;

  logic lane_ready;
  logic lane_down;
  logic refusing;
  logic lane_reset_untold;
  logic overrun;

  logic resend_ready;
  logic refuse;
  logic take;
  logic nack_own;
  logic slot_free;
  logic send_response;
  logic send_lost;
  logic discard;
  logic retire;

  // incoming flit
  assign in_kind = ring_in_flit[47:45];
  assign in_node = ring_in_flit[44:39];
  assign in_addr = ring_in_flit[38:32];
  assign in_data = ring_in_flit[31:0];
  assign in_read = (in_kind == KIND_READ) | (in_kind == KIND_RESEND_READ);
  assign in_write = (in_kind == KIND_WRITE) | (in_kind == KIND_RESEND_WRITE);
  assign in_resend = (in_kind == KIND_RESEND_READ) | (in_kind == KIND_RESEND_WRITE);
  assign is_request = ring_in_valid & (in_read | in_write) & (in_node == ring_id);

  // take or refuse
  assign lane_ready = request_active & response_active;
  assign resend_ready = in_resend & (count == 3'd0);
  assign refuse = (count == 3'(OUTSTANDING)) | ((refusing | lane_reset_untold) & ~resend_ready) | lane_down | ~lane_ready | ~request_ready;
  assign take = is_request & ~refuse;
  assign nack_own = is_request & refuse;
  assign slot_free = ~ring_in_valid | take;

  assign request_valid = take;
  assign request_word = {in_write, in_addr, in_data};

  // responses
  assign response_write = response_word[39];
  assign response_addr = response_word[38:32];
  assign response_data = response_word[31:0];

  // Drop a response that arrives with nothing outstanding. It can only be
  // left over from a ring reset, and keeping it would shift every later
  // response by one.
  assign send_response = slot_free & response_valid & ~lane_down & (count != 3'd0);
  assign discard = response_valid & ~lane_down & (count == 3'd0);
  assign response_ready = send_response | discard;

  // nacks for requests lost in a lane reset
  assign send_lost = slot_free & lane_down & (count != 3'd0);
  assign retire = send_response | send_lost;

  // The overrun bit of a STATUS read is the one sampled when the read was
  // taken, so a read followed by a clearing write returns the cleared bit.
  always_comb begin
    read_data = response_data;
    if (response_addr == STATUS_ADDR) begin
      read_data[2] = response_data[2] | record_overrun[head];
    end
  end

  // output slot
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= nack_own | retire | (ring_in_valid & ~take);
    end
  end

  always_ff @(posedge clk) begin
    if (nack_own) begin
      ring_out_flit <= {KIND_NACK, ring_id, in_addr, 32'd0};
    end else if (send_response && response_write) begin
      ring_out_flit <= {KIND_WRITE_ACK, ring_id, response_addr, 32'd0};
    end else if (send_response) begin
      ring_out_flit <= {KIND_READ_DATA, ring_id, response_addr, read_data};
    end else if (send_lost) begin
      ring_out_flit <= {KIND_NACK, ring_id, record_addr[head], 32'd0};
    end else begin
      ring_out_flit <= ring_in_flit;
    end
  end

  // outstanding requests
  assign count_next = count + {2'd0, take} - {2'd0, retire};

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (take) begin
        tail <= tail + 2'd1;
      end
      if (retire) begin
        head <= head + 2'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      record_write[tail] <= in_write;
      record_addr[tail] <= in_addr;
      record_overrun[tail] <= overrun;
    end
  end

  // Every nack starts the refusal, and only a taken resend ends it. Ending
  // it when the count drains would let requests that the host sent behind a
  // nacked one run without it.
  always_ff @(posedge clk) begin
    if (reset) begin
      refusing <= 1'b0;
    end else if (nack_own || send_lost) begin
      refusing <= 1'b1;
    end else if (take) begin
      refusing <= 1'b0;
    end
  end

  // A lane reset refuses too, even with nothing outstanding, so the host's
  // next request is nacked and tells it that its register writes are gone.
  // The ring reset leaves this flag alone, because a ring reset that meets
  // the lane reset or follows it tells the host nothing about the lane. It
  // has no reset, since the lane reset at power-up sets it before the host
  // may send.
  always_ff @(posedge clk) begin
    if (lane_recovering) begin
      lane_reset_untold <= 1'b1;
    end else if (take) begin
      lane_reset_untold <= 1'b0;
    end
  end

  // Responses still in the FIFO are sent until the node sees the lane reset
  // or either ring half leaves traffic. From then on the node nacks the rest
  // in order and takes nothing new until the lane has recovered and both
  // FIFOs are out of reset. The two handshakes need not end in step.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_down <= 1'b1;
    end else if (!lane_ready || lane_recovering) begin
      lane_down <= 1'b1;
    end else if (count == 3'd0) begin
      lane_down <= 1'b0;
    end
  end

  // sticky overrun, STATUS[2]
  always_ff @(posedge clk) begin
    if (reset) begin
      overrun <= 1'b0;
    end else if (is_request && count == 3'(OUTSTANDING)) begin
      overrun <= 1'b1;
    end else if (take && in_write && in_addr == STATUS_ADDR && in_data[2]) begin
      overrun <= 1'b0;
    end
  end

  // responses follow the record
  always @(posedge clk) begin
    if (!reset && send_response) begin
      assert (response_write == record_write[head] && response_addr == record_addr[head]);
    end
  end

endmodule
