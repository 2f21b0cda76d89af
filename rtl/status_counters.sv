// ACCEPTS, DROPPED and LOST counters, wrapping at 16 bits
module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        drop,
  input  logic        lost,
  output logic [15:0] accepts,
  output logic [15:0] dropped,
  output logic [15:0] lost_events
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepts <= 16'd0;
      dropped <= 16'd0;
      lost_events <= 16'd0;
    end else begin
      if (accept) begin
        accepts <= accepts + 16'd1;
      end
      if (drop) begin
        dropped <= dropped + 16'd1;
      end
      if (lost) begin
        lost_events <= lost_events + 16'd1;
      end
    end
  end

endmodule
