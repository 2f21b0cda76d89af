`timescale 1ns / 1ps

// dbt_slice in shift mode on the tester clock, functional inputs held low
module shift_dut (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  assign scan_out[20:4] = '0;

  dbt_slice dut (
    .clk_core         (clock),
    .rst_n            (reset_n),
    .fe_sample        ('0),
    .seq_capture      (1'b0),
    .seq_write        (1'b0),
    .seq_read         (1'b0),
    .seq_row          ('0),
    .seq_read_window  ('0),
    .seq_read_slot    ('0),
    .seq_start        (1'b0),
    .seq_start_window ('0),
    .cfg_sel          (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         ('0),
    .cfg_wdata        ('0),
    .cfg_rdata        (),
    .cluster_valid    (),
    .cluster_data     (),
    .cluster_credit   (1'b0),
    .edge_west_in     ('0),
    .edge_east_in     ('0),
    .edge_west_out    (),
    .edge_east_out    (),
    .scan_en          (1'b1),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

endmodule
