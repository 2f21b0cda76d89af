// Event buffer: two 512x32 two-port SRAMs used as one 1024-word FIFO, with even
// addresses in u_even and odd ones in u_odd. The builder's output register
// drives the write port directly. We issue a read only when the word read
// before it has left the macro's outputs, which keep their value until the
// next read, and each macro's data is registered at its own pins before the
// word mux.
module event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push,
  input  logic [31:0] push_word,
  output logic        room,

  output logic        out_valid,
  output logic [31:0] out_word,
  input  logic        out_ready
);

  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic [10:0] level;
  logic [10:0] level_next;

  logic        read_valid;
  logic        read_select;
  logic        pin_valid;
  logic        pin_select;
  logic [31:0] pin_even;
  logic [31:0] pin_odd;
  logic [31:0] data_even;
  logic [31:0] data_odd;

  logic        issue;
  logic        even_clock;
  logic        odd_clock;
  logic        pin_load;

  // Write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 11'd1;
    end
  end

  // Words written and not yet read. The room flag keeps one place free for
  // the word that the builder may already hold in its output register.
  assign level_next = level + {10'd0, push} - {10'd0, issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 11'd0;
      room <= 1'b1;
    end else begin
      level <= level_next;
      room <= level_next < 11'd1023;
    end
  end

  // Read stages
  assign pin_load = read_valid && (!pin_valid || out_ready);
  assign issue = write_pointer != read_pointer && (!read_valid || pin_load);

  sram_tp_512x32 u_even (
    .clk          (clk),
    .read_enable  (issue && !read_pointer[0]),
    .read_addr    (read_pointer[9:1]),
    .read_data    (data_even),
    .write_enable (push && !write_pointer[0]),
    .write_addr   (write_pointer[9:1]),
    .write_data   (push_word)
  );

  sram_tp_512x32 u_odd (
    .clk          (clk),
    .read_enable  (issue && read_pointer[0]),
    .read_addr    (read_pointer[9:1]),
    .read_data    (data_odd),
    .write_enable (push && write_pointer[0]),
    .write_addr   (write_pointer[9:1]),
    .write_data   (push_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 11'd0;
      read_valid <= 1'b0;
      read_select <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 11'd1;
        read_select <= read_pointer[0];
        read_valid <= 1'b1;
      end else if (pin_load) begin
        read_valid <= 1'b0;
      end
    end
  end

  // Pin registers of each macro. Each loads through a clock gate, so that
  // no enable mux sits on the macro's read path, the longest in the band.
  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (pin_load && !read_select),
    .test_enable (test_mode),
    .gated_clk   (even_clock)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (pin_load && read_select),
    .test_enable (test_mode),
    .gated_clk   (odd_clock)
  );

  always_ff @(posedge even_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin_even <= 32'd0;
    end else begin
      pin_even <= data_even;
    end
  end

  always_ff @(posedge odd_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin_odd <= 32'd0;
    end else begin
      pin_odd <= data_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_select <= 1'b0;
    end else begin
      if (pin_load) begin
        pin_valid <= 1'b1;
        pin_select <= read_select;
      end else if (out_ready) begin
        pin_valid <= 1'b0;
      end
    end
  end

  assign out_valid = pin_valid;
  assign out_word = pin_select ? pin_odd : pin_even;

  always @(posedge clk) begin
    if (rst_n) begin
      never_overfilled: assert (!push || level != 11'd1024)
        else $error("event_buffer: push with the buffer full");
    end
  end

endmodule
