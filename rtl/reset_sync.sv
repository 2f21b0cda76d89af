// Reset synchronizers, slice reset distribution and the test-mode bypass
module reset_sync (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       rst_core_n,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       ahb_rst_n,
  output logic [3:0] slice_rst_n
);

  logic core_release;
  logic ahb_release;

  sync_2ff u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_release)
  );

  sync_2ff u_ahb_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (ahb_release)
  );

  // One distribution register per slice. Each is cleared by the raw port,
  // so the slices are reset with the clock stopped, and all four are released
  // at the same edge, one edge after the top's own logic.
  logic [3:0] slice_release;

  for (genvar index = 0; index < 4; index++) begin : g_slice
    reset_register u_register (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (core_release),
      .q     (slice_release[index])
    );
  end

  // Test-mode bypass after the last reset register
  assign core_rst_n = test_mode ? rst_core_n : core_release;
  assign ahb_rst_n = test_mode ? hresetn : ahb_release;
  assign slice_rst_n = test_mode ? {4{rst_core_n}} : slice_release;

endmodule
