// Lane control and status registers behind the register ring
//
// Requests are taken one at a time from the request FIFO and answered through a
// response register in front of the response FIFO, so a request is taken only
// when its response has room. Snapshot commands are handed to the snapshot unit
// with the selected link, copy, word and data, and a read command brings its word
// back into SNAP_DATA_LO and SNAP_DATA_HI.
module lane_registers
  import purslane_pkg::*;
(
  input  logic               clk_qtr,
  input  logic               rst,

  input  logic               request_valid,
  input  logic [39:0]        request_word,
  output logic               request_ready,
  output logic               response_valid,
  output logic [39:0]        response_word,
  input  logic               response_ready,

  output logic               adapt_en,
  output logic               dc_track_en,
  output logic [3:0]         step,
  output logic [3:0]         step_fine,
  output logic [7:0]         level_inner,
  output logic [7:0]         level_outer,
  output logic [MEAN_W-1:0]  threshold,

  output logic               host_read,
  output logic               host_write,
  output logic               host_clear,
  output logic               host_offset,
  output logic [LINK_W-1:0]  host_link,
  output logic [1:0]         host_copy,
  output logic [2:0]         host_word,
  output logic [63:0]        host_data,
  input  logic               busy,
  input  logic               clearing,
  input  logic               host_read_valid,
  input  logic [63:0]        host_read_data,

  input  logic               load_during_rx_event,
  input  logic               late_event,
  input  logic               restore_pending,
  input  logic               save_owed,

  input  logic               save_grant,
  input  logic [LINK_W-1:0]  save_link,
  input  logic [MEAN_W-1:0]  save_mean,
  input  logic               save_good,
  input  logic               save_saturated,
  input  logic               save_diverged
);

  localparam logic [6:0] ADDR_CONTROL = 7'h00;
  localparam logic [6:0] ADDR_SLICER = 7'h01;
  localparam logic [6:0] ADDR_QUALITY = 7'h02;
  localparam logic [6:0] ADDR_SNAP_SELECT = 7'h03;
  localparam logic [6:0] ADDR_SNAP_DATA_LO = 7'h04;
  localparam logic [6:0] ADDR_SNAP_DATA_HI = 7'h05;
  localparam logic [6:0] ADDR_SNAP_COMMAND = 7'h06;
  localparam logic [6:0] ADDR_STATUS = 7'h07;
  localparam logic [6:0] ADDR_LAST_SAVE = 7'h08;
  localparam logic [6:0] ADDR_LANE_INFO = 7'h09;

  localparam logic [2:0] COMMAND_READ = 3'd1;
  localparam logic [2:0] COMMAND_WRITE = 3'd2;
  localparam logic [2:0] COMMAND_CLEAR = 3'd3;
  localparam logic [2:0] COMMAND_OFFSET = 3'd4;

  // Request decode
  logic        accept;
  logic        is_write;
  logic [6:0]  address;
  logic [31:0] data;
  logic        write_strobe;

  assign request_ready = !rst && (!response_valid || response_ready);
  assign accept = request_valid && request_ready;
  assign is_write = request_word[39];
  assign address = request_word[38:32];
  assign data = request_word[31:0];
  assign write_strobe = accept && is_write;

  // Snapshot commands
  // A command while the snapshot unit is busy is dropped and flagged. A word
  // beyond the snapshot is ignored, and codes above 4 start nothing.
  logic [2:0] command;
  logic       command_write;
  logic       command_dropped;
  logic       word_valid;

  assign command = data[2:0];
  assign command_write = write_strobe && (address == ADDR_SNAP_COMMAND) && (command != 3'd0) && (command <= COMMAND_OFFSET);
  assign command_dropped = command_write && busy;
  assign word_valid = host_word < 3'(SNAP_WORDS);
  assign host_read = command_write && !busy && (command == COMMAND_READ) && word_valid;
  assign host_write = command_write && !busy && (command == COMMAND_WRITE) && word_valid;
  assign host_clear = command_write && !busy && (command == COMMAND_CLEAR);
  assign host_offset = command_write && !busy && (command == COMMAND_OFFSET);

  // Control registers
  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      adapt_en <= 1'b1;
      dc_track_en <= 1'b1;
      step <= 4'd12;
      step_fine <= 4'd12;
      level_inner <= 8'd32;
      level_outer <= 8'd96;
      threshold <= 12'd64;
      host_link <= '0;
      host_copy <= 2'd0;
      host_word <= 3'd0;
    end else if (write_strobe) begin
      case (address)
        ADDR_CONTROL: begin
          adapt_en <= data[0];
          dc_track_en <= data[1];
          step <= data[7:4];
          step_fine <= data[11:8];
        end
        ADDR_SLICER: begin
          level_inner <= data[7:0];
          level_outer <= data[15:8];
        end
        ADDR_QUALITY: begin
          threshold <= data[11:0];
        end
        ADDR_SNAP_SELECT: begin
          host_link <= data[6:0];
          host_copy <= (data[9:8] == 2'd3) ? 2'd2 : data[9:8];
          host_word <= data[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Snapshot data
  // A word returned by a read command wins over a host write in the same cycle.
  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      host_data <= '0;
    end else if (host_read_valid) begin
      host_data <= host_read_data;
    end else if (write_strobe && address == ADDR_SNAP_DATA_LO) begin
      host_data[31:0] <= data;
    end else if (write_strobe && address == ADDR_SNAP_DATA_HI) begin
      host_data[63:32] <= data;
    end
  end

  // Sticky status
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  logic status_write;
  logic load_during_rx;
  logic late;
  logic command_while_busy;

  assign status_write = write_strobe && (address == ADDR_STATUS);

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      load_during_rx <= 1'b0;
      late <= 1'b0;
      command_while_busy <= 1'b0;
    end else begin
      load_during_rx <= load_during_rx_event || (load_during_rx && !(status_write && data[0]));
      late <= late_event || (late && !(status_write && data[1]));
      command_while_busy <= command_dropped || (command_while_busy && !(status_write && data[3]));
    end
  end

  // Last save
  logic              saved;
  logic [LINK_W-1:0] saved_link;
  logic [MEAN_W-1:0] saved_mean;
  logic              saved_good;
  logic              saved_saturated;
  logic              saved_diverged;

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      saved <= 1'b0;
      saved_link <= '0;
      saved_mean <= '0;
      saved_good <= 1'b0;
      saved_saturated <= 1'b0;
      saved_diverged <= 1'b0;
    end else if (save_grant) begin
      saved <= 1'b1;
      saved_link <= save_link;
      saved_mean <= save_mean;
      saved_good <= save_good;
      saved_saturated <= save_saturated;
      saved_diverged <= save_diverged;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (address)
      ADDR_CONTROL: begin
        read_data[0] = adapt_en;
        read_data[1] = dc_track_en;
        read_data[7:4] = step;
        read_data[11:8] = step_fine;
      end
      ADDR_SLICER: begin
        read_data[7:0] = level_inner;
        read_data[15:8] = level_outer;
      end
      ADDR_QUALITY: begin
        read_data[11:0] = threshold;
      end
      ADDR_SNAP_SELECT: begin
        read_data[6:0] = host_link;
        read_data[9:8] = host_copy;
        read_data[18:16] = host_word;
      end
      ADDR_SNAP_DATA_LO: begin
        read_data = host_data[31:0];
      end
      ADDR_SNAP_DATA_HI: begin
        read_data = host_data[63:32];
      end
      ADDR_SNAP_COMMAND: begin
        read_data[0] = busy;
        read_data[1] = clearing;
      end
      ADDR_STATUS: begin
        read_data[0] = load_during_rx;
        read_data[1] = late;
        read_data[3] = command_while_busy;
        read_data[8] = restore_pending;
        read_data[9] = save_owed;
        read_data[10] = clearing;
      end
      ADDR_LAST_SAVE: begin
        read_data[11:0] = saved_mean;
        read_data[16] = saved_good;
        read_data[17] = saved_saturated;
        read_data[18] = saved_diverged;
        read_data[30:24] = saved_link;
        read_data[31] = saved;
      end
      ADDR_LANE_INFO: begin
        read_data[7:0] = 8'(TAPS);
        read_data[15:8] = 8'(SNAP_WORDS);
        read_data[31:16] = 16'h5045;
      end
      default: begin
      end
    endcase
  end

  // Response register
  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else if (accept) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (accept) begin
      response_word <= {is_write, address, is_write ? 32'd0 : read_data};
    end
  end

endmodule
