// Per-link snapshot memory in active and last-good macro pairs
//
// One access per clk_qtr cycle is granted, in the order save, restore, host
// access, clear, and loaded into the input registers at each macro pair. A
// restore reads all macros at once and takes taps and status from the last-good
// copy when the active copy is marked diverged. The clear sequencer writes a
// cleared snapshot into both copies of every link, one link per free cycle. The
// echo offset command is a read-modify-write of the active copy that no other
// grant may split, and a save or restore in its way makes it start again.
module snapshot_store
  import purslane_pkg::*;
(
  input  logic                       clk_qtr,
  input  logic                       rst,
  input  logic                       shift,

  input  logic                       save_request,
  input  logic [LINK_W-1:0]          save_link,
  input  logic [TAPS-1:0][TAP_W-1:0] save_taps,
  input  logic [7:0]                 save_dc,
  input  logic [MEAN_W-1:0]          save_mean,
  input  logic [COUNT_W-1:0]         save_count,
  input  logic                       save_good,
  input  logic                       save_saturated,
  input  logic                       save_diverged,
  output logic                       save_grant,

  input  logic                       restore_request,
  input  logic [LINK_W-1:0]          restore_link,
  input  logic                       restore_ready,
  output logic                       restore_grant,
  output logic [TAPS-1:0][TAP_W-1:0] restore_taps,
  output logic [7:0]                 restore_dc,
  output logic [ECHO_W-1:0]          restore_echo,
  output logic [MEAN_W-1:0]          restore_mean,
  output logic [COUNT_W-1:0]         restore_count,

  input  logic                       host_read,
  input  logic                       host_write,
  input  logic                       host_clear,
  input  logic                       host_offset,
  input  logic [LINK_W-1:0]          host_link,
  input  logic [1:0]                 host_copy,
  input  logic [2:0]                 host_word,
  input  logic [63:0]                host_data,
  output logic                       busy,
  output logic                       clearing,
  output logic                       host_read_valid,
  output logic [63:0]                host_read_data
);

  localparam int STORE_W = 64 * SNAP_WORDS;
  localparam int ECHO_FIRST_WORD = SNAP_ECHO / 64;
  localparam int ECHO_LAST_WORD = (SNAP_ECHO + ECHO_W - 1) / 64;
  localparam logic [ECHO_W-1:0] ECHO_MIN = ECHO_W'(TAPS - 1);

  function automatic logic [ECHO_W-1:0] raised(input logic [ECHO_W-1:0] offset);
    return (offset < ECHO_MIN) ? ECHO_MIN : offset;
  endfunction

  function automatic logic [STORE_W-1:0] cleared_snapshot();
    logic [STORE_W-1:0] snapshot;
    snapshot = '0;
    snapshot[SNAP_ECHO +: ECHO_W] = ECHO_W'(TAPS - 1);
    snapshot[SNAP_MEAN +: MEAN_W] = '1;
    snapshot[SNAP_GOOD] = 1'b1;
    return snapshot;
  endfunction

  localparam logic [STORE_W-1:0] CLEARED = cleared_snapshot();

  // Host command
  logic              host_pending;
  logic              pending_write;
  logic              pending_offset;
  logic [LINK_W-1:0] pending_link;
  logic [1:0]        pending_copy;
  logic [2:0]        pending_word;
  logic [63:0]       pending_data;
  logic              host_grant;
  logic              offset_write_grant;
  logic              read_issued;

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      host_pending <= 1'b0;
    end else if (host_read || host_write || host_offset) begin
      host_pending <= 1'b1;
    end else if ((host_grant && !pending_offset) || offset_write_grant) begin
      host_pending <= 1'b0;
    end
  end

  // The offset command reads the active copy, so its copy code is stored as 0.
  always_ff @(posedge clk_qtr) begin
    if (host_read || host_write || host_offset) begin
      pending_write <= host_write;
      pending_offset <= host_offset;
      pending_link <= host_link;
      pending_copy <= host_offset ? 2'd0 : host_copy;
      pending_word <= host_word;
      pending_data <= host_data;
    end
  end

  // Echo offset read-modify-write
  // The read is granted like any host access, the macros read at the next edge,
  // and the write is granted at the edge after that with the read word on the
  // macro outputs. A save or restore at either of those edges is granted instead
  // and the command goes back to its read, so nothing can come between.
  logic              offset_reading;
  logic              offset_merging;
  logic [ECHO_W-1:0] offset_value;

  assign offset_value = raised(pending_data[ECHO_W-1:0]);
  assign offset_write_grant = offset_merging && !save_request && !restore_request;

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      offset_reading <= 1'b0;
      offset_merging <= 1'b0;
    end else begin
      offset_reading <= host_grant && pending_offset;
      offset_merging <= offset_reading && !save_request && !restore_request;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      read_issued <= 1'b0;
      host_read_valid <= 1'b0;
    end else begin
      read_issued <= host_grant && !pending_write && !pending_offset;
      host_read_valid <= read_issued;
    end
  end

  // Clear sequencer
  logic [LINK_W-1:0] clear_link;
  logic              clear_grant;

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_link <= '0;
    end else if (host_clear) begin
      clearing <= 1'b1;
      clear_link <= '0;
    end else if (clear_grant) begin
      clear_link <= clear_link + 1'b1;
      if (clear_link == LINK_W'(LINKS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign busy = host_pending || read_issued || host_read_valid || clearing;

  // Arbitration
  assign save_grant = save_request;
  assign restore_grant = restore_request && !save_request;
  assign host_grant = host_pending && !save_request && !restore_request && !offset_reading && !offset_merging;
  assign clear_grant = clearing && !save_request && !restore_request && !host_pending;

  // Macro read data
  logic [STORE_W-1:0] active_data;
  logic [STORE_W-1:0] last_good_data;

  // Save offset
  // The save writes the offset of the last restore, or the one that the host
  // wrote since for the same link, never the one that the replay is using.
  logic [ECHO_W-1:0] save_offset;

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      save_offset <= ECHO_MIN;
    end else if (restore_ready) begin
      save_offset <= raised(active_data[SNAP_ECHO +: ECHO_W]);
    end else if (offset_write_grant && pending_link == save_link) begin
      save_offset <= offset_value;
    end
  end

  // Save snapshot
  logic [STORE_W-1:0] save_snapshot;

  always_comb begin
    save_snapshot = '0;
    save_snapshot[SNAP_DC-1:0] = save_taps;
    save_snapshot[SNAP_DC +: 8] = save_dc;
    save_snapshot[SNAP_ECHO +: ECHO_W] = save_offset;
    save_snapshot[SNAP_MEAN +: MEAN_W] = save_mean;
    save_snapshot[SNAP_COUNT +: COUNT_W] = save_count;
    save_snapshot[SNAP_GOOD] = save_good;
    save_snapshot[SNAP_SATURATED] = save_saturated;
    save_snapshot[SNAP_DIVERGED] = save_diverged;
  end

  // Macro pairs and their input registers
  // Each pair has its own copy of address and data so that the registers can sit
  // at the mouth of the pair's channel. The host touches only its own word, and
  // the offset command only the one or two words that hold O.
  logic [STORE_W-1:0] offset_snapshot;


  always_comb begin
    offset_snapshot = active_data;
    offset_snapshot[SNAP_ECHO +: ECHO_W] = offset_value;
  end

  for (genvar w = 0; w < SNAP_WORDS; w++) begin : g_pair
    localparam bit HOLDS_ECHO = (w == ECHO_FIRST_WORD) || (w == ECHO_LAST_WORD);

    logic              host_here;
    logic              offset_here;
    logic [LINK_W-1:0] address;
    logic [63:0]       write_data;
    logic              active_ce;
    logic              active_we;
    logic              last_good_ce;
    logic              last_good_we;

    assign host_here = host_grant && (pending_offset ? HOLDS_ECHO : (pending_word == 3'(w)));
    assign offset_here = offset_write_grant && HOLDS_ECHO;

    always_ff @(posedge clk_qtr) begin
      if (save_grant) begin
        address <= save_link;
      end else if (restore_grant) begin
        address <= restore_link;
      end else if (host_here || offset_here) begin
        address <= pending_link;
      end else if (clear_grant) begin
        address <= clear_link;
      end
    end

    always_ff @(posedge clk_qtr) begin
      if (save_grant) begin
        write_data <= save_snapshot[64 * w +: 64];
      end else if (host_here && pending_write) begin
        write_data <= pending_data;
      end else if (offset_here) begin
        write_data <= offset_snapshot[64 * w +: 64];
      end else if (clear_grant) begin
        write_data <= CLEARED[64 * w +: 64];
      end
    end

    always_ff @(posedge clk_qtr) begin
      if (rst) begin
        active_ce <= 1'b0;
        active_we <= 1'b0;
        last_good_ce <= 1'b0;
        last_good_we <= 1'b0;
      end else if (save_grant) begin
        active_ce <= 1'b1;
        active_we <= 1'b1;
        last_good_ce <= save_good;
        last_good_we <= save_good;
      end else if (restore_grant) begin
        active_ce <= 1'b1;
        active_we <= 1'b0;
        last_good_ce <= 1'b1;
        last_good_we <= 1'b0;
      end else if (host_here) begin
        active_ce <= pending_copy != 2'd1;
        active_we <= pending_write && (pending_copy != 2'd1);
        last_good_ce <= pending_write ? (pending_copy != 2'd0) : (pending_copy == 2'd1);
        last_good_we <= pending_write && (pending_copy != 2'd0);
      end else if (offset_here) begin
        active_ce <= 1'b1;
        active_we <= 1'b1;
        last_good_ce <= 1'b0;
        last_good_we <= 1'b0;
      end else begin
        active_ce <= clear_grant;
        active_we <= clear_grant;
        last_good_ce <= clear_grant;
        last_good_we <= clear_grant;
      end
    end

    sram_128x64 u_active (
      .clk          (clk_qtr),
      .shift        (shift),
      .chip_enable  (active_ce),
      .write_enable (active_we),
      .address      (address),
      .write_data   (write_data),
      .read_data    (active_data[64 * w +: 64])
    );

    sram_128x64 u_last_good (
      .clk          (clk_qtr),
      .shift        (shift),
      .chip_enable  (last_good_ce),
      .write_enable (last_good_we),
      .address      (address),
      .write_data   (write_data),
      .read_data    (last_good_data[64 * w +: 64])
    );
  end

  // Restore copy select
  // Offsets always come from the active copy, taps and status from last-good only
  // when the active copy is marked diverged.
  logic diverged;

  assign diverged = active_data[SNAP_DIVERGED];

  assign restore_taps = diverged ? last_good_data[SNAP_DC-1:0] : active_data[SNAP_DC-1:0];
  assign restore_mean = diverged ? last_good_data[SNAP_MEAN +: MEAN_W] : active_data[SNAP_MEAN +: MEAN_W];
  assign restore_count = diverged ? last_good_data[SNAP_COUNT +: COUNT_W] : active_data[SNAP_COUNT +: COUNT_W];
  assign restore_dc = active_data[SNAP_DC +: 8];
  assign restore_echo = active_data[SNAP_ECHO +: ECHO_W];

  // Host read data
  always_comb begin
    host_read_data = '0;
    for (int w = 0; w < SNAP_WORDS; w++) begin
      if (pending_word == 3'(w)) begin
        host_read_data = (pending_copy == 2'd1) ? last_good_data[64 * w +: 64] : active_data[64 * w +: 64];
      end
    end
  end

  // Command checks
  command_when_idle: assert property (@(posedge clk_qtr) rst || !(host_read || host_write || host_clear || host_offset) || !busy);
  word_in_range: assert property (@(posedge clk_qtr) rst || !(host_read || host_write) || host_word < 3'(SNAP_WORDS));

endmodule
