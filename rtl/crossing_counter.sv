// Crossing phase, buffer row pointer and crossing number.
// The phase runs 0, 1, 2 and restarts at 1 after a sampled strobe. The row
// pointer counts the capture commands we send, and only the core reset clears
// it. The capture count and the crossing number follow the captures as they
// happen at the slices, so the outputs describe the edge at which the accept
// now leaving command_capture was sampled.
module crossing_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic        counter_reset,
  input  logic [8:0]  latency,
  output logic [1:0]  phase,
  output logic [8:0]  write_row,
  output logic [8:0]  window_row,
  output logic        unfilled,
  output logic [11:0] crossing
);

  logic [8:0]  row_pointer;
  logic [2:0]  capture_history;
  logic        captured;
  logic [8:0]  capture_row;
  logic [8:0]  capture_row_next;
  logic [9:0]  capture_total;
  logic [9:0]  capture_total_next;
  logic [11:0] crossing_count;
  logic [1:0]  phase_next;

  // Phase counter
  always_comb begin
    if (strobe) begin
      phase_next = 2'd1;
    end else if (phase == 2'd2) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  // A capture command is loaded when the phase is 2 and acts at the slices
  // two edges later, so bit 2 of the history is high just after each capture.
  assign captured = capture_history[2];
  assign capture_row_next = capture_row + {8'd0, captured};
  assign capture_total_next = (capture_total == 10'd1023) ? capture_total : capture_total + {9'd0, captured};

  // The write slot after capture n + 2 takes crossing n, three rows behind
  assign write_row = row_pointer - 9'd3;

  // Crossing number at the current edge
  assign crossing = counter_reset ? 12'd0 : crossing_count + {11'd0, captured};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      row_pointer <= 9'd0;
      capture_history <= 3'b000;
      capture_row <= 9'd0;
      capture_total <= 10'd0;
      crossing_count <= 12'd0;
      window_row <= 9'd0;
      unfilled <= 1'b1;
    end else begin
      phase <= phase_next;
      if (phase == 2'd2) begin
        row_pointer <= row_pointer + 9'd1;
      end
      capture_history <= {capture_history[1:0], phase == 2'd2};
      capture_row <= capture_row_next;
      capture_total <= capture_total_next;
      crossing_count <= crossing;
      window_row <= capture_row_next - latency - 9'd3;
      unfilled <= capture_total_next < ({1'b0, latency} + 10'd3);
    end
  end

endmodule
