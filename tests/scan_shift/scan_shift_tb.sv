`timescale 1ns / 1ps

// Shift state shared with the slice stand-in at the top
package scan_shift_pkg;
  bit shifting = 1'b0;
  int reset_faults = 0;
  int mode_faults = 0;
endpackage

// Scan shift testbench. Every chain in the list gets a stream of its own (a
// 0011 block, a walking one, a walking zero, then pseudo-random bits), and
// what leaves each scan output must equal what entered its scan input exactly
// the chain's length of cycles before. Streams differ between chains, so two
// chains that swap their tails are caught even when their lengths are equal.
module scan_shift_tb;

  localparam int PORTS = 21;

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              test_mode = 1'b1;
  logic [PORTS-1:0]  scan_in = '0;
  logic [PORTS-1:0]  scan_out;

  shift_dut dut (
    .clock     (clock),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Tester clock, 40 ns
  always #20 clock = !clock;

  // Chain list
  string level = "design";
  string list_path;
  int    chain_count = 0;
  int    chain_port[PORTS];
  int    chain_length[PORTS];
  string chain_label[PORTS];

  task automatic read_chains();
    int    file;
    string line;
    int    port;
    int    length;
    string label;
    if (!$value$plusargs("chains=%s", list_path)) begin
      $display("FAIL scan-sim %s: no +chains list given", level);
      $finish;
    end
    file = $fopen(list_path, "r");
    if (file == 0) begin
      $display("FAIL scan-sim %s: cannot read %s", level, list_path);
      $finish;
    end
    while ($fgets(line, file)) begin
      label = "";
      if ($sscanf(line, "%d %d", port, length) == 2) begin
        void'($sscanf(line, "%d %d %s", port, length, label));
        if (port < 0 || port >= PORTS || length < 1 || chain_count == PORTS) begin
          $display("FAIL scan-sim %s: bad chain entry: %s", level, line);
          $finish;
        end
        chain_port[chain_count] = port;
        chain_length[chain_count] = length;
        chain_label[chain_count] = label;
        chain_count++;
      end
    end
    $fclose(file);
  endtask

  // Streams
  localparam int MAX_CYCLES = 5 * (4096 + 8);

  bit stream_in[PORTS][MAX_CYCLES];
  bit stream_out[PORTS][MAX_CYCLES];
  int stream_size[PORTS];
  int cycles = 0;

  task automatic build_stream(int chain);
    int        block = chain_length[chain] + 8;
    bit [30:0] lfsr = 31'(chain_port[chain] * 7919 + 12345);
    bit        value;
    if (5 * block > MAX_CYCLES) begin
      $display("FAIL scan-sim %s: chain %0d is longer than the testbench allows", level, chain_port[chain]);
      $finish;
    end
    for (int index = 0; index < 5 * block; index++) begin
      if (index < block) begin
        value = 1'(((index + chain_port[chain]) >> 1) & 1);
      end else if (index < 2 * block) begin
        value = index == block;
      end else if (index < 3 * block) begin
        value = index != 2 * block;
      end else begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        value = lfsr[0];
      end
      stream_in[chain][index] = value;
    end
    stream_size[chain] = 5 * block;
    if (stream_size[chain] > cycles) begin
      cycles = stream_size[chain];
    end
  endtask

  // Mismatches when the chain delays its stream by a given number of cycles
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int edge_count = delay; edge_count < cycles; edge_count++) begin
      if (edge_count - delay < stream_size[chain] &&
          stream_out[chain][edge_count] != stream_in[chain][edge_count - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Shift
  initial begin
    int failed = 0;
    int flops = 0;
    void'($value$plusargs("level=%s", level));

    // Only for the self-test of the reset watch
    if ($test$plusargs("test_mode_low")) begin
      test_mode = 1'b0;
      $display("test_mode held low");
    end
    read_chains();
    if (chain_count == 0) begin
      $display("FAIL scan-sim %s: no chains in %s", level, list_path);
      $finish;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      build_stream(chain);
    end

    // Reset with the clock running, then shift. Inputs change and outputs
    // are sampled at the falling edge, so after N rising edges the last flop
    // of a chain of length L holds input bit N - L.
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    scan_shift_pkg::shifting = 1'b1;
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int chain = 0; chain < chain_count; chain++) begin
        stream_out[chain][edge_count] = scan_out[chain_port[chain]];
        scan_in[chain_port[chain]] = edge_count < stream_size[chain] ? stream_in[chain][edge_count] : 1'b0;
      end
      @(negedge clock);
    end
    scan_shift_pkg::shifting = 1'b0;

    // Results, one line a chain
    for (int chain = 0; chain < chain_count; chain++) begin
      automatic int    length = chain_length[chain];
      automatic int    wrong = mismatches(chain, length);
      automatic string label = chain_label[chain] == "" ? "" : $sformatf(" (%s)", chain_label[chain]);
      if (label == "") flops += length;
      if (wrong == 0) begin
        $display("chain %0d%s: %0d flops, %0d bits compared, PASS", chain_port[chain], label, length,
                 cycles - length);
      end else begin
        automatic int fit = 0;
        for (int delay = 1; delay <= 2 * length + 16 && delay < cycles / 2; delay++) begin
          if (mismatches(chain, delay) == 0) begin
            fit = delay;
            break;
          end
        end
        failed++;
        $display("chain %0d%s: %0d flops, FAIL, %0d of %0d bits wrong, %s", chain_port[chain], label, length,
                 wrong, cycles - length,
                 fit ? $sformatf("shifts as %0d flops", fit) : "no chain length fits the output");
      end
    end
    if (scan_shift_pkg::reset_faults) begin
      failed++;
      $display("slice reset: FAIL, rst_n low or falling at %0d points while shifting", scan_shift_pkg::reset_faults);
    end
    if (scan_shift_pkg::mode_faults) begin
      failed++;
      $display("slice scan_en and test_mode: FAIL, not high at %0d edges while shifting", scan_shift_pkg::mode_faults);
    end

    if (failed) begin
      $display("FAIL scan-sim %s: %0d checks failed", level, failed);
    end else begin
      $display("PASS scan-sim %s: %0d chains, %0d chain flops of the level, %0d cycles", level, chain_count, flops,
               cycles);
    end
    $finish;
  end

endmodule
