// Checks on the ports of dbt_core that hold in every run

module port_monitor (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic [31:0] link_data,
  input logic        link_valid,
  input logic        link_ready,
  input logic        hclk,
  input logic        hresetn,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [20:0] scan_out
);

  localparam int REPORT_LIMIT = 20;

  int errors = 0;
  int core_edge = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %.3f ns: %s", $realtime, message);
    if (errors == REPORT_LIMIT)
      $display("ERROR further port check messages are suppressed");
  endtask

  // Link protocol and reset behaviour
  bit          core_reset_seen = 1'b0;
  bit          ahb_reset_seen = 1'b0;
  int          run_edges = 0;
  bit          last_valid = 1'b0;
  bit          last_ready = 1'b0;
  bit          last_running = 1'b0;
  logic [31:0] last_data = '0;

  // Event framing
  bit          in_event = 1'b0;
  bit          flagged_event = 1'b0;
  int          cluster_words = 0;
  int          last_strip = 0;
  bit          event_known = 1'b0;
  int          next_event = 0;

  task automatic check_word(logic [31:0] word);
    int first;
    int last;
    case (word[31:30])
      2'b10: begin
        if (in_event)
          fail($sformatf("link edge %0d: header %08h inside an event", core_edge, word));
        if (event_known && word[17:6] != next_event[11:0])
          fail($sformatf("link edge %0d: header %08h has event number %0d, expected %0d", core_edge, word, word[17:6], next_event));
        next_event = (int'(word[17:6]) + 1) % 4096;
        event_known = 1'b1;
        in_event = 1'b1;
        flagged_event = word[1] | word[0];
        cluster_words = 0;
        last_strip = -2;
      end
      2'b01: begin
        first = int'(word[29:23]);
        last = int'(word[22:16]);
        if (!in_event)
          fail($sformatf("link edge %0d: cluster %08h outside an event", core_edge, word));
        if (flagged_event)
          fail($sformatf("link edge %0d: cluster %08h in an event flagged overwritten or unfilled", core_edge, word));
        if (word[15:3] != 0)
          fail($sformatf("link edge %0d: cluster %08h has bits 15:3 set", core_edge, word));
        if (first > last)
          fail($sformatf("link edge %0d: cluster %08h has first strip %0d above last %0d", core_edge, word, first, last));
        if (first <= last_strip + 1)
          fail($sformatf("link edge %0d: cluster %08h starts at strip %0d, not beyond %0d", core_edge, word, first, last_strip + 1));
        last_strip = last;
        cluster_words++;
      end
      2'b11: begin
        if (!in_event)
          fail($sformatf("link edge %0d: trailer %08h outside an event", core_edge, word));
        if (word[22:0] != 0)
          fail($sformatf("link edge %0d: trailer %08h has bits 22:0 set", core_edge, word));
        if (int'(word[29:23]) != cluster_words)
          fail($sformatf("link edge %0d: trailer %08h counts %0d clusters, the event had %0d", core_edge, word, word[29:23], cluster_words));
        in_event = 1'b0;
      end
      default:
        fail($sformatf("link edge %0d: word %08h has no word type", core_edge, word));
    endcase
  endtask

  // Outputs are judged from the edge after the first one in reset: an asynchronous
  // clear behind a synchronizer that starts at 0 sees no falling edge, so it acts at that edge.
  bit core_reset_edge = 1'b0;
  bit ahb_reset_edge = 1'b0;

  always @(posedge clk_core) begin
    core_edge++;
    if (core_reset_edge)
      core_reset_seen = 1'b1;
    if (!rst_core_n)
      core_reset_edge = 1'b1;
    if (core_reset_seen) begin
      if ($isunknown(link_valid))
        fail($sformatf("link edge %0d: link_valid is unknown", core_edge));
      if (link_valid && $isunknown(link_data))
        fail($sformatf("link edge %0d: link_data is unknown while valid", core_edge));
      if (ahb_reset_seen && $isunknown(scan_out))
        fail($sformatf("link edge %0d: scan_out is unknown", core_edge));

      if (!rst_core_n) begin
        if (link_valid)
          fail($sformatf("link edge %0d: link_valid while rst_core_n is low", core_edge));
        run_edges = 0;
        in_event = 1'b0;
        event_known = 1'b1;
        next_event = 0;
      end else begin
        if (run_edges < 3)
          run_edges++;
        if (run_edges <= 2 && link_valid)
          fail($sformatf("link edge %0d: link_valid in the first cycle after rst_core_n rises", core_edge));
        if (last_running && last_valid && !last_ready) begin
          if (!link_valid)
            fail($sformatf("link edge %0d: link_valid fell before word %08h was taken", core_edge, last_data));
          else if (link_data != last_data)
            fail($sformatf("link edge %0d: link_data changed from %08h to %08h while not taken", core_edge, last_data, link_data));
        end
        if (link_valid && link_ready)
          check_word(link_data);
      end

      last_running = rst_core_n;
      last_valid = link_valid;
      last_ready = link_ready;
      last_data = link_data;
    end
  end

  // AHB response shape and idle state
  int  live_edges = 0;
  bit  in_data = 1'b0;
  bit  error_started = 1'b0;
  bit  started_in_core_reset = 1'b0;

  always @(posedge hclk) begin
    if (ahb_reset_edge)
      ahb_reset_seen = 1'b1;
    if (!hresetn)
      ahb_reset_edge = 1'b1;
    if (ahb_reset_seen) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail("ahb_hreadyout or ahb_hresp is unknown");

      if (!hresetn) begin
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("hreadyout %0b and hresp %0b while hresetn is low", ahb_hreadyout, ahb_hresp));
        live_edges = 0;
        in_data = 1'b0;
        error_started = 1'b0;
      end else begin
        if (live_edges < 3)
          live_edges++;

        if (error_started && !(ahb_hresp && ahb_hreadyout))
          fail($sformatf("ERROR response not completed: second cycle has hresp %0b hreadyout %0b", ahb_hresp, ahb_hreadyout));
        if (ahb_hresp && ahb_hreadyout && !error_started)
          fail("ERROR response without its first cycle (hresp 1 with hreadyout 0)");
        if (!in_data && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("hreadyout %0b and hresp %0b with no transfer in progress", ahb_hreadyout, ahb_hresp));

        if (in_data && ahb_hreadyout) begin
          in_data = 1'b0;
          if (started_in_core_reset && !ahb_hresp)
            fail("a transfer taken while rst_core_n was low ended with OKAY");
        end
        if (ahb_hsel && ahb_hready && ahb_htrans[1] && live_edges >= 3) begin
          in_data = 1'b1;
          started_in_core_reset = !rst_core_n;
        end
        error_started = ahb_hresp && !ahb_hreadyout;
      end
    end
  end

endmodule
