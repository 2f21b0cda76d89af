// Trigger FIFO of eight accepts with their window row, numbers and flags.
// An entry is written at the edge after its accept is sampled and leaves when
// the lanes start on its window. A second pointer marks the oldest entry whose
// read sequence has not been launched. We compare every write command with the
// window row of each such entry, and a match marks it as overwritten. Writes
// go to consecutive rows, one after each capture, so the window row K-3 is
// always the first row of a waiting window to be overwritten. A launch
// comes at or one edge before the first read command, with no write command
// between them, so the flag is final at the first read.
module trigger_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        accept,
  input  logic [8:0]  accept_row,
  input  logic [11:0] accept_crossing,
  input  logic        accept_unfilled,
  output logic        drop,

  input  logic        write_load,
  input  logic [8:0]  write_row,

  output logic        next_valid,
  output logic [8:0]  next_row,
  output logic        next_overwritten,
  input  logic        launch,

  input  logic        pop,
  output logic [11:0] head_crossing,
  output logic [11:0] head_event,
  output logic [3:0]  head_dropped,
  output logic        head_overwritten,
  output logic        head_unfilled
);

  logic [8:0]  entry_row [8];
  logic [11:0] entry_crossing [8];
  logic [11:0] entry_event [8];
  logic [3:0]  entry_dropped [8];
  logic        entry_unfilled [8];
  logic [7:0]  entry_overwritten;
  logic [7:0]  entry_unread;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  head_pointer;
  logic [11:0] event_count;
  logic [3:0]  drop_count;

  logic [3:0]  used;
  logic [3:0]  unread;
  logic        full;
  logic        push;
  logic        unread_waiting;
  logic        launch_incoming;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  head_index;

  assign write_index = write_pointer[2:0];
  assign read_index = read_pointer[2:0];
  assign head_index = head_pointer[2:0];

  // An accept takes a place only if one is free before this edge
  assign full = used[3];
  assign push = accept && !full;
  assign drop = accept && full;

  // Oldest unread entry, or the accept arriving now
  assign unread_waiting = unread != 4'd0;
  assign next_valid = unread_waiting || push;
  assign next_row = unread_waiting ? entry_row[read_index] : accept_row;
  assign next_overwritten = unread_waiting && entry_overwritten[read_index];
  assign launch_incoming = launch && !unread_waiting;

  assign head_crossing = entry_crossing[head_index];
  assign head_event = entry_event[head_index];
  assign head_dropped = entry_dropped[head_index];
  assign head_overwritten = entry_overwritten[head_index];
  assign head_unfilled = entry_unfilled[head_index];

  // Entry fields, each entry on its own gated clock
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clock;
    logic [8:0]  row;
    logic [11:0] crossing;
    logic [11:0] event_number;
    logic [3:0]  dropped;
    logic        unfilled;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 3'(index)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        row <= 9'd0;
        crossing <= 12'd0;
        event_number <= 12'd0;
        dropped <= 4'd0;
        unfilled <= 1'b0;
      end else begin
        row <= accept_row;
        crossing <= accept_crossing;
        event_number <= event_count;
        dropped <= drop_count;
        unfilled <= accept_unfilled;
      end
    end

    assign entry_row[index] = row;
    assign entry_crossing[index] = crossing;
    assign entry_event[index] = event_number;
    assign entry_dropped[index] = dropped;
    assign entry_unfilled[index] = unfilled;
  end

  // Flags, and the overwrite check at every write command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_overwritten <= 8'd0;
      entry_unread <= 8'd0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (write_load && entry_unread[index] && entry_row[index] == write_row) begin
          entry_overwritten[index] <= 1'b1;
        end
      end
      if (launch && unread_waiting) begin
        entry_unread[read_index] <= 1'b0;
      end
      if (push) begin
        entry_overwritten[write_index] <= write_load && accept_row == write_row;
        entry_unread[write_index] <= !launch_incoming;
      end
    end
  end

  // Pointers, counts, event number and dropped count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 4'd0;
      unread <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      head_pointer <= 4'd0;
      event_count <= 12'd0;
      drop_count <= 4'd0;
    end else begin
      used <= used + {3'd0, push} - {3'd0, pop};
      unread <= unread + {3'd0, push} - {3'd0, launch};
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
        event_count <= event_count + 12'd1;
        drop_count <= 4'd0;
      end else if (drop && drop_count != 4'd15) begin
        drop_count <= drop_count + 4'd1;
      end
      if (launch) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 4'd1;
      end
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (rst_n) begin
      launch_has_entry: assert (!launch || next_valid)
        else $error("trigger_fifo: launch without an unread entry");
      pop_has_read_entry: assert (!pop || (used != unread && head_pointer != read_pointer))
        else $error("trigger_fifo: pop of an entry whose window was not read");
    end
  end

endmodule
