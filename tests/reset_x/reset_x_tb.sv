`timescale 1ns / 1ps

// Four-state reset check of dbt_core. Every register starts at X. Both resets
// are asserted and released with the clocks held low, then the clocks run with
// a few AHB accesses and one trigger. From the moment reset has acted, the
// control outputs must never be X or Z.
module reset_x_tb;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'bx;
  logic [1023:0] fe_sample = '0;
  logic          fc_accept = 1'b0;
  logic          fc_strobe = 1'b0;
  logic          fc_counter_reset = 1'b0;
  logic [31:0]   link_data;
  logic          link_valid;
  logic          link_ready = 1'b1;
  logic          hclk = 1'b0;
  logic          hresetn = 1'bx;
  logic          ahb_hsel = 1'b0;
  logic [15:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [20:0]   scan_out;

  // A single slave on the bus, so HREADY is its own HREADYOUT
  dbt_core dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .fe_sample        (fe_sample),
    .fc_accept        (fc_accept),
    .fc_strobe        (fc_strobe),
    .fc_counter_reset (fc_counter_reset),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'd0),
    .scan_out         (scan_out)
  );

  // Clocks, held until started
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #4.16 clk_core = !clk_core;
  end

  initial begin
    wait (clocks_on);
    #3.713;
    forever #12.5 hclk = !hclk;
  end

  // Control outputs
  bit judging = 1'b0;
  int failed = 0;
  int unknown_events = 0;

  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(link_valid)) names = {names, " link_valid"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    for (int port = 0; port < 21; port++) begin
      if ($isunknown(scan_out[port])) names = {names, $sformatf(" scan_out[%0d]", port)};
    end
    return names;
  endfunction

  always @(link_valid or ahb_hreadyout or ahb_hresp or scan_out) begin
    if (judging && unknown_controls() != "") begin
      unknown_events++;
      if (unknown_events <= 5) begin
        $display("  X or Z at %0.3f ns:%s", $realtime, unknown_controls());
      end
    end
  end

  // One line a step
  int step_unknown_start = 0;

  task automatic step_result(string step);
    string now_unknown = unknown_controls();
    int    changes = unknown_events - step_unknown_start;
    step_unknown_start = unknown_events;
    if (now_unknown == "" && changes == 0) begin
      $display("%s: PASS", step);
    end else begin
      failed++;
      if (now_unknown == "") now_unknown = " none";
      $display("%s: FAIL, %0d changes to X or Z, unknown at the end:%s", step, changes, now_unknown);
    end
  endtask

  task automatic check(string name, bit good, string detail);
    if (good) begin
      $display("%s: PASS%s", name, detail);
    end else begin
      failed++;
      $display("%s: FAIL%s", name, detail);
    end
  endtask

  // AHB single transfer. The address phase is driven after a rising edge and
  // the response sampled at the rising edge where HREADYOUT is high.
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic response, output logic [31:0] read_value, output bit timed_out);
    int waited = 0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    timed_out = 1'b0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 200);
    timed_out = waited >= 200;
    response = ahb_hresp;
    read_value = ahb_hrdata;
  endtask

  task automatic ahb_step(string name, bit write, logic [15:0] address, logic [31:0] data, bit expect_error);
    logic        response;
    logic [31:0] read_value;
    bit          timed_out;
    ahb_access(write, address, data, response, read_value, timed_out);
    if (timed_out) begin
      check(name, 1'b0, ", no HREADYOUT within 200 hclk cycles");
    end else if (response !== expect_error) begin
      check(name, 1'b0, $sformatf(", HRESP %b", response));
    end else if (!write && !expect_error) begin
      check(name, !$isunknown(read_value), $sformatf(", OKAY, read data %h", read_value));
    end else begin
      check(name, 1'b1, expect_error ? ", ERROR" : ", OKAY");
    end
  endtask

  // Link words while valid
  int words = 0;
  int unknown_words = 0;
  int core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles++;
    if (judging && link_valid === 1'b1) begin
      words++;
      if ($isunknown(link_data)) unknown_words++;
    end
  end

  initial begin
    // Reset with the clocks held
    #10;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #10;
    judging = 1'b1;
    #200;
    step_result("resets asserted, clocks held");

    rst_core_n = 1'b1;
    hresetn = 1'b1;
    #200;
    step_result("resets released, clocks held");

    // Clocks running, idle
    clocks_on = 1'b1;
    repeat (300) @(posedge clk_core);
    step_result("clocks running, 300 clk_core cycles idle");

    // Register accesses: INFO, a LATENCY of 20 crossings, an unmapped address
    ahb_step("AHB read INFO", 1'b0, 16'h0014, '0, 1'b0);
    ahb_step("AHB write LATENCY", 1'b1, 16'h0000, 32'd20, 1'b0);
    ahb_step("AHB read LATENCY", 1'b0, 16'h0000, '0, 1'b0);
    ahb_step("AHB read unmapped address", 1'b0, 16'h0100, '0, 1'b1);
    step_result("clocks running, AHB accesses");

    // One trigger, after more than LATENCY crossings have been captured
    repeat (100) @(posedge clk_core);
    #1;
    fc_accept = 1'b1;
    @(posedge clk_core);
    #1;
    fc_accept = 1'b0;
    repeat (600) @(posedge clk_core);
    step_result("clocks running, one trigger");
    check("link words known while link_valid is high", words > 0 && unknown_words == 0,
          $sformatf(", %0d words, %0d with X or Z", words, unknown_words));

    if (failed) begin
      $display("FAIL reset-sim: %0d checks failed, %0d clk_core cycles", failed, core_cycles);
    end else begin
      $display("PASS reset-sim: %0d clk_core cycles", core_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("FAIL reset-sim: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
