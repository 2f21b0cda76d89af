// Kit cells and the clock for the window store proof, read with read_verilog -formal.
// The SRAM is an empty view, since the proof cuts its read data. The gating cell follows the
// kit's model: a latch that is open while CLK is low, and GCLK = CLK and the latched enable.

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);
endmodule

module sg13g2_slgcp_1 (
    output GCLK,
    input  CLK,
    input  GATE,
    input  SCE
);

    reg latched;

    always @*
        if (!CLK)
            latched = GATE | SCE;

    assign GCLK = CLK & latched;

endmodule

// Core clock: one phase per solver step, low in the first step
module clock_source (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

endmodule
