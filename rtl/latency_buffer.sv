// Latency buffer of four SRAMs on one address, read data registered at the macro pins
module latency_buffer #(
    parameter int TAG_WIDTH = 5
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 write,
    input  logic                 read,
    input  logic [8:0]           row,
    input  logic [TAG_WIDTH-1:0] read_tag,
    input  logic [255:0]         write_data,
    output logic                 fill_valid,
    output logic [TAG_WIDTH-1:0] fill_tag,
    output logic [255:0]         fill_data
);

    logic                 memory_enable;
    logic [255:0]         memory_data;
    logic                 read_pending;
    logic [TAG_WIDTH-1:0] read_pending_tag;

    assign memory_enable = write | read;

    // SRAM l holds local strips 8l to 8l+7
    sram_sp_512x64 u_sram0 (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (write),
        .read       (read),
        .address    (row),
        .write_data (write_data[63:0]),
        .read_data  (memory_data[63:0])
    );

    sram_sp_512x64 u_sram1 (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (write),
        .read       (read),
        .address    (row),
        .write_data (write_data[127:64]),
        .read_data  (memory_data[127:64])
    );

    sram_sp_512x64 u_sram2 (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (write),
        .read       (read),
        .address    (row),
        .write_data (write_data[191:128]),
        .read_data  (memory_data[191:128])
    );

    sram_sp_512x64 u_sram3 (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (write),
        .read       (read),
        .address    (row),
        .write_data (write_data[255:192]),
        .read_data  (memory_data[255:192])
    );

    // Read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_pending_tag <= '0;
            fill_valid <= 1'b0;
            fill_tag <= '0;
        end else begin
            read_pending <= read;
            read_pending_tag <= read_tag;
            fill_valid <= read_pending;
            fill_tag <= read_pending_tag;
            assert (!(write && read)) else $error("latency_buffer: read and write in one cycle");
        end
    end

    // The macro output settles about 6.5 ns after the clock at the slow corner, so it goes
    // straight into this register with nothing but the load enable in front.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_data <= '0;
        end else if (read_pending) begin
            fill_data <= memory_data;
        end
    end

endmodule
