// The lanes' side of the window store proof: the slice harness with one lane of the copy
// taking free rows into stage A whenever that lane is not running. The proof script cuts the
// copy's rows there. With LIVE_ROWS = 0 the rows are free while the lane runs as well, which
// must fail.
module store_lanes #(
    parameter int LANE      = 0,
    parameter bit LIVE_ROWS = 1
) (
    input logic         clk_core,
    input logic         rst_n,
    input logic [255:0] fe_sample,
    input logic         seq_capture,
    input logic         seq_write,
    input logic         seq_read,
    input logic [8:0]   seq_row,
    input logic [1:0]   seq_read_window,
    input logic [2:0]   seq_read_slot,
    input logic         seq_start,
    input logic [1:0]   seq_start_window,
    input logic         cfg_sel,
    input logic         cfg_write,
    input logic [6:0]   cfg_addr,
    input logic [17:0]  cfg_wdata,
    input logic         cluster_credit,
    input logic [1:0]   edge_west_in,
    input logic [1:0]   edge_east_in,
    input logic         scan_en,
    input logic         test_mode,
    input logic [3:0]   scan_in
);

    slice_miter #(
        .LANE       (LANE),
        .WHOLE_LANE (1)
    ) u_miter (
        .clk_core         (clk_core),
        .rst_n            (rst_n),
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
        .cluster_credit   (cluster_credit),
        .edge_west_in     (edge_west_in),
        .edge_east_in     (edge_east_in),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in)
    );

    // Rows of a running lane, as the window store proof gives them
    always @(posedge clk_core) begin
        if (LIVE_ROWS && u_miter.u_gold.gen_lane[LANE].u_lane.run_active) begin
            assume (u_miter.u_gate.gen_lane[LANE].u_lane.item_rows == u_miter.u_gold.gen_lane[LANE].u_lane.item_rows);
        end
    end

    // Only the rows differ, so every register of the lane that does not carry a sample must
    // match outright. The slice harness compares them only for live items when WHOLE_LANE is set.
    always @(posedge clk_core) begin
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.run_active == u_miter.u_gate.gen_lane[LANE].u_lane.run_active);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.run_select == u_miter.u_gate.gen_lane[LANE].u_lane.run_select);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.run_strip == u_miter.u_gate.gen_lane[LANE].u_lane.run_strip);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.run_offset == u_miter.u_gate.gen_lane[LANE].u_lane.run_offset);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.run_count == u_miter.u_gate.gen_lane[LANE].u_lane.run_count);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.run_pedestal == u_miter.u_gate.gen_lane[LANE].u_lane.run_pedestal);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.run_threshold == u_miter.u_gate.gen_lane[LANE].u_lane.run_threshold);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.a_first == u_miter.u_gate.gen_lane[LANE].u_lane.a_first);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.a_last == u_miter.u_gate.gen_lane[LANE].u_lane.a_last);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.a_offset == u_miter.u_gate.gen_lane[LANE].u_lane.a_offset);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.a_pedestal == u_miter.u_gate.gen_lane[LANE].u_lane.a_pedestal);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.a_threshold == u_miter.u_gate.gen_lane[LANE].u_lane.a_threshold);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.b_first == u_miter.u_gate.gen_lane[LANE].u_lane.b_first);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.b_last == u_miter.u_gate.gen_lane[LANE].u_lane.b_last);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.b_offset == u_miter.u_gate.gen_lane[LANE].u_lane.b_offset);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.b_threshold == u_miter.u_gate.gen_lane[LANE].u_lane.b_threshold);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.trigger_digits == u_miter.u_gate.gen_lane[LANE].u_lane.trigger_digits);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.c_first == u_miter.u_gate.gen_lane[LANE].u_lane.c_first);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.c_last == u_miter.u_gate.gen_lane[LANE].u_lane.c_last);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.c_offset == u_miter.u_gate.gen_lane[LANE].u_lane.c_offset);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.c_threshold == u_miter.u_gate.gen_lane[LANE].u_lane.c_threshold);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.item_first == u_miter.u_gate.gen_lane[LANE].u_lane.item_first);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.item_last == u_miter.u_gate.gen_lane[LANE].u_lane.item_last);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.item_offset == u_miter.u_gate.gen_lane[LANE].u_lane.item_offset);
        assert (u_miter.u_gold.gen_lane[LANE].u_lane.item_threshold == u_miter.u_gate.gen_lane[LANE].u_lane.item_threshold);
    end

endmodule
