// Fast-command registers at the south edge
module command_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic fc_accept,
  input  logic fc_strobe,
  input  logic fc_counter_reset,
  output logic accept,
  output logic strobe,
  output logic counter_reset
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      strobe <= 1'b0;
      counter_reset <= 1'b0;
    end else begin
      accept <= fc_accept;
      strobe <= fc_strobe;
      counter_reset <= fc_counter_reset;
    end
  end

endmodule
