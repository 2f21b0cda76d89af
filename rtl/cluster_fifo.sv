// Cluster word FIFO of three worst-case triggers, sent to the top under word credits. A word
// leaves only while the slice holds a credit, and every cycle with the credit input high gives
// one back, so the top's four-word input buffer never overflows.
module cluster_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [16:0] write_word,
    input  logic        credit,
    output logic        cluster_valid,
    output logic [16:0] cluster_data
);

    localparam int         DEPTH   = 48;
    localparam logic [5:0] LAST    = 6'(DEPTH - 1);
    localparam logic [2:0] CREDITS = 3'd4;

    logic [16:0] storage [DEPTH];
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [5:0]  count;
    logic [2:0]  credits;
    logic        send;
    logic [16:0] head_word;

    assign send = credits != 3'd0 && count != 6'd0;

    // Oldest word
    always_comb begin
        head_word = '0;
        for (int k = 0; k < DEPTH; k++) begin
            head_word = head_word | ({17{read_pointer == 6'(k)}} & storage[k]);
        end
    end

    // Storage
    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                storage[k] <= '0;
            end else if (write && write_pointer == 6'(k)) begin
                storage[k] <= write_word;
            end
        end
    end

    // Pointers and credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            credits <= CREDITS;
        end else begin
            if (write) begin
                write_pointer <= write_pointer == LAST ? 6'd0 : write_pointer + 6'd1;
            end
            if (send) begin
                read_pointer <= read_pointer == LAST ? 6'd0 : read_pointer + 6'd1;
            end
            count <= count + 6'(write) - 6'(send);
            credits <= credits + 3'(credit) - 3'(send);
            assert (!(write && count == 6'(DEPTH))) else $error("cluster_fifo: overflow");
            assert (!(credit && !send && credits == CREDITS)) else $error("cluster_fifo: credit returned beyond the four");
        end
    end

    // Output port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cluster_valid <= 1'b0;
            cluster_data <= '0;
        end else begin
            cluster_valid <= send;
            if (send) begin
                cluster_data <= head_word;
            end
        end
    end

endmodule
