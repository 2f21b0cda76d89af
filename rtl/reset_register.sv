// Reset distribution register of one slice. The module is kept in synthesis
// so that the four identical registers are not merged into one.
(* keep_hierarchy *)
module reset_register (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
