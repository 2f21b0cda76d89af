// AHB-Lite master of the tagger core's testbench

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;
  localparam int WITHDRAWN = 4;

  localparam int WAIT_LIMIT = 64;
  localparam int SLOTS = 32;

  // Transfer list
  logic [15:0] list_addr [SLOTS];
  logic        list_write [SLOTS];
  logic [2:0]  list_size [SLOTS];
  logic [31:0] list_wdata [SLOTS];
  logic [1:0]  list_trans [SLOTS];
  logic        list_sel [SLOTS];
  int          list_hold [SLOTS];
  int          list_status [SLOTS];
  logic [31:0] list_rdata [SLOTS];
  realtime     list_taken_at [SLOTS];
  realtime     list_done_at [SLOTS];

  int taken_count = 0;
  int reset_count = 0;
  int live_edges = 0;
  bit busy = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // The master is reset with the bus, so it leaves the address phase at once.
  always @(negedge hresetn) begin
    reset_count = reset_count + 1;
    hsel = 1'b0;
    htrans = IDLE;
  end

  always @(posedge hclk) begin
    if (!hresetn)
      live_edges <= 0;
    else if (live_edges < 3)
      live_edges <= live_edges + 1;
  end

  function automatic bit is_transfer(int index);
    return list_sel[index] && list_trans[index][1];
  endfunction

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic drive_entry(int index);
    hsel = list_sel[index];
    haddr = list_addr[index];
    htrans = list_trans[index];
    hwrite = list_write[index];
    hsize = list_size[index];
  endtask

  // Plays list entries 0 to count-1. With pipelined set, the next address phase
  // overlaps the current data phase; otherwise each transfer waits for the last.
  task automatic run(input int count, input bit pipelined);
    int issue;
    int data;
    int waited;
    int held;
    int resets_at_start;
    bit data_active;
    bit presented;
    bit on_rising;

    busy = 1'b1;
    for (int index = 0; index < count; index++) begin
      list_status[index] = ABORTED;
      list_rdata[index] = '0;
      list_taken_at[index] = 0.0;
      list_done_at[index] = 0.0;
    end
    issue = 0;
    data = 0;
    waited = 0;
    held = 0;
    data_active = 1'b0;
    on_rising = 1'b0;

    @(negedge hclk);
    while (hresetn && live_edges < 2)
      @(negedge hclk);
    resets_at_start = reset_count;

    while (hresetn && reset_count == resets_at_start && (issue < count || data_active)) begin
      if (data_active && list_write[data])
        hwdata = list_wdata[data];
      presented = issue < count && (pipelined || !data_active);
      if (presented)
        drive_entry(issue);
      else
        drive_idle();

      @(posedge hclk);
      on_rising = 1'b1;
      if (!hresetn || reset_count != resets_at_start)
        break;

      if (data_active) begin
        if (hreadyout) begin
          list_status[data] = hresp ? ERROR : OKAY;
          list_rdata[data] = hrdata;
          list_done_at[data] = $realtime;
          data_active = 1'b0;
        end else if (waited >= WAIT_LIMIT) begin
          list_status[data] = HUNG;
          break;
        end else begin
          waited++;
        end
      end

      if (presented) begin
        if (hready) begin
          if (is_transfer(issue)) begin
            data = issue;
            data_active = 1'b1;
            waited = 0;
            list_taken_at[issue] = $realtime;
            taken_count++;
          end else begin
            list_status[issue] = OKAY;
          end
          issue++;
          held = 0;
        end else begin
          held++;
          if (list_hold[issue] != 0 && held >= list_hold[issue]) begin
            list_status[issue] = WITHDRAWN;
            issue++;
            held = 0;
          end
        end
      end

      @(negedge hclk);
      on_rising = 1'b0;
    end

    if (on_rising)
      @(negedge hclk);
    if (hresetn)
      drive_idle();
    busy = 1'b0;
  endtask

  task automatic set_entry(int index, logic [15:0] addr, logic write, logic [2:0] size, logic [31:0] wdata);
    list_addr[index] = addr;
    list_write[index] = write;
    list_size[index] = size;
    list_wdata[index] = wdata;
    list_trans[index] = NONSEQ;
    list_sel[index] = 1'b1;
    list_hold[index] = 0;
  endtask

  task automatic set_gap(int index, logic [1:0] trans, logic sel, logic [15:0] addr, logic write, logic [31:0] wdata);
    list_addr[index] = addr;
    list_write[index] = write;
    list_size[index] = 3'b010;
    list_wdata[index] = wdata;
    list_trans[index] = trans;
    list_sel[index] = sel;
    list_hold[index] = 0;
  endtask

  // One process plays every list, so that callers stay small
  bit request = 1'b0;
  int request_count = 0;
  bit request_pipelined = 1'b0;

  initial begin
    forever begin
      wait (request);
      run(request_count, request_pipelined);
      request = 1'b0;
    end
  end

  task automatic play(input int count, input bit pipelined);
    wait (!request);
    request_count = count;
    request_pipelined = pipelined;
    request = 1'b1;
    wait (!request);
  endtask

  // One transfer on its own
  task automatic transfer(input logic [15:0] addr, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output int status, output logic [31:0] rdata);
    wait (!request);
    set_entry(0, addr, write, size, wdata);
    play(1, 1'b0);
    status = list_status[0];
    rdata = list_rdata[0];
  endtask

endmodule
