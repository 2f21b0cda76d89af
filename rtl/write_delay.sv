// Two-row delay line between the sample register and the SRAM write port
module write_delay (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         capture,
    input  logic [255:0] sample,
    output logic [255:0] oldest
);

    logic         shift_clk;
    logic [255:0] newer;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_mode),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            newer <= '0;
            oldest <= '0;
        end else begin
            newer <= sample;
            oldest <= newer;
        end
    end

endmodule
