// Window store harness: dbt_slice against the copy whose window 1 row 1 loads at the falling
// edge, both driven by the top's window controller and its reset distribution. The checks
// compare the rows that each lane takes into stage A while it runs.
// For the checks that must fail, FREE_COMMANDS drives the command pins from free inputs, and
// START_DELAY holds the start command back by that many edges, so that the refill of a window
// comes as much earlier against the lanes. The lemmas on the schedule are left out then.
// WINDOW_TURN renames the windows at the pins, so that the first trigger after the reset
// already uses window 1 and a failure is found in a short search.
module store_miter #(
    parameter bit FREE_COMMANDS = 0,
    parameter int START_DELAY   = 0,
    parameter int WINDOW_TURN   = 0
) (
    input logic         rst_core_n,
    input logic [1:0]   phase,
    input logic [8:0]   write_row,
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
    input logic [8:0]   free_row,
    input logic [1:0]   free_read_window,
    input logic [2:0]   free_read_slot,
    input logic         free_start,
    input logic [1:0]   free_start_window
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

    // Command sequencer
    logic       launch;
    logic       write_load;
    logic       start;
    logic       ctrl_capture;
    logic       ctrl_write;
    logic       ctrl_read;
    logic [8:0] ctrl_row;
    logic [1:0] ctrl_read_window;
    logic [2:0] ctrl_read_slot;
    logic       ctrl_start;
    logic [1:0] ctrl_start_window;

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
        .seq_read_window  (ctrl_read_window),
        .seq_read_slot    (ctrl_read_slot),
        .seq_start        (ctrl_start),
        .seq_start_window (ctrl_start_window)
    );

    // Start command held back, and windows renamed, for the controls
    localparam bit SCHEDULE = !FREE_COMMANDS && START_DELAY == 0 && WINDOW_TURN == 0;

    function automatic logic [1:0] turn(input logic [1:0] window);
        turn = 2'((3'(window) + 3'(WINDOW_TURN)) % 3'd3);
    endfunction

    logic [3:0] start_history;
    logic [7:0] start_window_history;
    logic [4:0] start_line;
    logic [9:0] start_window_line;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_history <= '0;
            start_window_history <= '0;
        end else begin
            start_history <= start_line[3:0];
            start_window_history <= start_window_line[7:0];
        end
    end

    assign start_line = {start_history, ctrl_start};
    assign start_window_line = {start_window_history, ctrl_start_window};

    logic       seq_capture;
    logic       seq_write;
    logic       seq_read;
    logic [8:0] seq_row;
    logic [1:0] seq_read_window;
    logic [2:0] seq_read_slot;
    logic       seq_start;
    logic [1:0] seq_start_window;

    assign seq_capture = FREE_COMMANDS ? free_capture : ctrl_capture;
    assign seq_write = FREE_COMMANDS ? free_write : ctrl_write;
    assign seq_read = FREE_COMMANDS ? free_read : ctrl_read;
    assign seq_row = FREE_COMMANDS ? free_row : ctrl_row;
    assign seq_read_window = FREE_COMMANDS ? free_read_window : turn(ctrl_read_window);
    assign seq_read_slot = FREE_COMMANDS ? free_read_slot : ctrl_read_slot;
    assign seq_start = FREE_COMMANDS ? free_start : start_line[START_DELAY];
    assign seq_start_window = FREE_COMMANDS ? free_start_window : turn(start_window_line[2*START_DELAY +: 2]);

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

    // Rows taken by running lanes. The rows a lane takes while it does not run are the lanes
    // tasks' part of the proof.
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        always @(posedge clk_core) begin
            if (u_gold.gen_lane[lane].u_lane.run_active) begin
                assert (u_gold.gen_lane[lane].u_lane.item_rows == u_gate.gen_lane[lane].u_lane.item_rows);
            end
            assert (u_gold.gen_lane[lane].u_lane.run_active == u_gate.gen_lane[lane].u_lane.run_active);
            assert (u_gold.gen_lane[lane].u_lane.run_select == u_gate.gen_lane[lane].u_lane.run_select);
            assert (u_gold.gen_lane[lane].u_lane.run_offset == u_gate.gen_lane[lane].u_lane.run_offset);
            assert (u_gold.gen_lane[lane].u_lane.run_count == u_gate.gen_lane[lane].u_lane.run_count);
        end
    end

    // Copies that must match, since both slices see the same pins and read data
    always @(posedge clk_core) begin
        assert (u_gold.seq_read_q == u_gate.seq_read_q);
        assert (u_gold.seq_read_window_q == u_gate.seq_read_window_q);
        assert (u_gold.seq_read_slot_q == u_gate.seq_read_slot_q);
        assert (u_gold.seq_start_q == u_gate.seq_start_q);
        assert (u_gold.seq_start_window_q == u_gate.seq_start_window_q);
        assert (u_gold.u_buffer.read_pending == u_gate.u_buffer.read_pending);
        assert (u_gold.u_buffer.read_pending_tag == u_gate.u_buffer.read_pending_tag);
        assert (u_gold.u_buffer.fill_valid == u_gate.u_buffer.fill_valid);
        assert (u_gold.u_buffer.fill_tag == u_gate.u_buffer.fill_tag);
        assert (u_gold.u_buffer.fill_data == u_gate.u_buffer.fill_data);
    end

    // The mutant's row has loaded half a cycle before the slice's
    logic         row_load;
    logic [255:0] gold_row;
    logic [255:0] gate_row;

    assign row_load = u_gold.u_buffer.fill_valid && u_gold.u_buffer.fill_tag == 5'b01_001;
    assign gold_row = u_gold.u_store.gen_window[1].gen_row[1].row_q;
    assign gate_row = u_gate.u_store.gen_window[1].gen_row[1].row_q;

    always @(posedge clk_core) begin
        assert (gate_row == (row_load ? u_gold.fill_data : gold_row));
    end

    // Window accounting of the controller. The windows held by reads follow the lanes'
    // window in turn, and the one being read is the newest of them.
    logic [2:0] held_end;
    logic [1:0] newest_held;
    logic [1:0] lanes_previous;
    logic       lanes_busy;

    assign held_end = 3'(u_window_ctrl.lanes_window) + 3'(u_window_ctrl.held_reads);
    assign newest_held = u_window_ctrl.next_window == 2'd0 ? 2'd2 : u_window_ctrl.next_window - 2'd1;
    assign lanes_previous = u_window_ctrl.lanes_window == 2'd0 ? 2'd2 : u_window_ctrl.lanes_window - 2'd1;
    assign lanes_busy = u_window_ctrl.lane_timer != '0;

    always @(posedge clk_core) begin
        assert (u_window_ctrl.lanes_window != 2'd3);
        assert (u_window_ctrl.next_window != 2'd3);
        assert (u_window_ctrl.next_window == 2'(held_end % 3'd3));
        assert (3'(u_window_ctrl.held_reads) + 3'(lanes_busy) <= 3'd3);
        assert (3'(u_window_ctrl.held_reads) == 3'(u_window_ctrl.ready_windows) + 3'(u_window_ctrl.reading)
                + 3'(u_window_ctrl.read_done[0]) + 3'(u_window_ctrl.read_done[1]));
        if (u_window_ctrl.reading) begin
            assert (u_window_ctrl.read_window == newest_held);
            assert (u_window_ctrl.held_reads != 2'd0);
        end
        if (lanes_busy) begin
            assert (u_window_ctrl.seq_start_window == lanes_previous);
        end
    end

    // Lanes' counter, which all lanes share
    logic       run_active;
    logic [4:0] run_count;
    logic [2:0] run_window;
    logic [1:0] run_offset;
    logic [2:0] run_strip;
    logic [23:0] run_select;
    logic [23:0] strip_select;

    assign run_active = u_gold.gen_lane[0].u_lane.run_active;
    assign run_count = u_gold.gen_lane[0].u_lane.run_count;
    assign run_offset = u_gold.gen_lane[0].u_lane.run_offset;
    assign run_strip = u_gold.gen_lane[0].u_lane.run_strip;
    assign run_select = u_gold.gen_lane[0].u_lane.run_select;
    assign strip_select = run_select >> (5'd3 * 5'(run_strip));

    for (genvar window = 0; window < 3; window++) begin : gen_run_window
        logic [7:0] strips;

        for (genvar strip = 0; strip < 8; strip++) begin : gen_strip
            assign strips[strip] = u_gold.gen_lane[0].u_lane.run_select[3*strip + window];
        end

        assign run_window[window] = strips != '0;
    end

    // The start's window and timer as the lanes see them, one and two edges later
    if (SCHEDULE) begin : gen_schedule
        always @(posedge clk_core) begin
            if (u_window_ctrl.seq_start) begin
                assert (u_window_ctrl.lane_timer == 5'd23);
            end
            if (u_gold.seq_start_q) begin
                assert (u_window_ctrl.lane_timer == 5'd22);
            end
            if (run_active && run_count <= 5'd21) begin
                assert (u_window_ctrl.lane_timer == 5'd21 - run_count);
            end
            if (u_gold.seq_start_q && run_active) begin
                assert (run_count == 5'd23);
            end
            if (!u_window_ctrl.seq_start) begin
                assert (u_gold.seq_start_window_q == u_window_ctrl.seq_start_window);
            end
            if (run_active && !u_gold.seq_start_q) begin
                assert (run_window == 3'b001 << u_gold.seq_start_window_q);
            end

            // Counter of a running lane, on a window that exists
            if (run_active) begin
                assert (run_count == 5'd3 * 5'(run_strip) + 5'(run_offset));
                assert (run_offset != 2'd3);
                assert (strip_select == 24'd1 || strip_select == 24'd2 || strip_select == 24'd4);
                assert ((run_select & (run_select - 24'd1)) == '0);
            end
        end
    end

    for (genvar lane = 1; lane < 4; lane++) begin : gen_step
        always @(posedge clk_core) begin
            assert (u_gold.gen_lane[lane].u_lane.run_active == run_active);
            assert (u_gold.gen_lane[lane].u_lane.run_count == run_count);
            assert (u_gold.gen_lane[lane].u_lane.run_offset == u_gold.gen_lane[0].u_lane.run_offset);
            assert (u_gold.gen_lane[lane].u_lane.run_select == u_gold.gen_lane[0].u_lane.run_select);
        end
    end

endmodule
