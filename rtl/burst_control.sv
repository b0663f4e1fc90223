// Burst sequencing of restore, late detection and save
//
// The MAC's burst flags are registered at the port and their events are caught
// in clk_lane until the next clk_qtr edge takes them. A burst_load asks for a
// restore, which waits while the last training burst still owes its save. A
// receive burst is late, and neither adapts nor saves, unless a restore of its
// own has reached the canceller since the last burst ended and no earlier save
// is still owed. A burst that trained requests its save 12 cycles after
// burst_train falls at the port, once its last update is in the accumulators.
module burst_control
  import purslane_pkg::*;
(
  input  logic              clk_lane,
  input  logic              clk_half,
  input  logic              clk_qtr,
  input  logic              rst,
  input  logic [1:0]        phase,

  input  logic              burst_load,
  input  logic [LINK_W-1:0] burst_link,
  input  logic              burst_rx,
  input  logic              burst_train,

  input  logic              restore_grant,
  input  logic              save_grant,
  output logic              restore_request,
  output logic [LINK_W-1:0] restore_link,
  output logic              save_request,
  output logic [LINK_W-1:0] current_link,

  output logic              gate_s7,
  output logic              restore_lane_load,
  output logic              restore_half_load,
  output logic              restore_ready,

  output logic              restore_pending,
  output logic              save_owed,
  output logic              late_event,
  output logic              load_during_rx_event
);

  localparam logic [3:0] SAVE_DELAY = 4'd9;

  // Port registers
  logic              load_s1;
  logic [LINK_W-1:0] link_s1;
  logic              rx_s1;
  logic              train_s1;
  logic              rx_s2;
  logic              train_s2;

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      load_s1 <= 1'b0;
      rx_s1 <= 1'b0;
      train_s1 <= 1'b0;
      rx_s2 <= 1'b0;
      train_s2 <= 1'b0;
    end else begin
      load_s1 <= burst_load;
      rx_s1 <= burst_rx;
      train_s1 <= burst_train;
      rx_s2 <= rx_s1;
      train_s2 <= train_s1;
    end
  end

  always_ff @(posedge clk_lane) begin
    link_s1 <= burst_link;
  end

  // Port events
  logic load_accept;
  logic load_ignored;
  logic rx_rise;
  logic rx_fall;
  logic train_rise;
  logic train_fall;

  assign load_accept = load_s1 && !rx_s1;
  assign load_ignored = load_s1 && rx_s1;
  assign rx_rise = rx_s1 && !rx_s2;
  assign rx_fall = !rx_s1 && rx_s2;
  assign train_rise = train_s1 && rx_s1 && !(train_s2 && rx_s2);
  assign train_fall = !(train_s1 && rx_s1) && train_s2 && rx_s2;

  // Restore in flight
  logic load_seen;
  logic restore_wanted;
  logic restore_issued;

  assign restore_pending = load_accept || load_seen || restore_wanted || restore_issued || restore_ready;

  // Restore in place
  // Set as the restored taps reach the tap copies and spent by the burst that
  // follows. A burst that begins while a restore is pending spends every
  // restore pending then, even one that lands after the burst has ended, and
  // only a burst_load after it gives the next burst a restore of its own.
  logic loaded;
  logic claimed;

  always_ff @(posedge clk_lane) begin
    if (rst || rx_fall) begin
      loaded <= 1'b0;
    end else if (restore_ready && phase == 2'd3) begin
      loaded <= !claimed;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (rst || load_accept) begin
      claimed <= 1'b0;
    end else if (rx_rise && restore_pending) begin
      claimed <= 1'b1;
    end
  end

  // Late decision and adaptation gate
  // A burst is late while its restore is pending or without a restore of its
  // own. A save still owed by the last burst needs no term here, because the
  // restore that sets loaded waits for that save's grant. The gate travels with
  // the word from S1 to the error register.
  logic       burst_late;
  logic       late_now;
  logic       gate_s1;
  logic [5:0] gate_pipe;

  assign late_now = rx_rise && (restore_pending || !loaded);
  assign gate_s1 = rx_rise ? !late_now : !burst_late;
  assign gate_s7 = gate_pipe[5];

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      burst_late <= 1'b0;
      gate_pipe <= '0;
    end else begin
      if (rx_rise) begin
        burst_late <= late_now;
      end
      gate_pipe <= {gate_pipe[4:0], gate_s1};
    end
  end

  // Training and save delay
  // The last training word reaches the accumulators at most 10 cycles after the
  // fall at the port. The request is raised from cycle 12 on, so the save grant
  // always sees the final taps.
  logic       save_start;
  logic       training;
  logic       delay_running;
  logic [3:0] delay_count;
  logic       save_due;
  logic       due_seen;

  assign save_start = train_rise && gate_s1;
  assign save_due = delay_running && (delay_count == '0);

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      training <= 1'b0;
      delay_running <= 1'b0;
      delay_count <= '0;
    end else begin
      if (save_start) begin
        training <= 1'b1;
      end else if (train_fall) begin
        training <= 1'b0;
      end

      if (train_fall && training) begin
        delay_running <= 1'b1;
        delay_count <= SAVE_DELAY;
      end else if (save_due) begin
        delay_running <= 1'b0;
      end else if (delay_running) begin
        delay_count <= delay_count - 1'b1;
      end
    end
  end

  // Events held for clk_qtr
  // Each flag collects its event until the phase-3 cycle, whose edge is the
  // clk_qtr edge that samples it together with an event in that same cycle.
  logic              late_seen;
  logic              ignored_seen;
  logic [LINK_W-1:0] link_seen;

  always_ff @(posedge clk_lane) begin
    if (rst || phase == 2'd3) begin
      load_seen <= 1'b0;
      due_seen <= 1'b0;
      late_seen <= 1'b0;
      ignored_seen <= 1'b0;
    end else begin
      load_seen <= load_seen || load_accept;
      due_seen <= due_seen || save_due;
      late_seen <= late_seen || late_now;
      ignored_seen <= ignored_seen || load_ignored;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (load_accept) begin
      link_seen <= link_s1;
    end
  end

  // Restore request
  // A later burst_load replaces the link of a restore not yet granted.
  logic load_arrived;

  assign load_arrived = load_accept || load_seen;
  assign restore_request = restore_wanted && !save_owed;

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      restore_wanted <= 1'b0;
      restore_link <= '0;
      restore_issued <= 1'b0;
      restore_ready <= 1'b0;
      current_link <= '0;
    end else begin
      if (load_arrived) begin
        restore_wanted <= 1'b1;
        restore_link <= load_accept ? link_s1 : link_seen;
      end else if (restore_grant) begin
        restore_wanted <= 1'b0;
      end
      restore_issued <= restore_grant;
      restore_ready <= restore_issued;
      if (restore_grant) begin
        current_link <= restore_link;
      end
    end
  end

  // Save request and save owed
  logic save_request_next;

  assign save_request_next = save_due || due_seen || (save_request && !save_grant);

  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      save_request <= 1'b0;
      save_owed <= 1'b0;
    end else begin
      save_request <= save_request_next;
      save_owed <= training || save_start || delay_running || save_request_next;
    end
  end

  // Sticky status events
  always_ff @(posedge clk_qtr) begin
    if (rst) begin
      late_event <= 1'b0;
      load_during_rx_event <= 1'b0;
    end else begin
      late_event <= late_now || late_seen;
      load_during_rx_event <= load_ignored || ignored_seen;
    end
  end

  // Restore strobes
  // The macros put the restore on their outputs at the clk_qtr edge after the
  // grant. DC and echo offset load one clk_lane cycle later, the accumulators at
  // the clk_half edge two cycles later.
  always_ff @(posedge clk_lane) begin
    if (rst) begin
      restore_lane_load <= 1'b0;
    end else begin
      restore_lane_load <= restore_issued && (phase == 2'd3);
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      restore_half_load <= 1'b0;
    end else begin
      restore_half_load <= restore_issued && (phase == 2'd3);
    end
  end

  // Phase checks
  restore_lane_phase: assert property (@(posedge clk_lane) rst || !restore_lane_load || phase == 2'd0);
  restore_half_phase: assert property (@(posedge clk_half) rst || !restore_half_load || phase == 2'd1);

endmodule
