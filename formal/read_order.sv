// Read order harness: crossing_counter, trigger_fifo and window_ctrl wired as in dbt_core.
// We number every crossing from the core reset, in wide signed counts kept beside the RTL, and
// check each read command against the writes loaded before it. FILLED_ONLY keeps to accepts
// whose window starts at crossing 0 or later.
module read_order (
  input logic       clk,
  input logic       fc_accept,
  input logic       fc_strobe,
  input logic       fc_counter_reset,
  input logic [8:0] latency,
  input logic       trigger_done
);

  // Reset in the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // Design
  logic        accept;
  logic        strobe;
  logic        counter_reset;
  logic [1:0]  phase;
  logic [8:0]  write_row;
  logic [8:0]  window_row;
  logic        unfilled;
  logic [11:0] crossing;

  logic        drop;
  logic        next_valid;
  logic [8:0]  next_row;
  logic        next_overwritten;
  logic        launch;
  logic        write_load;
  logic        start;
  logic [11:0] head_crossing;
  logic [11:0] head_event;
  logic [3:0]  head_dropped;
  logic        head_overwritten;
  logic        head_unfilled;

  logic        seq_capture;
  logic        seq_write;
  logic        seq_read;
  logic [8:0]  seq_row;
  logic [1:0]  seq_read_window;
  logic [2:0]  seq_read_slot;
  logic        seq_start;
  logic [1:0]  seq_start_window;

  command_capture u_command_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .fc_accept        (fc_accept),
    .fc_strobe        (fc_strobe),
    .fc_counter_reset (fc_counter_reset),
    .accept           (accept),
    .strobe           (strobe),
    .counter_reset    (counter_reset)
  );

  crossing_counter u_crossing_counter (
    .clk           (clk),
    .rst_n         (rst_n),
    .strobe        (strobe),
    .counter_reset (counter_reset),
    .latency       (latency),
    .phase         (phase),
    .write_row     (write_row),
    .window_row    (window_row),
    .unfilled      (unfilled),
    .crossing      (crossing)
  );

  trigger_fifo u_trigger_fifo (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .accept           (accept),
    .accept_row       (window_row),
    .accept_crossing  (crossing),
    .accept_unfilled  (unfilled),
    .drop             (drop),
    .write_load       (write_load),
    .write_row        (write_row),
    .next_valid       (next_valid),
    .next_row         (next_row),
    .next_overwritten (next_overwritten),
    .launch           (launch),
    .pop              (start),
    .head_crossing    (head_crossing),
    .head_event       (head_event),
    .head_dropped     (head_dropped),
    .head_overwritten (head_overwritten),
    .head_unfilled    (head_unfilled)
  );

  window_ctrl #(
    .LANES (4)
  ) u_window_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .phase            (phase),
    .write_row        (write_row),
    .next_valid       (next_valid),
    .next_row         (next_row),
    .next_overwritten (next_overwritten),
    .launch           (launch),
    .write_load       (write_load),
    .start            (start),
    .trigger_done     (trigger_done),
    .seq_capture      (seq_capture),
    .seq_write        (seq_write),
    .seq_read         (seq_read),
    .seq_row          (seq_row),
    .seq_read_window  (seq_read_window),
    .seq_read_slot    (seq_read_slot),
    .seq_start        (seq_start),
    .seq_start_window (seq_start_window)
  );

  // Trigger credits held by the merge
  logic [1:0] credits_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_out <= 2'd0;
    end else begin
      credits_out <= credits_out + 2'(start) - 2'(trigger_done);
    end
  end

  // Inputs
  always @(posedge clk) begin
    latency_range: assume (latency >= 9'd1 && latency <= 9'd510);
    credit_out: assume (!trigger_done || credits_out != 2'd0);
  end

  // Crossing numbers
  // A capture command acts at the slices two edges after it leaves seq_capture, so the capture
  // count and the window crossing follow the same captures as the counter's own.
  logic [1:0]         capture_delay;
  logic               captured;
  logic signed [15:0] captures;
  logic signed [15:0] window_crossing;
  logic signed [15:0] writes;
  logic signed [15:0] write_crossing;

  assign captured = capture_delay[1];
  assign write_crossing = writes - 16'sd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_delay <= 2'b00;
      captures <= 16'sd0;
      window_crossing <= 16'sd0;
      writes <= 16'sd0;
    end else begin
      capture_delay <= {capture_delay[0], seq_capture};
      captures <= captures + 16'(captured);
      window_crossing <= captures + 16'(captured) - 16'(latency) - 16'sd3;
      writes <= writes + 16'(seq_write);
    end
  end

  // The counts must not wrap, which bounds the proof to 16,000 captures after the reset
  always @(posedge clk) begin
    count_range: assume (captures < 16'sd16000);
  end

`ifdef FILLED_ONLY
  // Accepts whose window starts at crossing 0 or later
  always @(posedge clk) begin
    filled_window: assume (!accept || window_crossing >= 16'sd0);
  end
`endif

  // FIFO entries by crossing
  logic               push;
  logic [3:0]         used;
  logic [3:0]         unread;
  logic [2:0]         push_index;
  logic [2:0]         launch_index;
  logic [2:0]         head_index;
  logic signed [15:0] entry_base [8];
  logic [7:0]         entry_stale;
  logic signed [15:0] launch_base;

  assign push = accept && used != 4'd8;
  assign launch_base = unread != 4'd0 ? entry_base[launch_index] : window_crossing;

  // Running read sequence
  logic               reads_seen;
  logic signed [15:0] sequence_base;
  logic [2:0]         sequence_index;
  logic [2:0]         sequence_reads;
  logic signed [15:0] read_crossing;
  logic               read_stale;

  assign read_crossing = sequence_base + 16'(sequence_reads);
  assign read_stale = writes > read_crossing + 16'sd515;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 4'd0;
      unread <= 4'd0;
      push_index <= 3'd0;
      launch_index <= 3'd0;
      head_index <= 3'd0;
      entry_stale <= 8'd0;
      for (int index = 0; index < 8; index++) begin
        entry_base[index] <= 16'sd0;
      end
      reads_seen <= 1'b0;
      sequence_base <= 16'sd0;
      sequence_index <= 3'd0;
      sequence_reads <= 3'd0;
    end else begin
      used <= used + 4'(push) - 4'(start);
      unread <= unread + 4'(push) - 4'(launch);
      if (push) begin
        entry_base[push_index] <= window_crossing;
        entry_stale[push_index] <= 1'b0;
        push_index <= push_index + 3'd1;
      end
      if (start) begin
        head_index <= head_index + 3'd1;
      end
      if (seq_read && read_stale) begin
        entry_stale[sequence_index] <= 1'b1;
      end
      if (launch) begin
        launch_index <= launch_index + 3'd1;
        reads_seen <= 1'b1;
        sequence_base <= launch_base;
        sequence_index <= launch_index;
        sequence_reads <= 3'd0;
      end else if (seq_read) begin
        sequence_reads <= sequence_reads + 3'd1;
      end
    end
  end

  // Commands against the crossing numbers
  always @(posedge clk) begin
    if (rst_n) begin
      window_row_crossing: assert (window_row == 9'(window_crossing));
      drop_when_full: assert (drop == (accept && used == 4'd8));
      one_command: assert (!(seq_read && seq_write));
      write_row_crossing: assert (!seq_write || seq_row == 9'(write_crossing));
      read_in_sequence: assert (!seq_read || reads_seen && sequence_reads < 3'd5);
      read_slot: assert (!seq_read || seq_read_slot == sequence_reads);
      read_row_crossing: assert (!seq_read || seq_row == 9'(read_crossing));
      five_reads: assert (!launch || !reads_seen || sequence_reads + 3'(seq_read) == 3'd5);

      // Crossings before -3 were never written since the reset, and only unfilled windows
      // read them
      read_after_write: assert (!seq_read || read_crossing < -16'sd3 || writes > read_crossing + 16'sd3);

      // Checked at the lane start, where head_overwritten is the flag the event carries
      read_before_overwrite: assert (!start || !entry_stale[head_index] || head_overwritten);
      overwrite_seen: assert (!start || !head_overwritten || entry_stale[head_index]);
    end
  end

  // Lemmas
  // They tie the wide counts to the RTL's own registers, so that each step of the search starts
  // from states that agree with the counts.
  logic [2:0] entry_offset [8];
  logic [2:0] entry_place [8];
  logic [7:0] entry_used;
  logic [7:0] entry_unread;
  logic       sequence_overwritten;

  // Signed, so that the comparisons below stay signed
  logic signed [15:0] loaded_writes;
  logic signed [15:0] next_read;

  assign sequence_overwritten = u_trigger_fifo.entry_overwritten[sequence_index];
  assign loaded_writes = writes + 16'(seq_write);
  assign next_read = sequence_base + 16'(u_window_ctrl.read_slot);

  for (genvar index = 0; index < 8; index++) begin : g_entry
    assign entry_offset[index] = 3'(index) - head_index;
    assign entry_used[index] = 4'(entry_offset[index]) < used;
    assign entry_place[index] = 3'(index) - launch_index;
    assign entry_unread[index] = 4'(entry_place[index]) < unread;

    always @(posedge clk) begin
      if (rst_n && entry_used[index]) begin
        entry_row: assert (u_trigger_fifo.entry_row[index] == 9'(entry_base[index]));
        entry_age: assert (entry_base[index] <= captures - 16'sd4 && entry_base[index] >= -16'sd513);
      end
      if (rst_n && entry_unread[index]) begin
        entry_flag: assert (u_trigger_fifo.entry_overwritten[index] == (loaded_writes > entry_base[index] + 16'sd515));
        entry_fresh: assert (!entry_stale[index]);
      end
      if (rst_n && entry_used[index] && !entry_unread[index]) begin
        if (reads_seen && 3'(index) == sequence_index && sequence_reads != 3'd5) begin
          entry_reading: assert (entry_stale[index] == (u_trigger_fifo.entry_overwritten[index] && sequence_reads != 3'd0));
        end else begin
          entry_read: assert (entry_stale[index] == u_trigger_fifo.entry_overwritten[index]);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      capture_history: assert (u_crossing_counter.capture_history == {capture_delay, seq_capture});
      capture_row: assert (u_crossing_counter.capture_row == 9'(captures));
      row_pointer: assert (u_crossing_counter.row_pointer
                           == 9'(captures + 16'(capture_delay[1]) + 16'(capture_delay[0]) + 16'(seq_capture)));
      first_cycle: assert (!(writes == 16'sd0 && !seq_write)
                           || captures == 16'sd0 && capture_delay == 2'b00 && !seq_capture && phase == 2'd0 && !reads_seen && used == 4'd0);
      write_count: assert (writes == 16'sd0 && !seq_write
                           || writes + 16'(seq_write) == captures + 16'(capture_delay[1]) + 16'(capture_delay[0]) + 16'sd1);
      write_slot: assert (seq_write == capture_delay[0] || writes == 16'sd0 && captures == 16'sd0 && capture_delay == 2'b00);
      phase_after_capture: assert (phase != 2'd3 && (!seq_capture || phase != 2'd2)
                                   && (phase != 2'd0 || seq_capture || writes == 16'sd0 && !seq_write));
      window_age: assert (!accept || window_crossing <= captures - 16'sd4 && window_crossing >= captures - 16'sd513);
      counts_start: assert (writes >= 16'sd0 && captures >= 16'sd0);
      capture_spacing: assert (!(seq_capture && capture_delay[0]) && !(capture_delay[0] && capture_delay[1]));
      fifo_pointers: assert (u_trigger_fifo.write_pointer[2:0] == push_index
                             && u_trigger_fifo.read_pointer[2:0] == launch_index
                             && u_trigger_fifo.head_pointer[2:0] == head_index
                             && u_trigger_fifo.used == used && u_trigger_fifo.unread == unread);
      fifo_counts: assert (used <= 4'd8 && unread <= used
                           && push_index - head_index == used[2:0] && push_index - launch_index == unread[2:0]);
      if (u_window_ctrl.reading) begin
        sequence_slot: assert (u_window_ctrl.read_slot == sequence_reads + 3'(seq_read));
        sequence_row: assert (u_window_ctrl.read_row == 9'(sequence_base + 16'(u_window_ctrl.read_slot)));
        if (!sequence_overwritten) begin
          sequence_ahead: assert (loaded_writes <= next_read + 16'sd515);
        end
        if (u_window_ctrl.read_recent) begin
          recent_window: assert (!sequence_overwritten
                                 && loaded_writes <= next_read + 16'sd8);
        end else if (!sequence_overwritten) begin
          written_window: assert (sequence_base < -16'sd7 || loaded_writes >= sequence_base + 16'sd8);
        end
      end
      sequence_age: assert (!reads_seen || sequence_base <= captures - 16'sd4 && sequence_base >= -16'sd513);
      sequence_entry: assert (!reads_seen || sequence_index == launch_index - 3'd1);
      sequence_running: assert (u_window_ctrl.reading == (reads_seen && sequence_reads + 3'(seq_read) != 3'd5));
      sequence_count: assert (sequence_reads <= 3'd5 && (sequence_reads != 3'd5 || !seq_read));
      unread_flags: assert (u_trigger_fifo.entry_unread == entry_unread);
      windows_held: assert (u_window_ctrl.held_reads == 2'(used - unread)
                            && 3'(u_window_ctrl.held_reads) == 3'(u_window_ctrl.ready_windows) + 3'(u_window_ctrl.reading)
                               + 3'(u_window_ctrl.read_done[0]) + 3'(u_window_ctrl.read_done[1])
                            && u_window_ctrl.held_reads <= 2'd3);
      fifth_read: assert (u_window_ctrl.read_done[0] == (seq_read && seq_read_slot == 3'd4));
      window_turn: assert (u_window_ctrl.lanes_window <= 2'd2 && u_window_ctrl.next_window <= 2'd2
                           && u_window_ctrl.next_window == 2'((3'(u_window_ctrl.lanes_window) + 3'(u_window_ctrl.held_reads)) % 3));
      read_window: assert (!u_window_ctrl.reading
                           || u_window_ctrl.read_window == 2'((3'(u_window_ctrl.next_window) + 3'd2) % 3));
      credits_kept: assert (3'(u_window_ctrl.credits) + 3'(credits_out) == 3'd3);
    end
  end

  // A read held for its row's write, and a window read after it was overwritten
  always @(posedge clk) begin
    if (rst_n) begin
      read_held: cover (!write_load && u_window_ctrl.read_held);
      stale_read: cover (seq_read && read_stale);
      flagged_start: cover (start && head_overwritten);
    end
  end

endmodule
