// Tagger core: four slices in a row and the shared band along the south edge
module dbt_core #(
  // Must equal the slice's own default, since the slices are not overridden
  parameter int LANES = 4
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic [1023:0] fe_sample,
  input  logic          fc_accept,
  input  logic          fc_strobe,
  input  logic          fc_counter_reset,
  output logic [31:0]   link_data,
  output logic          link_valid,
  input  logic          link_ready,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out
);

  // Windows of the slices' store, reported in INFO
  localparam int WINDOWS = 3;

  logic        core_rst_n;
  logic        ahb_rst_n;
  logic [3:0]  slice_rst_n;

  logic        accept;
  logic        strobe;
  logic        counter_reset;

  logic [1:0]  phase;
  logic [8:0]  write_row;
  logic [8:0]  window_row;
  logic        unfilled;
  logic [11:0] crossing;
  logic [8:0]  latency;

  logic        drop;
  logic        next_valid;
  logic [8:0]  next_row;
  logic        next_overwritten;
  logic        launch;
  logic        write_load;
  logic        start;
  logic        trigger_done;
  logic [11:0] head_crossing;
  logic [11:0] head_event;
  logic [3:0]  head_dropped;
  logic        head_overwritten;
  logic        head_unfilled;

  logic        seq_capture;
  logic        seq_write;
  logic        seq_read;
  logic [8:0]  seq_row;
  logic [1:0]  seq_read_window;
  logic [2:0]  seq_read_slot;
  logic        seq_start;
  logic [1:0]  seq_start_window;

  logic [3:0]  cluster_valid;
  logic [67:0] cluster_data;
  logic [3:0]  cluster_credit;
  logic [7:0]  edge_west_in;
  logic [7:0]  edge_east_in;
  logic [7:0]  edge_west_out;
  logic [7:0]  edge_east_out;

  logic [3:0]  cfg_sel;
  logic        cfg_write;
  logic [6:0]  cfg_addr;
  logic [17:0] cfg_wdata;
  logic [47:0] cfg_rdata;

  logic        token_valid;
  logic        token_ready;
  logic        token_cluster;
  logic        token_end;
  logic [6:0]  token_first;
  logic [6:0]  token_last;
  logic        token_pileup;
  logic        token_halo_west;
  logic        token_halo_east;

  logic        word_push;
  logic [31:0] word;
  logic        room;
  logic        lost;
  logic        buffer_valid;
  logic [31:0] buffer_word;
  logic        buffer_ready;

  logic        request;
  logic [1:0]  request_kind;
  logic [6:0]  request_index;
  logic        request_write;
  logic [21:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        core_alive;

  logic [15:0] accepts;
  logic [15:0] dropped;
  logic [15:0] lost_events;

  // Resets
  reset_sync u_reset_sync (
    .clk_core    (clk_core),
    .hclk        (hclk),
    .rst_core_n  (rst_core_n),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .ahb_rst_n   (ahb_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // Fast commands and crossing count
  command_capture u_command_capture (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .fc_accept        (fc_accept),
    .fc_strobe        (fc_strobe),
    .fc_counter_reset (fc_counter_reset),
    .accept           (accept),
    .strobe           (strobe),
    .counter_reset    (counter_reset)
  );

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

  // Triggers and the command sequencer
  trigger_fifo u_trigger_fifo (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .accept           (accept),
    .accept_row       (window_row),
    .accept_crossing  (crossing),
    .accept_unfilled  (unfilled),
    .drop             (drop),
    .write_load       (write_load),
    .write_row        (write_row),
    .next_valid       (next_valid),
    .next_row         (next_row),
    .next_overwritten (next_overwritten),
    .launch           (launch),
    .pop              (start),
    .head_crossing    (head_crossing),
    .head_event       (head_event),
    .head_dropped     (head_dropped),
    .head_overwritten (head_overwritten),
    .head_unfilled    (head_unfilled)
  );

  window_ctrl #(
    .LANES (LANES)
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
    .seq_capture      (seq_capture),
    .seq_write        (seq_write),
    .seq_read         (seq_read),
    .seq_row          (seq_row),
    .seq_read_window  (seq_read_window),
    .seq_read_slot    (seq_read_slot),
    .seq_start        (seq_start),
    .seq_start_window (seq_start_window)
  );

  // Edge strips between neighbours. The outer inputs of the end slices are tied low.
  assign edge_west_in = {edge_east_out[5:0], 2'b00};
  assign edge_east_in = {2'b00, edge_west_out[7:2]};

  // Slice 0, west, strips 0 to 31
  dbt_slice u_slice0 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[0]),
    .fe_sample        (fe_sample[255:0]),
    .seq_capture      (seq_capture),
    .seq_write        (seq_write),
    .seq_read         (seq_read),
    .seq_row          (seq_row),
    .seq_read_window  (seq_read_window),
    .seq_read_slot    (seq_read_slot),
    .seq_start        (seq_start),
    .seq_start_window (seq_start_window),
    .cfg_sel          (cfg_sel[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[11:0]),
    .cluster_valid    (cluster_valid[0]),
    .cluster_data     (cluster_data[16:0]),
    .cluster_credit   (cluster_credit[0]),
    .edge_west_in     (edge_west_in[1:0]),
    .edge_east_in     (edge_east_in[1:0]),
    .edge_west_out    (edge_west_out[1:0]),
    .edge_east_out    (edge_east_out[1:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  // Slice 1, strips 32 to 63
  dbt_slice u_slice1 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[1]),
    .fe_sample        (fe_sample[511:256]),
    .seq_capture      (seq_capture),
    .seq_write        (seq_write),
    .seq_read         (seq_read),
    .seq_row          (seq_row),
    .seq_read_window  (seq_read_window),
    .seq_read_slot    (seq_read_slot),
    .seq_start        (seq_start),
    .seq_start_window (seq_start_window),
    .cfg_sel          (cfg_sel[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[23:12]),
    .cluster_valid    (cluster_valid[1]),
    .cluster_data     (cluster_data[33:17]),
    .cluster_credit   (cluster_credit[1]),
    .edge_west_in     (edge_west_in[3:2]),
    .edge_east_in     (edge_east_in[3:2]),
    .edge_west_out    (edge_west_out[3:2]),
    .edge_east_out    (edge_east_out[3:2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  // Slice 2, strips 64 to 95
  dbt_slice u_slice2 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[2]),
    .fe_sample        (fe_sample[767:512]),
    .seq_capture      (seq_capture),
    .seq_write        (seq_write),
    .seq_read         (seq_read),
    .seq_row          (seq_row),
    .seq_read_window  (seq_read_window),
    .seq_read_slot    (seq_read_slot),
    .seq_start        (seq_start),
    .seq_start_window (seq_start_window),
    .cfg_sel          (cfg_sel[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[35:24]),
    .cluster_valid    (cluster_valid[2]),
    .cluster_data     (cluster_data[50:34]),
    .cluster_credit   (cluster_credit[2]),
    .edge_west_in     (edge_west_in[5:4]),
    .edge_east_in     (edge_east_in[5:4]),
    .edge_west_out    (edge_west_out[5:4]),
    .edge_east_out    (edge_east_out[5:4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  // Slice 3, east, strips 96 to 127
  dbt_slice u_slice3 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[3]),
    .fe_sample        (fe_sample[1023:768]),
    .seq_capture      (seq_capture),
    .seq_write        (seq_write),
    .seq_read         (seq_read),
    .seq_row          (seq_row),
    .seq_read_window  (seq_read_window),
    .seq_read_slot    (seq_read_slot),
    .seq_start        (seq_start),
    .seq_start_window (seq_start_window),
    .cfg_sel          (cfg_sel[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[47:36]),
    .cluster_valid    (cluster_valid[3]),
    .cluster_data     (cluster_data[67:51]),
    .cluster_credit   (cluster_credit[3]),
    .edge_west_in     (edge_west_in[7:6]),
    .edge_east_in     (edge_east_in[7:6]),
    .edge_west_out    (edge_west_out[7:6]),
    .edge_east_out    (edge_east_out[7:6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[20:16] = 5'b00000;

  // Clusters to events
  cluster_merge u_cluster_merge (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cluster_valid   (cluster_valid),
    .cluster_data    (cluster_data),
    .cluster_credit  (cluster_credit),
    .trigger_done    (trigger_done),
    .token_valid     (token_valid),
    .token_ready     (token_ready),
    .token_cluster   (token_cluster),
    .token_end       (token_end),
    .token_first     (token_first),
    .token_last      (token_last),
    .token_pileup    (token_pileup),
    .token_halo_west (token_halo_west),
    .token_halo_east (token_halo_east)
  );

  event_builder u_event_builder (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .header_push        (start),
    .header_crossing    (head_crossing),
    .header_event       (head_event),
    .header_dropped     (head_dropped),
    .header_overwritten (head_overwritten),
    .header_unfilled    (head_unfilled),
    .token_valid        (token_valid),
    .token_ready        (token_ready),
    .token_cluster      (token_cluster),
    .token_end          (token_end),
    .token_first        (token_first),
    .token_last         (token_last),
    .token_pileup       (token_pileup),
    .token_halo_west    (token_halo_west),
    .token_halo_east    (token_halo_east),
    .room               (room),
    .word_push          (word_push),
    .word               (word),
    .lost               (lost)
  );

  event_buffer u_event_buffer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .push      (word_push),
    .push_word (word),
    .room      (room),
    .out_valid (buffer_valid),
    .out_word  (buffer_word),
    .out_ready (buffer_ready)
  );

  link_tx u_link_tx (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (buffer_valid),
    .in_word    (buffer_word),
    .in_ready   (buffer_ready),
    .link_ready (link_ready),
    .link_valid (link_valid),
    .link_data  (link_data)
  );

  // Registers
  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .request_kind  (request_kind),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .core_alive    (core_alive)
  );

  cfg_bridge #(
    .LANES   (LANES),
    .WINDOWS (WINDOWS)
  ) u_cfg_bridge (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .request       (request),
    .request_kind  (request_kind),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .core_alive    (core_alive),
    .accepts       (accepts),
    .dropped       (dropped),
    .lost_events   (lost_events),
    .latency       (latency),
    .cfg_sel       (cfg_sel),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  status_counters u_status_counters (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .accept      (accept),
    .drop        (drop),
    .lost        (lost),
    .accepts     (accepts),
    .dropped     (dropped),
    .lost_events (lost_events)
  );

endmodule
