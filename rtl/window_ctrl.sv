// Command sequencer of the latency buffer and the lanes.
// It loads the capture and write commands from the phase, launches a read
// sequence of five rows for the oldest unread trigger as soon as no other
// sequence runs and a window of the store is free, and starts the lanes on
// the oldest read window once it has settled, the lanes are idle and a
// trigger credit is free. A read of a row whose crossing has not been
// written yet waits for its write. Every seq_ output comes from this one
// register set.
module window_ctrl #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] phase,
  input  logic [8:0] write_row,

  input  logic       next_valid,
  input  logic [8:0] next_row,
  input  logic       next_overwritten,
  output logic       launch,
  output logic       write_load,
  output logic       start,
  input  logic       trigger_done,

  output logic       seq_capture,
  output logic       seq_write,
  output logic       seq_read,
  output logic [8:0] seq_row,
  output logic [1:0] seq_read_window,
  output logic [2:0] seq_read_slot,
  output logic       seq_start,
  output logic [1:0] seq_start_window
);

  localparam int ITEMS = 96;
  localparam int LANE_CYCLES = ITEMS / LANES;
  localparam int TIMER_BITS = $clog2(LANE_CYCLES);
  localparam logic [TIMER_BITS-1:0] TIMER_START = TIMER_BITS'(LANE_CYCLES - 1);

  logic                  reading;
  logic                  read_recent;
  logic [8:0]            read_row;
  logic [2:0]            read_slot;
  logic [1:0]            read_window;
  logic [1:0]            next_window;
  logic [1:0]            lanes_window;
  logic [1:0]            held_reads;
  logic [1:0]            read_done;
  logic [1:0]            ready_windows;
  logic [TIMER_BITS-1:0] lane_timer;
  logic [1:0]            credits;

  logic                  read_load;
  logic                  lanes_busy;
  logic                  window_free;
  logic [8:0]            newest_lead;
  logic [8:0]            read_lead;
  logic                  launch_recent;
  logic                  read_held;
  logic                  issue_read;
  logic [8:0]            issue_row;
  logic [2:0]            issue_slot;
  logic [1:0]            issue_window;

  // Slots of the commands loaded at this edge. The edge after each capture
  // command is a write slot. It has phase 0 except after a strobe sampled at
  // phase 2, and it lets every row leave the delay line through the SRAMs.
  assign write_load = phase == 2'd0 || seq_capture;
  assign read_load = !write_load;

  // Windows held by read sequences and by the lanes. The lanes keep their
  // window, and hold off the next start, for 96 / LANES edges.
  assign lanes_busy = lane_timer != '0;
  assign window_free = ({1'b0, held_reads} + {2'b00, lanes_busy}) < 3'd3;

  // Read launch and lane start
  assign launch = !reading && next_valid && window_free;
  assign start = ready_windows != 2'd0 && !lanes_busy && credits != 2'd0;

  // Rows not yet written
  // The three crossings after the last write command have no row yet, and
  // at L of 3 or less they can end a window. A strobe sampled at phase 1 adds
  // a read slot ahead of their writes, so we hold each read of such a row
  // until its write. A window is recent when its newest row lies 1 to 3 rows
  // after the write row at launch. An older window with that lead has lost
  // row K-3 already and is flagged overwritten, so it is never held.
  assign newest_lead = next_row + 9'd4 - write_row;
  assign launch_recent = newest_lead[8:2] == '0 && newest_lead[1:0] != '0 && !next_overwritten;
  assign read_lead = read_row - write_row;
  assign read_held = reading && read_recent && read_lead[8:2] == '0 && read_lead[1:0] != '0;

  // Read command of this edge
  assign issue_read = (reading || launch) && read_load && !read_held;
  assign issue_row = reading ? read_row : next_row;
  assign issue_slot = reading ? read_slot : 3'd0;
  assign issue_window = reading ? read_window : next_window;

  // Read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_recent <= 1'b0;
      read_row <= 9'd0;
      read_slot <= 3'd0;
      read_window <= 2'd0;
      next_window <= 2'd0;
    end else begin
      if (issue_read) begin
        reading <= issue_slot != 3'd4;
        read_row <= issue_row + 9'd1;
        read_slot <= issue_slot + 3'd1;
        read_window <= issue_window;
      end else if (launch) begin
        reading <= 1'b1;
        read_row <= next_row;
        read_slot <= 3'd0;
        read_window <= next_window;
      end
      if (launch) begin
        read_recent <= launch_recent;
        next_window <= (next_window == 2'd2) ? 2'd0 : next_window + 2'd1;
      end
    end
  end

  // Window accounting, lane pacing and trigger credits.
  // A window counts as ready two edges after its fifth read command, so the
  // lanes can start at the third edge, when its last row is in the store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_reads <= 2'd0;
      read_done <= 2'b00;
      ready_windows <= 2'd0;
      lane_timer <= '0;
      lanes_window <= 2'd0;
      credits <= 2'd3;
    end else begin
      held_reads <= held_reads + {1'b0, launch} - {1'b0, start};
      read_done <= {read_done[0], issue_read && issue_slot == 3'd4};
      ready_windows <= ready_windows + {1'b0, read_done[1]} - {1'b0, start};
      if (start) begin
        lane_timer <= TIMER_START;
        lanes_window <= (lanes_window == 2'd2) ? 2'd0 : lanes_window + 2'd1;
      end else if (lanes_busy) begin
        lane_timer <= lane_timer - 1'b1;
      end
      credits <= credits - {1'b0, start} + {1'b0, trigger_done};
    end
  end

  // Command register set for all four slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_capture <= 1'b0;
      seq_write <= 1'b0;
      seq_read <= 1'b0;
      seq_row <= 9'd0;
      seq_read_window <= 2'd0;
      seq_read_slot <= 3'd0;
      seq_start <= 1'b0;
      seq_start_window <= 2'd0;
    end else begin
      seq_capture <= phase == 2'd2;
      seq_write <= write_load;
      seq_read <= issue_read;
      if (write_load) begin
        seq_row <= write_row;
      end else if (issue_read) begin
        seq_row <= issue_row;
        seq_read_window <= issue_window;
        seq_read_slot <= issue_slot;
      end
      seq_start <= start;
      if (start) begin
        seq_start_window <= lanes_window;
      end
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      held_in_range: assert (ready_windows <= held_reads)
        else $error("window_ctrl: window count out of range");
      credit_in_range: assert (!(trigger_done && credits == 2'd3 && !start))
        else $error("window_ctrl: credit returned with none taken");
      start_after_reads: assert (!start || (ready_windows != 2'd0 && !(reading && read_window == lanes_window)))
        else $error("window_ctrl: lanes started on a window that is still being read");
    end
  end

endmodule
