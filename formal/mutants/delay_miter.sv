// Write delay harness: dbt_slice against a copy with one register of its sample path without
// reset, both driven by the top's crossing counter, window controller and reset distribution.
// The checks compare what the two slices give the SRAM write port.
// RESET_ROWS is 1, 2 or 3 for the copy whose oldest row, newer row or sample register has no
// reset. The writes to rows 509 up to 508 + RESET_ROWS may differ, and the lemmas allow that
// only while fewer than RESET_ROWS captures have followed the reset. CLAIM_ONLY leaves just the
// comparison, for the searches that must fail. FREE_COMMANDS drives the command pins from free
// inputs, and ANY_ROW drops the exception.
module delay_miter #(
    parameter int RESET_ROWS    = 1,
    parameter bit FREE_COMMANDS = 0,
    parameter bit ANY_ROW       = 0
) (
    input logic         rst_core_n,
    input logic         strobe,
    input logic         counter_reset,
    input logic [8:0]   latency,
    input logic         next_valid,
    input logic [8:0]   next_row,
    input logic         next_overwritten,
    input logic         trigger_done,
    input logic [255:0] fe_sample,
    input logic         cfg_sel,
    input logic         cfg_write,
    input logic [6:0]   cfg_addr,
    input logic [17:0]  cfg_wdata,
    input logic         cluster_credit,
    input logic [1:0]   edge_west_in,
    input logic [1:0]   edge_east_in,
    input logic [3:0]   scan_in,
    input logic         free_capture,
    input logic         free_write,
    input logic         free_read,
    input logic [8:0]   free_row
);

    logic clk_core;

    clock_source u_clock (
        .clk (clk_core)
    );

    // Resets in functional mode
    logic       core_rst_n;
    logic       ahb_rst_n;
    logic [3:0] slice_rst_n;

    reset_sync u_reset_sync (
        .clk_core    (clk_core),
        .hclk        (clk_core),
        .rst_core_n  (rst_core_n),
        .hresetn     (rst_core_n),
        .test_mode   (1'b0),
        .core_rst_n  (core_rst_n),
        .ahb_rst_n   (ahb_rst_n),
        .slice_rst_n (slice_rst_n)
    );

    // Phase, row pointer and command sequencer
    logic [1:0]  phase;
    logic [8:0]  write_row;
    logic [8:0]  window_row;
    logic        unfilled;
    logic [11:0] crossing;

    crossing_counter u_crossing_counter (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .strobe        (strobe),
        .counter_reset (counter_reset),
        .latency       (latency),
        .phase         (phase),
        .write_row     (write_row),
        .window_row    (window_row),
        .unfilled      (unfilled),
        .crossing      (crossing)
    );

    logic       launch;
    logic       write_load;
    logic       start;
    logic       ctrl_capture;
    logic       ctrl_write;
    logic       ctrl_read;
    logic [8:0] ctrl_row;
    logic [1:0] seq_read_window;
    logic [2:0] seq_read_slot;
    logic       seq_start;
    logic [1:0] seq_start_window;

    window_ctrl #(
        .LANES (4)
    ) u_window_ctrl (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .phase            (phase),
        .write_row        (write_row),
        .next_valid       (next_valid),
        .next_row         (next_row),
        .next_overwritten (next_overwritten),
        .launch           (launch),
        .write_load       (write_load),
        .start            (start),
        .trigger_done     (trigger_done),
        .seq_capture      (ctrl_capture),
        .seq_write        (ctrl_write),
        .seq_read         (ctrl_read),
        .seq_row          (ctrl_row),
        .seq_read_window  (seq_read_window),
        .seq_read_slot    (seq_read_slot),
        .seq_start        (seq_start),
        .seq_start_window (seq_start_window)
    );

    logic       seq_capture;
    logic       seq_write;
    logic       seq_read;
    logic [8:0] seq_row;

    assign seq_capture = FREE_COMMANDS ? free_capture : ctrl_capture;
    assign seq_write = FREE_COMMANDS ? free_write : ctrl_write;
    assign seq_read = FREE_COMMANDS ? free_read : ctrl_read;
    assign seq_row = FREE_COMMANDS ? free_row : ctrl_row;

    // Slice and mutant on the same pins
    logic [11:0] gold_cfg_rdata;
    logic        gold_cluster_valid;
    logic [16:0] gold_cluster_data;
    logic [1:0]  gold_edge_west_out;
    logic [1:0]  gold_edge_east_out;
    logic [3:0]  gold_scan_out;
    logic [11:0] gate_cfg_rdata;
    logic        gate_cluster_valid;
    logic [16:0] gate_cluster_data;
    logic [1:0]  gate_edge_west_out;
    logic [1:0]  gate_edge_east_out;
    logic [3:0]  gate_scan_out;

    dbt_slice u_gold (
        .clk_core         (clk_core),
        .rst_n            (slice_rst_n[0]),
        .fe_sample        (fe_sample),
        .seq_capture      (seq_capture),
        .seq_write        (seq_write),
        .seq_read         (seq_read),
        .seq_row          (seq_row),
        .seq_read_window  (seq_read_window),
        .seq_read_slot    (seq_read_slot),
        .seq_start        (seq_start),
        .seq_start_window (seq_start_window),
        .cfg_sel          (cfg_sel),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (gold_cfg_rdata),
        .cluster_valid    (gold_cluster_valid),
        .cluster_data     (gold_cluster_data),
        .cluster_credit   (cluster_credit),
        .edge_west_in     (edge_west_in),
        .edge_east_in     (edge_east_in),
        .edge_west_out    (gold_edge_west_out),
        .edge_east_out    (gold_edge_east_out),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (scan_in),
        .scan_out         (gold_scan_out)
    );

    gate_dbt_slice u_gate (
        .clk_core         (clk_core),
        .rst_n            (slice_rst_n[1]),
        .fe_sample        (fe_sample),
        .seq_capture      (seq_capture),
        .seq_write        (seq_write),
        .seq_read         (seq_read),
        .seq_row          (seq_row),
        .seq_read_window  (seq_read_window),
        .seq_read_slot    (seq_read_slot),
        .seq_start        (seq_start),
        .seq_start_window (seq_start_window),
        .cfg_sel          (cfg_sel),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (gate_cfg_rdata),
        .cluster_valid    (gate_cluster_valid),
        .cluster_data     (gate_cluster_data),
        .cluster_credit   (cluster_credit),
        .edge_west_in     (edge_west_in),
        .edge_east_in     (edge_east_in),
        .edge_west_out    (gate_edge_west_out),
        .edge_east_out    (gate_edge_east_out),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (scan_in),
        .scan_out         (gate_scan_out)
    );

    // Write port of the latency buffer
    logic         gold_write;
    logic [8:0]   gold_row;
    logic [255:0] gold_data;
    logic [255:0] gate_data;

    assign gold_write = u_gold.seq_write_q;
    assign gold_row = u_gold.seq_row_q;
    assign gold_data = u_gold.oldest_row;
    assign gate_data = u_gate.oldest_row;

    always @(posedge clk_core) begin
        assert (u_gate.seq_write_q == gold_write);
        assert (u_gate.seq_row_q == gold_row);
        if (gold_write && gate_data != gold_data) begin
            assert (!ANY_ROW && gold_row >= 9'd509 && gold_row < 9'd509 + RESET_ROWS);
        end
    end

`ifndef CLAIM_ONLY
    // Captures since the slice's reset, up to RESET_ROWS, and the writes before them
    logic [1:0] shifts;
    logic [1:0] early_writes;

    always_ff @(posedge clk_core or negedge slice_rst_n[0]) begin
        if (!slice_rst_n[0]) begin
            shifts <= 2'd0;
            early_writes <= 2'd0;
        end else begin
            if (u_gold.seq_capture_q && shifts != 2'(RESET_ROWS)) begin
                shifts <= shifts + 2'd1;
            end
            if (gold_write && shifts != 2'(RESET_ROWS) && early_writes != 2'd3) begin
                early_writes <= early_writes + 2'd1;
            end
        end
    end

    // Zeros to rows 509, 510 and 511 in turn, one write per capture
    always @(posedge clk_core) begin
        if (shifts != 2'(RESET_ROWS)) begin
            assert (gold_data == '0);
            assert (early_writes <= shifts + 2'd1);
            if (gold_write) begin
                assert (early_writes == shifts);
                assert (gold_row == 9'd509 + 9'(shifts));
            end
        end
        assert (u_gate.seq_capture_q == u_gold.seq_capture_q);
    end

    // The copy's register without reset keeps its value through the reset, and each capture
    // moves that value one stage on, so only the write that follows RESET_ROWS - 1 captures
    // can differ.
    always @(posedge clk_core) begin
        assert (u_gate.u_capture.sample == u_gold.u_capture.sample || RESET_ROWS == 3 && shifts == 2'd0);
        assert (u_gate.u_delay.newer == u_gold.u_delay.newer || RESET_ROWS >= 2 && shifts == 2'(RESET_ROWS - 2));
        assert (gate_data == gold_data || shifts == 2'(RESET_ROWS - 1));
    end
`endif

endmodule
