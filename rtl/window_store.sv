// Window store. Each of the WINDOWS windows holds five rows of 256 bits, written one row at a
// time from the latency buffer's read register behind a clock gate of its own. The rows are
// handed to the lanes strip by strip: bits ((j*WINDOWS + w)*5 + r)*8 onwards are strip j of
// window w, row r (row 0 is crossing K-3, row 4 is K+1).
module window_store #(
    parameter int WINDOWS = 3
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_mode,
    input  logic                         fill_valid,
    input  logic [1:0]                   fill_window,
    input  logic [2:0]                   fill_slot,
    input  logic [255:0]                 fill_data,
    output logic [32*WINDOWS*5*8-1:0]    samples
);

    for (genvar w = 0; w < WINDOWS; w++) begin : gen_window
        for (genvar r = 0; r < 5; r++) begin : gen_row
            logic         row_enable;
            logic         row_clk;
            logic [255:0] row_q;

            assign row_enable = fill_valid && fill_window == 2'(w) && fill_slot == 3'(r);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (row_enable),
                .test_enable (test_mode),
                .gated_clk   (row_clk)
            );

            always_ff @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    row_q <= '0;
                end else begin
                    row_q <= fill_data;
                end
            end

            for (genvar j = 0; j < 32; j++) begin : gen_strip
                assign samples[((j*WINDOWS + w)*5 + r)*8 +: 8] = row_q[8*j +: 8];
            end
        end
    end

endmodule
