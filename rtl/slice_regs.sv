// Pedestals, thresholds and the weights copy, one clock gate per register
module slice_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         request,
    input  logic         write,
    input  logic [6:0]   address,
    input  logic [17:0]  write_data,
    output logic [255:0] pedestals,
    output logic [383:0] thresholds,
    output logic [17:0]  weights,
    output logic [11:0]  read_data
);

    logic store;

    assign store = request && write;

    // Per-strip registers
    for (genvar j = 0; j < 32; j++) begin : gen_strip
        logic        pedestal_clk;
        logic        threshold_clk;
        logic [7:0]  pedestal_q;
        logic [11:0] threshold_q;

        clock_gate u_pedestal_gate (
            .clk         (clk),
            .enable      (store && address == 7'(j)),
            .test_enable (test_mode),
            .gated_clk   (pedestal_clk)
        );

        clock_gate u_threshold_gate (
            .clk         (clk),
            .enable      (store && address == 7'(32 + j)),
            .test_enable (test_mode),
            .gated_clk   (threshold_clk)
        );

        always_ff @(posedge pedestal_clk or negedge rst_n) begin
            if (!rst_n) begin
                pedestal_q <= '0;
            end else begin
                pedestal_q <= write_data[7:0];
            end
        end

        always_ff @(posedge threshold_clk or negedge rst_n) begin
            if (!rst_n) begin
                threshold_q <= '0;
            end else begin
                threshold_q <= write_data[11:0];
            end
        end

        assign pedestals[8*j +: 8] = pedestal_q;
        assign thresholds[12*j +: 12] = threshold_q;
    end

    // Weights, {w3, w2, w1}
    logic weights_clk;

    clock_gate u_weights_gate (
        .clk         (clk),
        .enable      (store && address == 7'd64),
        .test_enable (test_mode),
        .gated_clk   (weights_clk)
    );

    always_ff @(posedge weights_clk or negedge rst_n) begin
        if (!rst_n) begin
            weights <= '0;
        end else begin
            weights <= write_data;
        end
    end

    // Read data, held until the next read (the weights read as 0)
    logic [11:0] read_value;

    always_comb begin
        case (address[6:5])
            2'd0:    read_value = {4'b0000, pedestals[8*address[4:0] +: 8]};
            2'd1:    read_value = thresholds[12*address[4:0] +: 12];
            default: read_value = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (request && !write) begin
            read_data <= read_value;
        end
    end

endmodule
