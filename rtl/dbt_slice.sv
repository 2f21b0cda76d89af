// One 32-strip slice of the tagger core, hardened once and placed four times. Samples are
// captured once per crossing, delayed by two crossings and written into the latency buffer. On
// the top's commands five rows are read into a window, and the lanes deconvolve that window into
// flags and cluster words. Every input except clock, reset and scan is registered at its pin and
// every output comes from a register, so the slices run in lockstep on the top's commands.
module dbt_slice #(
    parameter int LANES   = 4,
    parameter int WINDOWS = 3
) (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic [255:0] fe_sample,
    input  logic         seq_capture,
    input  logic         seq_write,
    input  logic         seq_read,
    input  logic [8:0]   seq_row,
    input  logic [1:0]   seq_read_window,
    input  logic [2:0]   seq_read_slot,
    input  logic         seq_start,
    input  logic [1:0]   seq_start_window,
    input  logic         cfg_sel,
    input  logic         cfg_write,
    input  logic [6:0]   cfg_addr,
    input  logic [17:0]  cfg_wdata,
    output logic [11:0]  cfg_rdata,
    output logic         cluster_valid,
    output logic [16:0]  cluster_data,
    input  logic         cluster_credit,
    input  logic [1:0]   edge_west_in,
    input  logic [1:0]   edge_east_in,
    output logic [1:0]   edge_west_out,
    output logic [1:0]   edge_east_out,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int ITEMS = 96 / LANES;

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // Pin registers
    logic        seq_capture_q;
    logic        seq_write_q;
    logic        seq_read_q;
    logic [8:0]  seq_row_q;
    logic [1:0]  seq_read_window_q;
    logic [2:0]  seq_read_slot_q;
    logic        seq_start_q;
    logic [1:0]  seq_start_window_q;
    logic        cfg_sel_q;
    logic        cfg_write_q;
    logic [6:0]  cfg_addr_q;
    logic [17:0] cfg_wdata_q;
    logic        cluster_credit_q;
    logic [1:0]  edge_west_in_q;
    logic [1:0]  edge_east_in_q;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            seq_capture_q <= 1'b0;
            seq_write_q <= 1'b0;
            seq_read_q <= 1'b0;
            seq_row_q <= '0;
            seq_read_window_q <= '0;
            seq_read_slot_q <= '0;
            seq_start_q <= 1'b0;
            seq_start_window_q <= '0;
            cfg_sel_q <= 1'b0;
            cfg_write_q <= 1'b0;
            cfg_addr_q <= '0;
            cfg_wdata_q <= '0;
            cluster_credit_q <= 1'b0;
            edge_west_in_q <= '0;
            edge_east_in_q <= '0;
        end else begin
            seq_capture_q <= seq_capture;
            seq_write_q <= seq_write;
            seq_read_q <= seq_read;
            seq_row_q <= seq_row;
            seq_read_window_q <= seq_read_window;
            seq_read_slot_q <= seq_read_slot;
            seq_start_q <= seq_start;
            seq_start_window_q <= seq_start_window;
            cfg_sel_q <= cfg_sel;
            cfg_write_q <= cfg_write;
            cfg_addr_q <= cfg_addr;
            cfg_wdata_q <= cfg_wdata;
            cluster_credit_q <= cluster_credit;
            edge_west_in_q <= edge_west_in;
            edge_east_in_q <= edge_east_in;
            assert (!(seq_capture_q && seq_write_q)) else $error("dbt_slice: capture and write in one cycle");
        end
    end

    // Capture and write delay
    logic [255:0] sample;
    logic [255:0] oldest_row;

    sample_capture u_capture (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .capture   (seq_capture_q),
        .fe_sample (fe_sample),
        .sample    (sample)
    );

    write_delay u_delay (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .capture   (seq_capture_q),
        .sample    (sample),
        .oldest    (oldest_row)
    );

    // Latency buffer and window store
    logic         fill_valid;
    logic [4:0]   fill_tag;
    logic [255:0] fill_data;

    latency_buffer #(
        .TAG_WIDTH (5)
    ) u_buffer (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .write      (seq_write_q),
        .read       (seq_read_q),
        .row        (seq_row_q),
        .read_tag   ({seq_read_window_q, seq_read_slot_q}),
        .write_data (oldest_row),
        .fill_valid (fill_valid),
        .fill_tag   (fill_tag),
        .fill_data  (fill_data)
    );

    logic [32*WINDOWS*40-1:0] window_samples;

    window_store #(
        .WINDOWS (WINDOWS)
    ) u_store (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .fill_valid  (fill_valid),
        .fill_window (fill_tag[4:3]),
        .fill_slot   (fill_tag[2:0]),
        .fill_data   (fill_data),
        .samples     (window_samples)
    );

    // Registers
    logic [255:0] pedestals;
    logic [383:0] thresholds;
    logic [17:0]  weights;

    slice_regs u_regs (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .request    (cfg_sel_q),
        .write      (cfg_write_q),
        .address    (cfg_addr_q),
        .write_data (cfg_wdata_q),
        .pedestals  (pedestals),
        .thresholds (thresholds),
        .weights    (weights),
        .read_data  (cfg_rdata)
    );

    // Lanes
    logic [8*LANES+7:0]   head_pedestals;
    logic [12*LANES+11:0] head_thresholds;
    logic [LANES-1:0]     item_first;
    logic [LANES-1:0]     item_last;
    logic [2*LANES-1:0]   item_offset;
    logic [16*LANES-1:0]  item_value;
    logic [12*LANES-1:0]  item_threshold;

    assign head_pedestals[8*LANES +: 8] = '0;
    assign head_thresholds[12*LANES +: 12] = '0;

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
        localparam int FIRST_STRIP = l * ITEMS / 3;
        localparam int STRIPS      = ((l + 1) * ITEMS - 1) / 3 - FIRST_STRIP + 1;

        deconv_lane #(
            .LANE    (l),
            .LANES   (LANES),
            .WINDOWS (WINDOWS)
        ) u_lane (
            .clk            (clk_core),
            .rst_n          (rst_n),
            .start          (seq_start_q),
            .start_window   (seq_start_window_q),
            .samples        (window_samples[FIRST_STRIP*WINDOWS*40 +: STRIPS*WINDOWS*40]),
            .pedestals      (pedestals[FIRST_STRIP*8 +: STRIPS*8]),
            .thresholds     (thresholds[FIRST_STRIP*12 +: STRIPS*12]),
            .weights        (weights),
            .tail_pedestal  (head_pedestals[8*(l+1) +: 8]),
            .tail_threshold (head_thresholds[12*(l+1) +: 12]),
            .head_pedestal  (head_pedestals[8*l +: 8]),
            .head_threshold (head_thresholds[12*l +: 12]),
            .item_first     (item_first[l]),
            .item_last      (item_last[l]),
            .item_offset    (item_offset[2*l +: 2]),
            .item_value     (item_value[16*l +: 16]),
            .item_threshold (item_threshold[12*l +: 12])
        );
    end

    // Flags
    logic        flags_ready;
    logic [31:0] above;
    logic [31:0] hit;
    logic [31:0] pileup;

    peak_detect #(
        .LANES (LANES)
    ) u_peak (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .item_first     (item_first),
        .item_last      (item_last),
        .item_offset    (item_offset),
        .item_value     (item_value),
        .item_threshold (item_threshold),
        .ready          (flags_ready),
        .above          (above),
        .hit            (hit),
        .pileup         (pileup)
    );

    // Edge strips to the neighbours
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            edge_west_out <= '0;
            edge_east_out <= '0;
        end else if (flags_ready) begin
            edge_west_out <= {above[0], hit[0]};
            edge_east_out <= {above[31], hit[31]};
        end
    end

    // Clusters
    logic        word_valid;
    logic [16:0] word;

    cluster_finder u_finder (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .load       (flags_ready),
        .hit        (hit),
        .above      (above),
        .pileup     (pileup),
        .west       (edge_west_in_q),
        .east       (edge_east_in_q),
        .word_valid (word_valid),
        .word       (word)
    );

    cluster_fifo u_fifo (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .write         (word_valid),
        .write_word    (word),
        .credit        (cluster_credit_q),
        .cluster_valid (cluster_valid),
        .cluster_data  (cluster_data)
    );

endmodule
