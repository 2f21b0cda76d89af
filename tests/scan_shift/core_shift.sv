`timescale 1ns / 1ps

// dbt_core in shift mode, both clocks on the tester clock, functional inputs held low
module shift_dut (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  dbt_core dut (
    .clk_core         (clock),
    .rst_core_n       (reset_n),
    .fe_sample        ('0),
    .fc_accept        (1'b0),
    .fc_strobe        (1'b0),
    .fc_counter_reset (1'b0),
    .link_data        (),
    .link_valid       (),
    .link_ready       (1'b0),
    .hclk             (clock),
    .hresetn          (reset_n),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       ('0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        ('0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .scan_en          (1'b1),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule

// Stand-in for the hardened slice at the top. Each of its chains is one flop
// here, which checks the top's wiring of the slice scan ports. Its reset, scan
// enable and test mode pins are watched. With test_mode high no scan flop may
// drive the slice reset, so rst_n must stay high while the chains shift.
module dbt_slice (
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

  assign cfg_rdata = '0;
  assign cluster_valid = 1'b0;
  assign cluster_data = '0;
  assign edge_west_out = '0;
  assign edge_east_out = '0;

  always_ff @(posedge clk_core) begin
    scan_out <= scan_in;
  end

  // Pin watch
  always @(posedge clk_core) begin
    if (scan_shift_pkg::shifting && rst_n !== 1'b1) begin
      scan_shift_pkg::reset_faults++;
      if (scan_shift_pkg::reset_faults <= 5) begin
        $display("%m: rst_n %b at %0d ns", rst_n, $time);
      end
    end
    if (scan_shift_pkg::shifting && (scan_en !== 1'b1 || test_mode !== 1'b1)) begin
      scan_shift_pkg::mode_faults++;
    end
  end

  always @(negedge rst_n) begin
    if (scan_shift_pkg::shifting) begin
      scan_shift_pkg::reset_faults++;
      if (scan_shift_pkg::reset_faults <= 5) begin
        $display("%m: rst_n fell at %0d ns", $time);
      end
    end
  end

endmodule
