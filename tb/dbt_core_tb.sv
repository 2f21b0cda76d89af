`timescale 1ns / 1ps

// Self-checking testbench of dbt_core
module dbt_core_tb;

  // Ports of the core
  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b1;
  logic [1023:0] fe_sample = '0;
  logic          fc_accept = 1'b0;
  logic          fc_strobe = 1'b0;
  logic          fc_counter_reset = 1'b0;
  logic [31:0]   link_data;
  logic          link_valid;
  logic          link_ready = 1'b1;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b1;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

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
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Clocks
  // Core edges fall on multiples of 4 ps and hclk edges on odd picoseconds, and
  // the bench moves resets only at 2 mod 4 ps, so no two of them ever coincide.
  real     core_period_ns = 8.32;
  realtime core_half = 4.16;
  localparam realtime HCLK_HALF = 12.5;
  localparam realtime HCLK_START = 3.713;

  // A held clock skips its rising edges and stays on the same grid
  bit core_clock_held = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    core_half = 4.0 * $floor(core_period_ns * 125.0 + 0.5) / 1000.0;
    forever begin
      #(core_half) clk_core = !core_clock_held;
      #(core_half) clk_core = 1'b0;
    end
  end

  initial begin
    #(HCLK_START) hclk = 1'b1;
    forever begin
      #(HCLK_HALF) hclk = ~hclk;
    end
  end

  function automatic realtime core_edge_time(int edge_number);
    return (2 * edge_number - 1) * core_half;
  endfunction

  // AHB master and the rest of the bus
  // A second slave (selected with ahb_hsel low) answers after other_wait wait states,
  // and ahb_hready is the AND of both slaves' ready, as a one-master bus has it.
  logic other_ready = 1'b1;
  int   other_wait = 0;
  int   other_left = 0;

  assign ahb_hready = ahb_hreadyout & other_ready;

  ahb_master u_master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata)
  );

  bit other_taken = 1'b0;

  always @(posedge hclk)
    other_taken <= hresetn && !ahb_hsel && ahb_htrans[1] && ahb_hready;

  always @(negedge hclk) begin
    if (!hresetn) begin
      other_left = 0;
      other_ready = 1'b1;
    end else if (other_taken && other_wait > 0) begin
      other_left = other_wait;
      other_ready = 1'b0;
    end else if (other_left > 0) begin
      other_left--;
      other_ready = other_left == 0;
    end
  end

  port_monitor u_monitor (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_out      (scan_out)
  );

  // Failures
  localparam int REPORT_LIMIT = 30;
  int errors = 0;
  int notes = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors == REPORT_LIMIT)
      $display("ERROR further messages are suppressed");
  endtask

  task automatic note(string message);
    notes++;
    if (notes <= 200)
      $display("NOTE %.3f ns, core cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic int total_errors();
    return errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    if (u_master.busy && total_errors() == 0)
      fail("an AHB transfer was still in progress at the end of the run");
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Bench's own random numbers (xorshift), never from $urandom, so every start gives the same run
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned value;
    value = next_random(random_state);
    return low + int'(value % (high - low + 1));
  endfunction

  // Core cycle count: cycle is the number of clk_core rising edges so far
  int cycle = 0;

  // Phase, captures and crossing number as the interface document defines them,
  // followed edge by edge from the inputs that the core samples
  int  run_edges = 0;
  int  phase_history [4] = '{0, 0, 0, 0};
  bit  strobe_counted = 1'b0;
  int  captures = 0;
  int  crossing_number = 0;
  int  event_number = 0;
  int  latency_setting = 256;
  int  accepts_since_reset = 0;
  bit  predict = 1'b0;

  localparam logic [31:0] MARKER = 32'h0000_0001;
  logic [31:0] expected_words [$];
  int          expected_position = 0;

  always @(posedge clk_core) begin
    int  phase_now;
    bit  counts;
    bit  capture;
    logic [31:0] header;
    if (!rst_core_n) begin
      run_edges = 0;
      phase_history = '{0, 0, 0, 0};
      strobe_counted = 1'b0;
      captures = 0;
      crossing_number = 0;
      event_number = 0;
      accepts_since_reset = 0;
    end else begin
      if (run_edges < 3)
        run_edges++;
      counts = run_edges >= 3;
      if (!counts)
        phase_now = 0;
      else if (strobe_counted)
        phase_now = 1;
      else
        phase_now = (phase_history[0] + 1) % 3;
      phase_history[3] = phase_history[2];
      phase_history[2] = phase_history[1];
      phase_history[1] = phase_history[0];
      phase_history[0] = phase_now;
      capture = counts && phase_history[3] == 2;

      if (counts && fc_accept) begin
        accepts_since_reset++;
        if (predict) begin
          if (capture && !fc_counter_reset)
            fail("bench: a predicted accept fell on a capture edge");
          header = {2'b10, fc_counter_reset ? 12'd0 : crossing_number[11:0], event_number[11:0], 4'd0, 1'b0,
                    captures < latency_setting + 3};
          expected_words.push_back(header);
          expected_words.push_back(32'hC000_0000);
          event_number = (event_number + 1) % 4096;
        end
      end

      if (capture && captures < 1023)
        captures++;
      if (counts && fc_counter_reset)
        crossing_number = 0;
      else if (capture)
        crossing_number = (crossing_number + 1) % 4096;
      strobe_counted = counts && fc_strobe;
    end
  end

  // slot of the coming edge, seen from the falling edge before it
  function automatic int coming_slot();
    return run_edges >= 2 ? phase_history[2] : 0;
  endfunction

  // Case files
  localparam int STIM_DEPTH = 1 << 20;
  localparam int EXP_DEPTH = 1 << 20;

  string test_name = "";
  string case_dir = "tests/cases";

  longint unsigned stim_file [STIM_DEPTH];
  logic [31:0]     exp_file [EXP_DEPTH];

  logic [1023:0] row_given [int];
  logic [1023:0] baseline_rows [5];

  longint unsigned core_records [$];
  int              ahb_cycle [$];
  logic [31:0]     ahb_argument [$];
  logic [31:0]     ahb_value [$];

  int end_cycle = -1;
  int mark_start = -1;
  int mark_end = -1;
  int expected_count = 0;

  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_ACCEPT = 4'h1;
  localparam logic [3:0] OP_COUNTER_RESET = 4'h2;
  localparam logic [3:0] OP_STROBE_ALIGN = 4'h3;
  localparam logic [3:0] OP_ROW = 4'h4;
  localparam logic [3:0] OP_LINK = 4'h5;
  localparam logic [3:0] OP_AHB_ADDR = 4'h6;
  localparam logic [3:0] OP_AHB_DATA = 4'h7;
  localparam logic [3:0] OP_CORE_RESET = 4'h8;
  localparam logic [3:0] OP_AHB_RESET = 4'h9;
  localparam logic [3:0] OP_FIGURE_MARK = 4'hA;
  // bench only: an accept moved off capture edges, for predicted events
  localparam logic [3:0] OP_PLAIN_ACCEPT = 4'hE;

  function automatic longint unsigned record(logic [3:0] opcode, int at, logic [31:0] argument);
    return {opcode, at[27:0], argument};
  endfunction

  function automatic int record_cycle(longint unsigned entry);
    return int'(entry[59:32]);
  endfunction

  task automatic make_baseline();
    for (int residue = 0; residue < 5; residue++)
      for (int strip = 0; strip < 128; strip++)
        baseline_rows[residue][8 * strip +: 8] = 8'(16 + ((residue * 7 + strip * 13) % 5));
  endtask

  function automatic logic [1023:0] row_of(int crossing);
    if (row_given.exists(crossing))
      return row_given[crossing];
    return baseline_rows[crossing % 5];
  endfunction

  task automatic load_case(string name);
    string   path;
    int      index;
    int      last_core;
    int      last_ahb;
    int      present;
    int      markers;
    longint unsigned entry;
    logic [3:0] opcode;
    int      at;

    for (int slot = 0; slot < STIM_DEPTH; slot++)
      stim_file[slot] = '1;
    for (int slot = 0; slot < EXP_DEPTH; slot++)
      exp_file[slot] = '0;

    path = {case_dir, "/", name, ".stim"};
    $readmemh(path, stim_file);
    index = 0;
    last_core = 0;
    last_ahb = 0;
    while (end_cycle < 0) begin
      if (index >= STIM_DEPTH || stim_file[index] == '1) begin
        fail($sformatf("%s has no END record", path));
        return;
      end
      entry = stim_file[index];
      opcode = entry[63:60];
      at = record_cycle(entry);
      case (opcode)
        OP_ROW: begin
          logic [1023:0] row;
          for (int word = 0; word < 16; word++)
            row[64 * word +: 64] = stim_file[index + 1 + word];
          row_given[int'(entry[31:0])] = row;
          index += 17;
          continue;
        end
        OP_AHB_ADDR: begin
          if (stim_file[index + 1][63:60] != OP_AHB_DATA || record_cycle(stim_file[index + 1]) != at)
            fail($sformatf("%s record %0d: AHB_ADDR is not followed by its AHB_DATA", path, index));
          if (at < last_ahb)
            fail($sformatf("%s record %0d: AHB access out of cycle order", path, index));
          last_ahb = at;
          ahb_cycle.push_back(at);
          ahb_argument.push_back(entry[31:0]);
          ahb_value.push_back(stim_file[index + 1][31:0]);
          index += 2;
          continue;
        end
        OP_END:
          end_cycle = at;
        OP_ACCEPT, OP_COUNTER_RESET, OP_STROBE_ALIGN, OP_LINK, OP_CORE_RESET, OP_AHB_RESET, OP_FIGURE_MARK: ;
        default:
          fail($sformatf("%s record %0d: unknown opcode %0h", path, index, opcode));
      endcase
      if (at < last_core || at < 1)
        fail($sformatf("%s record %0d: cycle %0d out of order", path, index, at));
      last_core = at;
      core_records.push_back(entry);
      index++;
    end

    path = {case_dir, "/", name, ".exp"};
    $readmemh(path, exp_file);
    present = 0;
    markers = 0;
    while (present + 1 < EXP_DEPTH && exp_file[present + 1] != 0) begin
      if (exp_file[present + 1] == MARKER)
        markers++;
      expected_words.push_back(exp_file[present + 1]);
      present++;
    end
    expected_count = int'(exp_file[0]);
    if (expected_count != present && expected_count != present - markers)
      fail($sformatf("%s: the count word says %0d, the file holds %0d words and %0d reset markers",
                     path, expected_count, present - markers, markers));
    $display("NOTE case %s: %0d core records, %0d AHB accesses, %0d given rows, END at cycle %0d, %0d link words, %0d reset markers",
             name, core_records.size(), ahb_cycle.size(), row_given.size(), end_cycle, present - markers, markers);
  endtask

  // Stimulus of the clk_core side, driven at the falling edge before the edge that samples it
  bit          stimulus_done = 1'b0;
  int          core_resets_played = 0;
  int          core_release_at = 0;
  int          ahb_release_at = 0;
  bit          strobe_running = 1'b0;
  int          strobe_next = 0;
  int          crossing_index = -1;
  int          link_mode = 0;
  int          link_probability = 0;
  int unsigned link_state = 32'h1234_5678;
  int          accepts_sent = 0;
  bit          link_compare = 1'b0;

  task automatic cut_segment(int at);
    int skipped;
    skipped = 0;
    while (expected_words.size() > 0 && expected_words[0] != MARKER) begin
      void'(expected_words.pop_front());
      expected_position++;
      skipped++;
    end
    if (expected_words.size() == 0) begin
      fail($sformatf("core reset at cycle %0d, but the expected words hold no reset marker for it", at));
    end else begin
      void'(expected_words.pop_front());
      expected_position++;
      note($sformatf("core reset at cycle %0d: %0d expected words of the segment were not sent", at, skipped));
    end
  endtask

  task automatic insert_record(longint unsigned entry);
    int place;
    place = core_records.size();
    while (place > 0 && record_cycle(core_records[place - 1]) > record_cycle(entry))
      place--;
    core_records.insert(place, entry);
  endtask

  task automatic play_record(longint unsigned entry, int at, inout bit align);
    logic [31:0] argument;
    argument = entry[31:0];
    case (entry[63:60])
      OP_END:
        stimulus_done = 1'b1;
      OP_ACCEPT: begin
        fc_accept = 1'b1;
        accepts_sent++;
      end
      OP_PLAIN_ACCEPT: begin
        if (coming_slot() == 2 || run_edges < 2 || !rst_core_n) begin
          insert_record(record(OP_PLAIN_ACCEPT, at + 1, argument));
        end else begin
          fc_accept = 1'b1;
          accepts_sent++;
        end
      end
      OP_COUNTER_RESET:
        fc_counter_reset = 1'b1;
      OP_STROBE_ALIGN:
        align = 1'b1;
      OP_LINK: begin
        link_mode = int'(argument[31:30]);
        link_probability = int'(argument[7:0]);
        link_state = {argument[23:8], 16'h5a5a};
        if (link_mode == 3)
          fail($sformatf("LINK record at cycle %0d has mode 3", at));
      end
      OP_CORE_RESET: begin
        rst_core_n = 1'b0;
        core_release_at = at + int'(argument);
        if (core_resets_played > 0 && link_compare)
          cut_segment(at);
        core_resets_played++;
      end
      OP_AHB_RESET: begin
        hresetn = 1'b0;
        ahb_release_at = at + int'(argument);
      end
      OP_FIGURE_MARK: begin
        if (argument[7:0] == 1)
          mark_start = at;
        else if (argument[7:0] == 2)
          mark_end = at;
      end
      default:
        fail($sformatf("record %016h cannot be played", entry));
    endcase
  endtask

  always @(negedge clk_core) begin
    int next;
    bit align;
    next = cycle + 1;
    align = 1'b0;
    fc_accept = 1'b0;
    fc_counter_reset = 1'b0;

    if (core_release_at == next) begin
      rst_core_n = 1'b1;
      core_release_at = 0;
    end
    if (ahb_release_at == next) begin
      hresetn = 1'b1;
      ahb_release_at = 0;
    end

    while (core_records.size() > 0 && record_cycle(core_records[0]) <= next) begin
      if (record_cycle(core_records[0]) < next)
        fail($sformatf("record %016h played late, at cycle %0d", core_records[0], next));
      play_record(core_records.pop_front(), next, align);
    end

    if (align || (strobe_running && next == strobe_next)) begin
      fc_strobe = 1'b1;
      crossing_index++;
      fe_sample = row_of(crossing_index);
      strobe_running = 1'b1;
      strobe_next = next + 3;
    end else begin
      fc_strobe = 1'b0;
    end

    case (link_mode)
      0: link_ready = 1'b1;
      1: link_ready = 1'b0;
      default: link_ready = (next_random(link_state) & 32'hff) < link_probability;
    endcase
  end

  // Sorted insertion of a bench-made record, at least two cycles ahead
  task automatic schedule(logic [3:0] opcode, int at, logic [31:0] argument);
    if (at < cycle + 2)
      fail($sformatf("bench: record for cycle %0d scheduled at cycle %0d", at, cycle));
    insert_record(record(opcode, at, argument));
  endtask

  // Link words, compared in order with the expected words
  bit show_link = 1'b0;
  int words_received = 0;
  int headers_received = 0;
  int good_events = 0;
  int flagged_events = 0;
  int events_since_reset = 0;
  int lost_since_reset = 0;
  int window_headers = 0;
  int window_first = 0;
  int window_last = 0;
  int last_word_cycle = 0;

  function automatic string describe(logic [31:0] word);
    case (word[31:30])
      2'b10: return $sformatf("header crossing %0d event %0d dropped %0d overwritten %0b unfilled %0b",
                              word[29:18], word[17:6], word[5:2], word[1], word[0]);
      2'b01: return $sformatf("cluster strips %0d to %0d pileup %0b halo west %0b east %0b",
                              word[29:23], word[22:16], word[2], word[1], word[0]);
      2'b11: return $sformatf("trailer count %0d", word[29:23]);
      default: return word == MARKER ? "core reset marker" : "no word type";
    endcase
  endfunction

  task automatic link_failure(int at, logic [31:0] word, string reason);
    fail($sformatf("link word %0d at cycle %0d: %s", expected_position, at, reason));
    $display("ERROR   received %08h (%s)", word, describe(word));
    if (expected_words.size() > 0)
      $display("ERROR   expected %08h (%s)", expected_words[0], describe(expected_words[0]));
    for (int ahead = 1; ahead < 4 && ahead < expected_words.size(); ahead++)
      $display("ERROR   then     %08h (%s)", expected_words[ahead], describe(expected_words[ahead]));
    finish_run();
  endtask

  always @(posedge clk_core) begin
    int at;
    logic [31:0] word;
    at = cycle + 1;
    if (!rst_core_n) begin
      events_since_reset = 0;
      lost_since_reset = 0;
    end else if (link_valid && link_ready && u_monitor.core_reset_seen) begin
      word = link_data;
      words_received++;
      last_word_cycle = at;
      if (show_link)
        $display("LINK cycle %0d word %0d: %08h %s", at, words_received - 1, word, describe(word));
      if (word[31:30] == 2'b10) begin
        headers_received++;
        events_since_reset++;
        if (word[1] || word[0]) begin
          flagged_events++;
          lost_since_reset++;
        end else begin
          good_events++;
        end
        if (mark_start > 0 && at >= mark_start && (mark_end < 0 || at <= mark_end)) begin
          // The first interval of a burst holds the pipeline fill, so the
          // steady rate is measured from the second header on
          if (window_headers == 1)
            window_first = at;
          window_last = at;
          window_headers++;
        end
      end
      if (link_compare) begin
        if (expected_words.size() == 0)
          link_failure(at, word, "no more words were expected");
        else if (expected_words[0] == MARKER)
          link_failure(at, word, "the expected words have a core reset before this word");
        else if (expected_words[0] != word)
          link_failure(at, word, "mismatch");
        else begin
          void'(expected_words.pop_front());
          expected_position++;
        end
      end
    end
    cycle <= cycle + 1;
  end

  // Register map
  localparam logic [15:0] LATENCY = 16'h0000;
  localparam logic [15:0] WEIGHTS = 16'h0004;
  localparam logic [15:0] ACCEPTS = 16'h0008;
  localparam logic [15:0] DROPPED = 16'h000C;
  localparam logic [15:0] LOST = 16'h0010;
  localparam logic [15:0] INFO = 16'h0014;
  localparam logic [15:0] PEDESTAL = 16'h1000;
  localparam logic [15:0] THRESHOLD = 16'h2000;
  localparam logic [2:0]  WORD = 3'b010;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;
  localparam int WITHDRAWN = 4;

  function automatic string status_name(int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "aborted by hresetn";
      HUNG: return "no response (bus hung)";
      WITHDRAWN: return "withdrawn";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [31:0] field_mask(logic [15:0] addr);
    if (addr == LATENCY) return 32'h0000_01ff;
    if (addr == WEIGHTS) return 32'h003f_3f3f;
    if (addr >= PEDESTAL && addr < PEDESTAL + 16'h200) return 32'h0000_00ff;
    if (addr >= THRESHOLD && addr < THRESHOLD + 16'h200) return 32'h0000_0fff;
    return 32'h0000_ffff;
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    return addr == LATENCY ? 32'd256 : 32'd0;
  endfunction

  // Register values that the bench wrote since the core reset; where an AHB reset
  // cut a write, either value may stand until a read shows which
  logic [31:0] shadow [int];
  logic [31:0] shadow_other [int];

  function automatic logic [31:0] shadow_value(logic [15:0] addr);
    return shadow.exists(int'(addr)) ? shadow[int'(addr)] : reset_value(addr);
  endfunction

  task automatic clear_shadow();
    shadow.delete();
    shadow_other.delete();
    latency_setting = 256;
  endtask

  task automatic access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                        output int status, output logic [31:0] rdata);
    u_master.transfer(addr, write, WORD, wdata, status, rdata);
    if (status == HUNG)
      fail($sformatf("AHB %s of %04h: the slave never completed it", write ? "write" : "read", addr));
  endtask

  // Register checks run in one process of their own, so that each caller is only a request
  localparam int CHECK_WRITE = 0;
  localparam int CHECK_READ = 1;
  localparam int CHECK_SHADOW = 2;
  localparam int CHECK_INFO = 3;

  bit          check_request = 1'b0;
  int          check_kind = 0;
  logic [15:0] check_addr = '0;
  logic [31:0] check_data = '0;
  int          check_expected = 0;

  task automatic request_check(int kind, logic [15:0] addr, logic [31:0] data, int expected);
    wait (!check_request);
    check_kind = kind;
    check_addr = addr;
    check_data = data;
    check_expected = expected;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] wdata, int expected);
    request_check(CHECK_WRITE, addr, wdata, expected);
  endtask

  task automatic read_expect(logic [15:0] addr, int expected, logic [31:0] value);
    request_check(CHECK_READ, addr, value, expected);
  endtask

  // Compares a read with the shadow and settles a value left open by an AHB reset
  task automatic read_shadow(logic [15:0] addr);
    request_check(CHECK_SHADOW, addr, 32'h0, OKAY);
  endtask

  task automatic read_info();
    request_check(CHECK_INFO, INFO, 32'h0, OKAY);
  endtask

  logic [31:0] info_value = '0;
  bit          info_read = 1'b0;

  initial begin
    int          status;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [15:0] addr;
    forever begin
      wait (check_request);
      addr = check_addr;
      value = check_kind == CHECK_SHADOW ? shadow_value(addr) : check_data;
      access(addr, check_kind == CHECK_WRITE, value, status, rdata);
      case (check_kind)
        CHECK_WRITE: begin
          if (status != check_expected)
            fail($sformatf("AHB write %08h to %04h: %s, expected %s", value, addr, status_name(status),
                           status_name(check_expected)));
          if (status == OKAY) begin
            shadow[int'(addr)] = value & field_mask(addr);
            if (shadow_other.exists(int'(addr)))
              shadow_other.delete(int'(addr));
            if (addr == LATENCY)
              latency_setting = int'(value[8:0]);
          end
        end
        CHECK_READ: begin
          if (status != check_expected)
            fail($sformatf("AHB read of %04h: %s, expected %s", addr, status_name(status), status_name(check_expected)));
          else if (status == OKAY && rdata != value)
            fail($sformatf("AHB read of %04h: %08h, expected %08h", addr, rdata, value));
        end
        CHECK_SHADOW: begin
          if (status != OKAY) begin
            fail($sformatf("AHB read of %04h: %s, expected OKAY", addr, status_name(status)));
          end else if (shadow_other.exists(int'(addr)) && rdata == shadow_other[int'(addr)]) begin
            shadow[int'(addr)] = rdata;
            shadow_other.delete(int'(addr));
          end else if (rdata != value) begin
            fail($sformatf("AHB read of %04h: %08h, expected %08h", addr, rdata, value));
          end else if (shadow_other.exists(int'(addr))) begin
            shadow_other.delete(int'(addr));
          end
          if (addr == LATENCY && status == OKAY)
            latency_setting = int'(rdata[8:0]);
        end
        default: begin
          if (status != OKAY) begin
            fail($sformatf("INFO read: %s", status_name(status)));
          end else begin
            if (!(rdata[3:0] inside {4'd3, 4'd4, 4'd6}) || rdata[7:4] != 4'd3 || rdata[31:8] != 0)
              fail($sformatf("INFO reads %08h: LANES must be 3, 4 or 6 and WINDOWS 3", rdata));
            if (info_read && rdata != info_value)
              fail($sformatf("INFO reads %08h, before %08h", rdata, info_value));
            info_value = rdata;
            info_read = 1'b1;
          end
        end
      endcase
      check_request = 1'b0;
    end
  end

  // Waits for the falling hclk edge after which a transfer is taken at the third edge of a release
  task automatic wait_ahb_live();
    @(negedge hclk);
    while (!hresetn || u_master.live_edges < 2)
      @(negedge hclk);
  endtask

  // Case runs: AHB accesses of the case, one at a time
  bit ahb_go = 1'b0;
  bit ahb_done = 1'b0;

  initial begin
    wait (ahb_go);
    play_ahb();
  end

  task automatic play_ahb();
    int          status;
    logic [31:0] rdata;
    logic [31:0] argument;
    logic [15:0] addr;
    bit          write;
    int          expected;
    for (int index = 0; index < ahb_cycle.size(); index++) begin
      argument = ahb_argument[index];
      addr = argument[15:0];
      write = argument[16];
      expected = argument[20] ? ERROR : OKAY;
      @(posedge hclk);
      while (cycle < ahb_cycle[index])
        @(posedge hclk);
      if (!hresetn || u_master.live_edges < 2) begin
        note($sformatf("AHB access %0d of cycle %0d waits for the AHB reset to end", index, ahb_cycle[index]));
        wait_ahb_live();
      end
      u_master.transfer(addr, write, argument[19:17], ahb_value[index], status, rdata);
      if (status == ABORTED) begin
        note($sformatf("AHB access %0d (cycle %0d, %04h) ended by hresetn without a response", index, ahb_cycle[index], addr));
      end else if (status != expected) begin
        fail($sformatf("AHB access %0d (cycle %0d, %s %04h size %0d): %s, expected %s", index, ahb_cycle[index],
                       write ? "write" : "read", addr, argument[19:17], status_name(status), status_name(expected)));
      end else if (!write && argument[21] && rdata != ahb_value[index]) begin
        fail($sformatf("AHB access %0d (cycle %0d, read %04h): %08h, expected %08h", index, ahb_cycle[index],
                       addr, rdata, ahb_value[index]));
      end
      if (status == OKAY && !write && addr == INFO) begin
        info_value = rdata;
        info_read = 1'b1;
      end
    end
    ahb_done = 1'b1;
  endtask

  task automatic run_case();
    int deadline;

    load_case(test_name);
    if (total_errors() > 0)
      finish_run();
    link_compare = 1'b1;

    // Records of cycle 1 act before the first edge
    #0.5;
    while (core_records.size() > 0 && record_cycle(core_records[0]) == 1) begin
      bit align;
      align = 1'b0;
      play_record(core_records.pop_front(), 1, align);
      if (align) begin
        fc_strobe = 1'b1;
        crossing_index = 0;
        fe_sample = row_of(0);
        strobe_running = 1'b1;
        strobe_next = 4;
      end
    end
    if (core_resets_played == 0)
      fail("the case does not start with a core reset at cycle 1");

    ahb_go = 1'b1;
    wait (stimulus_done);
    deadline = end_cycle + 4000 + 4 * expected_count;
    while (cycle < deadline && (expected_words.size() > 0 || !ahb_done))
      @(negedge clk_core);
    if (expected_words.size() > 0)
      fail($sformatf("watchdog at cycle %0d: %0d of the expected words never came (next %08h, %s)", cycle,
                     expected_words.size(), expected_words[0], describe(expected_words[0])));
    if (!ahb_done)
      fail($sformatf("watchdog at cycle %0d: the AHB accesses of the case did not finish", cycle));
    if (total_errors() > 0)
      finish_run();

    // Any further word is an error of the link checker
    repeat (200) @(negedge clk_core);

    // Status registers against the link, when both sides are up
    if (rst_core_n && hresetn && run_edges >= 3) begin
      wait_ahb_live();
      repeat (8) @(posedge hclk);
      read_info();
      read_expect(ACCEPTS, OKAY, accepts_since_reset % 65536);
      read_expect(DROPPED, OKAY, (accepts_since_reset - events_since_reset) % 65536);
      read_expect(LOST, OKAY, lost_since_reset % 65536);
    end else begin
      note("the case ends in reset, so ACCEPTS, DROPPED and LOST are not read");
    end

    // Figures
    $display("FIGURE accepts %0d", accepts_sent);
    $display("FIGURE events %0d", headers_received);
    $display("FIGURE lost %0d", flagged_events);
    $display("FIGURE link_words %0d", words_received);
    $display("FIGURE cycles %0d", last_word_cycle);
    if (test_name == "workload")
      $display("FIGURE dropped_triggers %0d", accepts_sent - good_events);
    if (test_name == "burst") begin
      if (info_read)
        $display("FIGURE lanes %0d", info_value[3:0]);
      else
        fail("the INFO register was never read, so FIGURE lanes is missing");
    end
    if (mark_start > 0) begin
      if (window_headers < 3)
        fail($sformatf("only %0d headers in the figure window from cycle %0d to %0d", window_headers, mark_start, mark_end));
      else
        $display("FIGURE trigger_cycles %.2f", real'(window_last - window_first) / real'(window_headers - 2));
    end
    finish_run();
  endtask

  // Start and choice of run
  bit started = 1'b0;

  initial begin
    make_baseline();
    fe_sample = baseline_rows[0];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("case_dir=%s", case_dir))
      ;
    show_link = $test$plusargs("show_link");
    // Both resets fall just after time 0 while test_mode routes every asynchronous reset pin
    // straight from its port. A clear behind a synchronizer whose state starts at 0 would
    // otherwise see no falling edge, and a register behind a closed clock gate keeps its
    // start value. test_mode falls again long before the first clock edge.
    test_mode = 1'b1;
    #0.002;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #0.998;
    test_mode = 1'b0;
    $display("NOTE run %s, clk_core period %.3f ns", test_name, 2.0 * core_half);
    started = 1'b1;
  end

  // Overall limit, above every case's own watchdog
  initial begin
    #(2_000_000.0);
    fail("overall watchdog: the run did not end within 2 ms of simulated time");
    finish_run();
  end

  // One process for each kind of run keeps the generated code of each small
  initial begin
    wait (started);
    if (test_name == "reset_directed")
      run_reset_directed();
  end

  initial begin
    wait (started);
    if (test_name == "ahb_protocol")
      run_ahb_protocol();
  end

  initial begin
    wait (started);
    if (test_name != "reset_directed" && test_name != "ahb_protocol")
      run_case();
  end

  // Directed runs

  localparam realtime CORE_RESET_MIN = 125.0;
  localparam realtime AHB_RESET_MIN = 50.0;
  // An access in flight when rst_core_n falls may still finish with OKAY within this many
  // hclk edges, the time that the reset state takes through the two-stage synchronizer.
  localparam int SYNC_EDGES = 3;

  int core_epoch = 0;
  bit random_go = 1'b0;
  bit random_stop = 1'b0;
  bit random_running = 1'b0;

  initial begin
    forever begin
      wait (random_go);
      random_registers();
      random_go = 1'b0;
    end
  end

  function automatic realtime hclk_rise_after(realtime at, int count);
    longint number;
    number = longint'($floor((at - HCLK_START) / (2.0 * HCLK_HALF))) + 1;
    return HCLK_START + 2.0 * HCLK_HALF * real'(number + count - 1);
  endfunction

  function automatic bit same_time(realtime first, realtime second);
    return first - second < 0.001 && second - first < 0.001;
  endfunction

  // A time at or after earliest on 2 mod 4 ps, where no clock edge can fall
  function automatic realtime reset_time(realtime earliest);
    longint picoseconds;
    picoseconds = longint'($ceil(earliest * 1000.0));
    picoseconds = picoseconds + (6 - (picoseconds % 4)) % 4;
    return real'(picoseconds) / 1000.0;
  endfunction

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic core_reset_falls();
    rst_core_n = 1'b0;
    core_epoch++;
    if (predict)
      expected_words.delete();
    clear_shadow();
  endtask

  task automatic pulse_core_reset(realtime at, realtime length);
    wait_until(at);
    core_reset_falls();
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(realtime at, realtime length);
    wait_until(at);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // Waits until the AHB side has seen the core out of reset for certain
  task automatic wait_core_visible();
    @(negedge clk_core);
    while (!rst_core_n || run_edges < 2)
      @(negedge clk_core);
    repeat (SYNC_EDGES + 3) @(posedge hclk);
  endtask

  task automatic wait_link_drained(int limit);
    int start;
    start = cycle;
    while (expected_words.size() > 0 && cycle < start + limit)
      @(negedge clk_core);
    if (expected_words.size() > 0)
      fail($sformatf("%0d predicted link words did not come within %0d cycles (next %08h, %s)",
                     expected_words.size(), limit, expected_words[0], describe(expected_words[0])));
  endtask

  task automatic predicted_accepts(int count, int first, int gap);
    for (int index = 0; index < count; index++)
      schedule(OP_PLAIN_ACCEPT, first + index * gap, 32'd0);
  endtask

  task automatic random_link(int probability);
    schedule(OP_LINK, cycle + 2, {2'd2, 6'd0, 16'(random_range(1, 65535)), 8'(probability)});
  endtask

  // Both resets low from the start; the stimulus driver releases them
  task automatic bring_up(bit accept_through_release);
    int release_cycle;
    release_cycle = 24;
    ahb_release_at = 12;
    core_release_at = release_cycle;
    schedule(OP_STROBE_ALIGN, 3, 32'd0);
    // Accepts at every edge in reset and at the first two after it are ignored,
    // so only the one at the third edge gives an event.
    if (accept_through_release)
      for (int at = 2; at <= release_cycle + 2; at++)
        schedule(OP_ACCEPT, at, 32'd0);
    wait_core_visible();
    wait_link_drained(400);
  endtask

  task automatic random_traffic(int first, int last);
    int at;
    at = first + random_range(0, 10);
    while (at < last) begin
      schedule(OP_ACCEPT, at, 32'd0);
      if (random_range(0, 15) == 0)
        schedule(OP_COUNTER_RESET, at + random_range(0, 1), 32'd0);
      if (random_range(0, 20) == 0)
        schedule(OP_STROBE_ALIGN, at + random_range(1, 2), 32'd0);
      at += random_range(0, 3) == 0 ? random_range(3, 9) : random_range(9, 40);
    end
  endtask

  function automatic logic [15:0] random_register();
    case (random_range(0, 3))
      0: return LATENCY;
      1: return WEIGHTS;
      2: return PEDESTAL + 16'(4 * random_range(0, 127));
      default: return THRESHOLD + 16'(4 * random_range(0, 127));
    endcase
  endfunction

  // Random register traffic with every response and read checked against the shadow
  task automatic random_registers();
    int          status;
    logic [31:0] rdata;
    logic [15:0] addr;
    logic [31:0] wdata;
    bit          write;
    int          expected;
    int          epoch;
    int          ahb_resets;
    int          choice;
    logic [2:0]  size;

    random_running = 1'b1;
    while (!random_stop) begin
      epoch = core_epoch;
      ahb_resets = u_master.reset_count;
      size = WORD;
      expected = OKAY;
      choice = random_range(0, 9);
      if (choice < 4) begin
        write = 1'b1;
        addr = random_register();
        wdata = addr == LATENCY ? 32'(random_range(1, 510)) : next_random(random_state);
      end else if (choice < 7) begin
        write = 1'b0;
        addr = random_register();
        wdata = '0;
      end else if (choice < 8) begin
        write = 1'b0;
        addr = 16'(ACCEPTS + 4 * random_range(0, 3));
        wdata = '0;
      end else begin
        write = random_range(0, 1) == 1;
        expected = ERROR;
        wdata = 32'd100;
        case (random_range(0, 4))
          0: addr = 16'h0018;
          1: addr = 16'h1200;
          2: addr = 16'h0002;
          3: begin
            addr = LATENCY;
            size = 3'b001;
          end
          default: begin
            addr = ACCEPTS;
            write = 1'b1;
          end
        endcase
      end

      u_master.transfer(addr, write, size, wdata, status, rdata);

      if (status == HUNG) begin
        fail($sformatf("AHB %s of %04h: the slave never completed it", write ? "write" : "read", addr));
      end else if (u_master.reset_count != ahb_resets) begin
        if (write && expected == OKAY && status == ABORTED && core_epoch == epoch) begin
          shadow_other[int'(addr)] = wdata & field_mask(addr);
          if (!shadow.exists(int'(addr)))
            shadow[int'(addr)] = reset_value(addr);
        end
      end else if (core_epoch == epoch && rst_core_n) begin
        if (status != expected)
          fail($sformatf("AHB %s of %04h size %0d: %s, expected %s", write ? "write" : "read", addr, size,
                         status_name(status), status_name(expected)));
        else if (status == OKAY && write) begin
          shadow[int'(addr)] = wdata & field_mask(addr);
          if (shadow_other.exists(int'(addr)))
            shadow_other.delete(int'(addr));
        end else if (status == OKAY && (addr < ACCEPTS || addr >= PEDESTAL)) begin
          if (shadow_other.exists(int'(addr)) && rdata == shadow_other[int'(addr)]) begin
            shadow[int'(addr)] = rdata;
            shadow_other.delete(int'(addr));
          end else if (rdata != shadow_value(addr)) begin
            fail($sformatf("AHB read of %04h: %08h, expected %08h", addr, rdata, shadow_value(addr)));
          end else if (shadow_other.exists(int'(addr))) begin
            shadow_other.delete(int'(addr));
          end
        end
      end
      repeat (random_range(0, 4)) @(posedge hclk);
    end
    random_running = 1'b0;
  endtask

  // Checks every register against its reset value, and the INFO fields
  task automatic check_reset_values(logic [15:0] extra [$]);
    read_expect(LATENCY, OKAY, 32'd256);
    read_expect(WEIGHTS, OKAY, 32'd0);
    read_expect(ACCEPTS, OKAY, 32'(accepts_since_reset));
    read_expect(DROPPED, OKAY, 32'd0);
    read_expect(LOST, OKAY, 32'(lost_since_reset));
    read_info();
    foreach (extra[index])
      read_expect(extra[index], OKAY, 32'd0);
  endtask

  // Events right after a core reset: all unfilled at the reset latency, then filled at a short one
  task automatic check_events_after_reset();
    predicted_accepts(3, cycle + 5, 31);
    random_link(150);
    wait_cycles(100);
    wait_link_drained(600);
    write_expect(LATENCY, 32'd2, OKAY);
    wait_cycles(30);
    predicted_accepts(3, cycle + 5, 13);
    wait_cycles(40);
    wait_link_drained(600);
    schedule(OP_LINK, cycle + 2, 32'd0);
  endtask

  // hresetn alone at its minimum length while the core runs, then a transfer at the
  // first edge that may take one (the third after the release)
  task automatic test_ahb_reset_alone();
    realtime     fall;
    realtime     rise;
    int          status;
    logic [31:0] rdata;
    logic [15:0] pedestal_five;
    logic [15:0] threshold_hundred;

    pedestal_five = PEDESTAL + 16'd20;
    threshold_hundred = THRESHOLD + 16'd400;
    write_expect(pedestal_five, 32'h0000_00a5, OKAY);
    write_expect(threshold_hundred, 32'h0000_05a5, OKAY);
    predicted_accepts(14, cycle + 10, 37);
    random_link(180);

    for (int variant = 0; variant < 4; variant++) begin
      @(posedge hclk);
      fall = reset_time($realtime + 1.0 + 6.0 * variant);
      rise = fall + AHB_RESET_MIN;
      pulse_ahb_reset(fall, AHB_RESET_MIN);
      access(pedestal_five, 1'b0, 32'h0, status, rdata);
      if (status != OKAY || rdata != 32'h0000_00a5)
        fail($sformatf("read of PEDESTAL 5 after hresetn: %s %08h, expected OKAY 000000a5", status_name(status), rdata));
      if (!same_time(u_master.list_taken_at[0], hclk_rise_after(rise, 3)))
        fail($sformatf("bench: the read after hresetn was taken at %.3f ns, not at the third edge (%.3f ns)",
                       u_master.list_taken_at[0], hclk_rise_after(rise, 3)));
      write_expect(threshold_hundred, 32'h0000_0100 + 32'(variant), OKAY);
      read_shadow(threshold_hundred);
      repeat (random_range(3, 12)) @(posedge hclk);
    end
    wait_cycles(300);
    wait_link_drained(1000);
  endtask

  // hresetn falls after the core side's synchronized request has risen and before the edge at
  // which it copies the held fields, during a PEDESTAL write to strip 33. The request rises one
  // hclk edge after the address phase, and the core side's two-stage synchronizer and its copy
  // take the next three clk_core edges.
  task automatic test_ahb_reset_at_copy();
    logic [15:0] pedestal_address;
    int          taken_before;
    int          status;
    logic [31:0] rdata;
    realtime     request_rise;
    int          first_edge;
    realtime     fall;

    pedestal_address = PEDESTAL + 16'h0084;
    write_expect(pedestal_address, 32'h0000_00c3, OKAY);
    repeat (4) @(posedge hclk);
    taken_before = u_master.taken_count;
    fork
      access(pedestal_address, 1'b1, 32'h0000_0055, status, rdata);
      begin
        wait (u_master.taken_count != taken_before);
        request_rise = u_master.list_taken_at[0] + 2.0 * HCLK_HALF;
        first_edge = int'($floor((request_rise / core_half + 1.0) / 2.0)) + 1;
        fall = reset_time(core_edge_time(first_edge + 2) - 2.0);
        pulse_ahb_reset(fall, AHB_RESET_MIN);
      end
    join
    if (status != ABORTED)
      fail($sformatf("bench: the PEDESTAL write ended %s, not cut by hresetn", status_name(status)));

    // Either value may stand, and nothing else may change
    shadow_other[int'(pedestal_address)] = 32'h0000_0055;
    wait_ahb_live();
    read_shadow(pedestal_address);
    read_shadow(LATENCY);
    read_shadow(WEIGHTS);
    note($sformatf("hresetn at the copy of a PEDESTAL write: strip 33 reads %02h", shadow_value(pedestal_address)));
  endtask

  // rst_core_n alone at its minimum length, with events in flight, and one transfer
  // taken at the k-th hclk edge after the release
  task automatic test_core_reset_alone();
    int          base;
    realtime     rise;
    realtime     fall;
    realtime     released;
    realtime     visible;
    realtime     taken;
    realtime     start;
    int          status;
    logic [31:0] rdata;
    logic [31:0] value;
    bit          write;

    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      write = edge_count % 2 == 0;
      value = 32'd100 + 32'(edge_count);
      write_expect(LATENCY, 32'd300, OKAY);
      predicted_accepts(3, cycle + 4, 11);
      random_link(200);
      base = cycle + 40 + random_range(0, 9);
      rise = core_edge_time(base) + 1.002;
      fall = rise - CORE_RESET_MIN;
      released = core_edge_time(base + 2);
      visible = hclk_rise_after(released, 4);
      // An accept at the first or second edge after the release is ignored, one at the third counts
      if (edge_count <= 3)
        schedule(OP_ACCEPT, base + edge_count, 32'd0);

      start = hclk_rise_after(rise, edge_count - 1) + 0.5;
      fork
        pulse_core_reset(fall, CORE_RESET_MIN);
        begin
          wait_until(start);
          access(LATENCY, write, value, status, rdata);
        end
      join
      taken = u_master.list_taken_at[0];
      if (!same_time(taken, hclk_rise_after(rise, edge_count)))
        fail($sformatf("bench: the access was taken at %.3f ns, not at hclk edge %0d after the release", taken, edge_count));

      if (taken < released && status != ERROR)
        fail($sformatf("access at hclk edge %0d after rst_core_n rose, before the core left reset: %s, expected ERROR",
                       edge_count, status_name(status)));
      if (taken > visible && status != OKAY)
        fail($sformatf("access at hclk edge %0d after rst_core_n rose, after the AHB side must see the core: %s, expected OKAY",
                       edge_count, status_name(status)));
      if (status == OKAY && !write && rdata != 32'd256)
        fail($sformatf("LATENCY read after the core reset: %08h, expected 00000100", rdata));
      if (status == OKAY && write) begin
        shadow[int'(LATENCY)] = value;
        latency_setting = int'(value);
      end
      note($sformatf("access %0d ns after rst_core_n rose (hclk edge %0d): %s", int'(taken - rise), edge_count, status_name(status)));

      wait_core_visible();
      read_shadow(LATENCY);
      if (edge_count == 1)
        check_reset_values('{PEDESTAL + 16'd20});
      wait_link_drained(800);
    end

    // A transfer inside a long core reset
    fall = reset_time($realtime + 5.0);
    fork
      pulse_core_reset(fall, 400.0);
      begin
        wait_until(fall + 100.0);
        read_expect(WEIGHTS, ERROR, 32'd0);
        write_expect(WEIGHTS, 32'h0001_0203, ERROR);
      end
    join
    wait_core_visible();
    read_expect(WEIGHTS, OKAY, 32'd0);
    check_events_after_reset();
  endtask

  // A reset in each hclk cycle of a write and its read-back
  task automatic sweep_transfer(bit core_side, logic [15:0] addr);
    int          length;
    int          taken_before;
    int          write_status;
    int          read_status;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] value;
    realtime     fall;
    realtime     write_done;
    realtime     read_taken;
    realtime     read_done;
    string       which;

    which = $sformatf("%s during %s write and read-back", core_side ? "rst_core_n" : "hresetn",
                      addr == LATENCY ? "LATENCY" : "WEIGHTS");

    // Length of the pair without a reset
    write_expect(addr, addr == LATENCY ? 32'd77 : 32'h0002_0301, OKAY);
    fall = u_master.list_taken_at[0];
    read_shadow(addr);
    length = int'((u_master.list_done_at[0] - fall) / (2.0 * HCLK_HALF)) + 2;
    note($sformatf("%s: %0d hclk cycles", which, length));

    for (int offset = 0; offset <= length; offset++) begin
      old_value = shadow_value(addr);
      value = addr == LATENCY ? 32'(10 + offset) : 32'((offset + 1) * 32'h0001_0203) & field_mask(addr);
      taken_before = u_master.taken_count;
      write_status = ABORTED;
      read_status = ABORTED;
      write_done = 0.0;
      read_taken = 0.0;
      read_done = 0.0;
      fork
        begin
          access(addr, 1'b1, value, write_status, rdata);
          write_done = u_master.list_done_at[0];
          if (write_status != ABORTED) begin
            access(addr, 1'b0, 32'h0, read_status, rdata);
            read_taken = u_master.list_taken_at[0];
            read_done = u_master.list_done_at[0];
          end
        end
        begin
          wait (u_master.taken_count != taken_before);
          fall = reset_time($realtime + 2.0 * HCLK_HALF * offset + 3.0 + 5.0 * (offset % 4));
          if (core_side)
            pulse_core_reset(fall, CORE_RESET_MIN);
          else
            pulse_ahb_reset(fall, AHB_RESET_MIN);
        end
      join

      if (core_side) begin
        if (write_status == ABORTED || write_status == HUNG)
          fail($sformatf("%s, cycle %0d: the write ended %s", which, offset, status_name(write_status)));
        else if (write_done < fall && write_status != OKAY)
          fail($sformatf("%s, cycle %0d: the write completed before the reset with %s", which, offset, status_name(write_status)));
        else if (write_done > fall + 2.0 * HCLK_HALF * SYNC_EDGES && write_status != ERROR)
          fail($sformatf("%s, cycle %0d: the write in flight ended with %s at %.3f ns, expected ERROR (reset fell at %.3f ns)",
                         which, offset, status_name(write_status), write_done, fall));
        if (read_status == HUNG) begin
          fail($sformatf("%s, cycle %0d: the read-back never completed", which, offset));
        end else if (read_status == OKAY && read_taken > fall) begin
          if (rdata != reset_value(addr))
            fail($sformatf("%s, cycle %0d: read-back taken after the reset fell gave %08h, expected the reset value",
                           which, offset, rdata));
        end else if (read_status == OKAY && read_done < fall) begin
          if (rdata != value)
            fail($sformatf("%s, cycle %0d: read-back %08h before the reset, expected %08h", which, offset, rdata, value));
        end else if (read_status == OKAY && read_done > fall + 2.0 * HCLK_HALF * SYNC_EDGES) begin
          fail($sformatf("%s, cycle %0d: the read-back in flight ended with OKAY at %.3f ns, expected ERROR (reset fell at %.3f ns)",
                         which, offset, read_done, fall));
        end else if (read_status == OKAY && rdata != value && rdata != reset_value(addr)) begin
          fail($sformatf("%s, cycle %0d: read-back %08h, expected %08h or the reset value (reset fell at %.3f ns, read taken at %.3f, OKAY at %.3f)",
                         which, offset, rdata, value, fall, read_taken, read_done));
        end
        wait_core_visible();
        read_expect(addr, OKAY, reset_value(addr));
      end else begin
        if (write_status == HUNG || read_status == HUNG)
          fail($sformatf("%s, cycle %0d: a transfer never completed", which, offset));
        if (write_status == ERROR || read_status == ERROR)
          fail($sformatf("%s, cycle %0d: ERROR response (write %s, read %s)", which, offset,
                         status_name(write_status), status_name(read_status)));
        if (read_status == OKAY && rdata != value)
          fail($sformatf("%s, cycle %0d: read-back %08h, expected %08h", which, offset, rdata, value));
        if (write_status == OKAY) begin
          shadow[int'(addr)] = value;
        end else begin
          shadow[int'(addr)] = old_value;
          shadow_other[int'(addr)] = value;
        end
        wait_ahb_live();
        read_shadow(addr);
      end

      // Every later transfer completes normally
      value = addr == LATENCY ? 32'(400 + offset) : 32'h0015_2a3f ^ 32'(offset);
      write_expect(addr, value, OKAY);
      read_shadow(addr);
    end
  endtask

  // Random traffic and register activity, then the resets at their minimum length
  task automatic random_state_reset(int variant);
    realtime     fall;
    int          stop_at;
    logic [15:0] written [$];
    string       name;

    case (variant)
      0: name = "rst_core_n alone";
      1: name = "hresetn alone";
      2: name = "both resets falling together";
      default: name = "both resets rising together";
    endcase

    predict = 1'b0;
    link_compare = 1'b0;
    stop_at = cycle + 350 + random_range(0, 150);
    random_traffic(cycle + 4, stop_at);
    random_link(160);
    random_stop = 1'b0;
    random_go = 1'b1;
    wait_cycles(stop_at - cycle + random_range(-20, 20));

    foreach (shadow[addr])
      if (addr != int'(LATENCY) && addr != int'(WEIGHTS) && written.size() < 12)
        written.push_back(16'(addr));

    fall = reset_time($realtime + random_range(0, 24) * 1.0);
    random_stop = 1'b1;
    case (variant)
      0: pulse_core_reset(fall, CORE_RESET_MIN);
      1: pulse_ahb_reset(fall, AHB_RESET_MIN);
      2: fork
           pulse_core_reset(fall, CORE_RESET_MIN);
           pulse_ahb_reset(fall, AHB_RESET_MIN);
         join
      default: fork
           pulse_core_reset(fall, CORE_RESET_MIN);
           pulse_ahb_reset(fall + CORE_RESET_MIN - AHB_RESET_MIN, AHB_RESET_MIN);
         join
    endcase
    wait (!random_running);
    note($sformatf("random state, then %s", name));

    if (variant == 1) begin
      wait_ahb_live();
      foreach (written[index])
        read_shadow(written[index]);
      read_shadow(LATENCY);
      read_shadow(WEIGHTS);
      // The core keeps running: the last random events still come, framed and numbered on
      wait_cycles(2000);
    end else begin
      predict = 1'b1;
      link_compare = 1'b1;
      schedule(OP_STROBE_ALIGN, cycle + 2, 32'd0);
      wait_core_visible();
      check_reset_values(written);
      check_events_after_reset();
    end
  endtask

  // Reset bypass in test mode. With test_mode at 1 the reset pins follow rst_core_n,
  // so the core leaves reset as the port rises and the first clk_core edge after it
  // counts. clk_core is stopped across the release and then gives that one edge, so
  // only the bypass can bring the core out of reset before the read below starts.
  // Clock gates are open in test mode, so the read's data is not checked, and a
  // normal core reset afterwards clears whatever the open gates loaded.
  task automatic test_mode_release();
    int          status;
    logic [31:0] rdata;
    realtime     rise;

    predict = 1'b0;
    link_compare = 1'b0;
    wait_cycles(20);
    wait_until(reset_time($realtime + 1.0));
    core_reset_falls();
    wait_cycles(20);
    core_clock_held = 1'b1;
    wait_until(reset_time($realtime + 2.0 * core_half + 1.0));
    test_mode = 1'b1;
    repeat (3) @(posedge hclk);
    #1.0;
    if (link_valid !== 1'b0)
      fail("test mode, rst_core_n low, clk_core stopped: link_valid is not 0");
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("test mode, rst_core_n low, clk_core stopped: hreadyout %b and hresp %b, expected 1 and 0",
                     ahb_hreadyout, ahb_hresp));

    rise = reset_time($realtime + 3.0);
    wait_until(rise);
    rst_core_n = 1'b1;
    repeat (3) @(posedge hclk);
    if (link_valid !== 1'b0)
      fail("test mode, rst_core_n high, clk_core stopped: link_valid is not 0");

    // One clk_core edge, then the clock stops again
    wait_until(reset_time($realtime + 1.0));
    core_clock_held = 1'b0;
    @(posedge clk_core);
    core_clock_held = 1'b1;

    // The AHB side must see the core within four hclk edges. The read starts after
    // six and waits for clk_core, which runs again three hclk edges later.
    repeat (SYNC_EDGES + 3) @(posedge hclk);
    fork
      access(INFO, 1'b0, 32'h0, status, rdata);
      begin
        repeat (3) @(posedge hclk);
        wait_until(reset_time($realtime + 1.0));
        core_clock_held = 1'b0;
      end
    join
    if (status != OKAY)
      fail($sformatf("test mode: read after rst_core_n rose and one clk_core edge: %s, expected OKAY",
                     status_name(status)));
    note($sformatf("test mode: read started %0d ns after rst_core_n rose: %s", int'(u_master.list_taken_at[0] - rise),
                   status_name(status)));

    // Back to functional mode through a normal core reset
    wait_cycles(4);
    wait_until(reset_time($realtime + 1.0));
    test_mode = 1'b0;
    wait_cycles(4);
    predict = 1'b1;
    link_compare = 1'b1;
    pulse_core_reset(reset_time($realtime + 1.0), CORE_RESET_MIN);
    schedule(OP_STROBE_ALIGN, cycle + 2, 32'd0);
    wait_core_visible();
    check_reset_values('{PEDESTAL + 16'd20, THRESHOLD + 16'd400});
    check_events_after_reset();
  endtask

  task automatic run_reset_directed();
    predict = 1'b1;
    link_compare = 1'b1;
    bring_up(1'b1);
    if (accepts_since_reset != 1)
      fail($sformatf("bench: %0d accepts counted after the release, expected 1", accepts_since_reset));
    check_reset_values('{PEDESTAL, THRESHOLD + 16'h1fc});

    test_ahb_reset_alone();
    test_ahb_reset_at_copy();
    test_core_reset_alone();

    for (int side = 0; side < 4; side++)
      sweep_transfer(side >= 2, side % 2 == 0 ? LATENCY : WEIGHTS);

    for (int variant = 0; variant < 4; variant++)
      random_state_reset(variant == 0 ? 1 : variant == 1 ? 0 : variant);

    test_mode_release();

    $display("FIGURE accepts %0d", accepts_sent);
    $display("FIGURE events %0d", headers_received);
    finish_run();
  endtask

  // AHB protocol: sizes, alignment, map, read-only and range errors, field masks,
  // back-to-back transfers, IDLE and BUSY, hsel low and hready low from another slave
  task automatic check_list(int count, string what);
    for (int index = 0; index < count; index++) begin
      if (u_master.list_trans[index][1] && u_master.list_sel[index]) begin
        if (u_master.list_status[index] != OKAY)
          fail($sformatf("%s, transfer %0d (%04h): %s", what, index, u_master.list_addr[index],
                         status_name(u_master.list_status[index])));
        else if (u_master.list_write[index])
          shadow[int'(u_master.list_addr[index])] = u_master.list_wdata[index] & field_mask(u_master.list_addr[index]);
        else if (u_master.list_rdata[index] != shadow_value(u_master.list_addr[index]))
          fail($sformatf("%s, transfer %0d: read %04h gave %08h, expected %08h", what, index,
                         u_master.list_addr[index], u_master.list_rdata[index], shadow_value(u_master.list_addr[index])));
      end
    end
  endtask

  task automatic run_ahb_protocol();
    logic [15:0] strips [8] = '{16'd0, 16'd31, 16'd32, 16'd63, 16'd64, 16'd95, 16'd96, 16'd127};
    int          status;
    logic [31:0] rdata;
    int          count;

    predict = 1'b1;
    link_compare = 1'b1;
    bring_up(1'b0);
    check_reset_values('{PEDESTAL, PEDESTAL + 16'h1fc, THRESHOLD, THRESHOLD + 16'h1fc});

    // Field masks and the LATENCY range
    write_expect(PEDESTAL + 16'd124, 32'hffff_ffff, OKAY);
    read_expect(PEDESTAL + 16'd124, OKAY, 32'h0000_00ff);
    write_expect(THRESHOLD + 16'd128, 32'hffff_ffff, OKAY);
    read_expect(THRESHOLD + 16'd128, OKAY, 32'h0000_0fff);
    write_expect(WEIGHTS, 32'hffff_ffff, OKAY);
    read_expect(WEIGHTS, OKAY, 32'h003f_3f3f);
    write_expect(WEIGHTS, 32'h0, OKAY);
    write_expect(LATENCY, 32'd510, OKAY);
    read_expect(LATENCY, OKAY, 32'd510);
    write_expect(LATENCY, 32'd1, OKAY);
    read_expect(LATENCY, OKAY, 32'd1);
    write_expect(LATENCY, 32'd0, ERROR);
    write_expect(LATENCY, 32'd511, ERROR);
    read_expect(LATENCY, OKAY, 32'd1);

    // Read-only registers
    write_expect(ACCEPTS, 32'd5, ERROR);
    write_expect(DROPPED, 32'd5, ERROR);
    write_expect(LOST, 32'd5, ERROR);
    write_expect(INFO, 32'd5, ERROR);
    read_info();
    read_expect(ACCEPTS, OKAY, 32'd0);

    // Sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == int'(WORD))
        continue;
      u_master.transfer(LATENCY, size % 2 == 0, 3'(size), 32'd20, status, rdata);
      if (status != ERROR)
        fail($sformatf("transfer with hsize %0d: %s, expected ERROR", size, status_name(status)));
    end
    for (int low = 1; low < 4; low++) begin
      write_expect(16'(LATENCY + low), 32'd30, ERROR);
      read_expect(16'(PEDESTAL + low), ERROR, 32'd0);
    end
    read_expect(LATENCY, OKAY, 32'd1);

    // Addresses outside the map
    foreach (strips[index]) begin
      logic [15:0] unmapped [8] = '{16'h0018, 16'h0ffc, 16'h1200, 16'h1ffc, 16'h2200, 16'h3000, 16'h8000, 16'hfffc};
      read_expect(unmapped[index], ERROR, 32'd0);
      write_expect(unmapped[index], 32'd40, ERROR);
    end

    // Back-to-back writes to one strip of every edge, then back-to-back reads
    foreach (strips[index])
      u_master.set_entry(index, PEDESTAL + 16'(4 * strips[index]), 1'b1, WORD, 32'h0000_0c00 + 32'(17 * index + 3));
    foreach (strips[index])
      u_master.set_entry(8 + index, THRESHOLD + 16'(4 * strips[index]), 1'b1, WORD, 32'h0000_0a00 + 32'(29 * index + 7));
    u_master.play(16, 1'b1);
    check_list(16, "back-to-back writes");
    foreach (strips[index]) begin
      u_master.set_entry(2 * index, PEDESTAL + 16'(4 * strips[index]), 1'b0, WORD, 32'h0);
      u_master.set_entry(2 * index + 1, THRESHOLD + 16'(4 * strips[index]), 1'b0, WORD, 32'h0);
    end
    u_master.play(16, 1'b1);
    check_list(16, "back-to-back reads");

    // A write and its read-back back to back
    for (int index = 0; index < 8; index++) begin
      u_master.set_entry(2 * index, THRESHOLD + 16'(4 * (index + 40)), 1'b1, WORD, 32'(index * 411 + 5));
      u_master.set_entry(2 * index + 1, THRESHOLD + 16'(4 * (index + 40)), 1'b0, WORD, 32'h0);
    end
    u_master.play(16, 1'b1);
    check_list(16, "write then read back to back");

    // IDLE and BUSY address phases with hsel high must change nothing
    u_master.set_entry(0, LATENCY, 1'b1, WORD, 32'd200);
    u_master.set_gap(1, 2'b00, 1'b1, LATENCY, 1'b1, 32'd201);
    u_master.set_gap(2, 2'b01, 1'b1, LATENCY, 1'b1, 32'd202);
    u_master.set_entry(3, WEIGHTS, 1'b1, WORD, 32'h0000_0000);
    u_master.set_gap(4, 2'b01, 1'b1, WEIGHTS, 1'b1, 32'h0001_0101);
    u_master.set_gap(5, 2'b01, 1'b1, LATENCY, 1'b1, 32'd203);
    u_master.set_entry(6, LATENCY, 1'b0, WORD, 32'h0);
    u_master.set_gap(7, 2'b00, 1'b1, WEIGHTS, 1'b1, 32'h0001_0101);
    u_master.set_entry(8, WEIGHTS, 1'b0, WORD, 32'h0);
    u_master.play(9, 1'b1);
    check_list(9, "IDLE and BUSY between transfers");
    read_expect(LATENCY, OKAY, 32'd200);
    read_expect(WEIGHTS, OKAY, 32'd0);
    u_master.set_gap(0, 2'b01, 1'b1, LATENCY, 1'b1, 32'd204);
    u_master.set_gap(1, 2'b00, 1'b1, LATENCY, 1'b1, 32'd205);
    u_master.play(2, 1'b0);
    read_expect(LATENCY, OKAY, 32'd200);

    // Transfers with hsel low belong to another slave
    u_master.set_gap(0, 2'b10, 1'b0, LATENCY, 1'b1, 32'd300);
    u_master.set_gap(1, 2'b11, 1'b0, LATENCY, 1'b1, 32'd301);
    u_master.set_entry(2, WEIGHTS, 1'b0, WORD, 32'h0);
    u_master.set_gap(3, 2'b10, 1'b0, WEIGHTS, 1'b1, 32'h0003_0303);
    u_master.set_entry(4, LATENCY, 1'b0, WORD, 32'h0);
    u_master.play(5, 1'b1);
    check_list(5, "transfers with hsel low");
    read_expect(LATENCY, OKAY, 32'd200);
    read_expect(WEIGHTS, OKAY, 32'd0);

    // hready low while the other slave inserts wait states: the transfer is taken
    // only at the edge where hready is high
    other_wait = 3;
    u_master.set_gap(0, 2'b10, 1'b0, 16'h0000, 1'b0, 32'h0);
    u_master.set_entry(1, LATENCY, 1'b1, WORD, 32'd310);
    u_master.set_gap(2, 2'b10, 1'b0, 16'h0000, 1'b0, 32'h0);
    u_master.set_entry(3, LATENCY, 1'b0, WORD, 32'h0);
    u_master.play(4, 1'b1);
    check_list(4, "transfers behind another slave's wait states");
    read_expect(LATENCY, OKAY, 32'd310);

    // A write presented only while hready is low is never taken
    other_wait = 4;
    u_master.set_gap(0, 2'b10, 1'b0, 16'h0000, 1'b0, 32'h0);
    u_master.set_entry(1, LATENCY, 1'b1, WORD, 32'd320);
    u_master.list_hold[1] = 2;
    u_master.set_gap(2, 2'b10, 1'b0, 16'h0000, 1'b0, 32'h0);
    u_master.set_entry(3, WEIGHTS, 1'b1, WORD, 32'h0001_0000);
    u_master.list_hold[3] = 3;
    u_master.play(4, 1'b1);
    if (u_master.list_status[1] != WITHDRAWN || u_master.list_status[3] != WITHDRAWN)
      fail("bench: the writes presented while hready was low were not withdrawn in time");
    other_wait = 0;
    read_expect(LATENCY, OKAY, 32'd310);
    read_expect(WEIGHTS, OKAY, 32'd0);

    // The link stayed quiet, and the core still takes accepts normally
    write_expect(LATENCY, 32'd3, OKAY);
    wait_cycles(20);
    predicted_accepts(4, cycle + 4, 17);
    wait_cycles(100);
    wait_link_drained(600);
    read_expect(ACCEPTS, OKAY, 32'd4);
    finish_run();
  endtask


endmodule
