// Sample register at the north pins, loaded once per crossing
module sample_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         capture,
    input  logic [255:0] fe_sample,
    output logic [255:0] sample
);

    logic capture_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= fe_sample;
        end
    end

endmodule
