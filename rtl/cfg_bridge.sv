// Core half of the register bridge, with LATENCY, WEIGHTS and INFO.
// A synchronized request is taken when it rises, its held address and data
// are copied into core registers, and the access is done either here or as
// a one-cycle request to the slices whose read data is sampled three edges
// later. The acknowledge then rises with the read data held beside it, and
// falls again after the request has fallen.
module cfg_bridge #(
  parameter int LANES = 4,
  parameter int WINDOWS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        request,
  input  logic [1:0]  request_kind,
  input  logic [6:0]  request_index,
  input  logic        request_write,
  input  logic [21:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        core_alive,

  input  logic [15:0] accepts,
  input  logic [15:0] dropped,
  input  logic [15:0] lost_events,
  output logic [8:0]  latency,

  output logic [3:0]  cfg_sel,
  output logic        cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [17:0] cfg_wdata,
  input  logic [47:0] cfg_rdata
);

  localparam logic [1:0] KIND_LOCAL = 2'd0;
  localparam logic [1:0] KIND_PEDESTAL = 2'd1;
  localparam logic [6:0] WEIGHTS_ADDR = 7'd64;
  localparam logic [3:0] INFO_LANES = 4'(LANES);
  localparam logic [3:0] INFO_WINDOWS = 4'(WINDOWS);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    SLICE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic [1:0]  command_kind;
  logic [6:0]  command_index;
  logic        command_write;
  logic [21:0] command_data;
  logic [1:0]  wait_count;
  logic [17:0] weights;

  logic        take_command;
  logic        slice_access;
  logic        weights_write;
  logic        latency_write;
  logic        local_done;
  logic        slice_done;
  logic [17:0] weights_data;
  logic [11:0] slice_data;
  logic [31:0] local_data;
  logic        command_clock;
  logic        response_clock;
  logic        cfg_clock;
  logic        weights_clock;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  // The AHB side treats the core as alive from this register on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Decode of the copied command
  assign take_command = state == IDLE && request_sync;
  assign slice_access = command_kind != KIND_LOCAL;
  assign weights_write = !slice_access && command_write && command_index[2:0] == 3'd1;
  assign latency_write = !slice_access && command_write && command_index[2:0] == 3'd0;
  assign local_done = state == EXECUTE && !slice_access && !weights_write;
  assign slice_done = state == SLICE && wait_count == 2'd2;
  assign weights_data = {command_data[21:16], command_data[13:8], command_data[5:0]};

  // Read data of the local registers
  always_comb begin
    case (command_index[2:0])
      3'd0: local_data = {23'd0, latency};
      3'd1: local_data = {10'd0, weights[17:12], 2'b00, weights[11:6], 2'b00, weights[5:0]};
      3'd2: local_data = {16'd0, accepts};
      3'd3: local_data = {16'd0, dropped};
      3'd4: local_data = {16'd0, lost_events};
      3'd5: local_data = {24'd0, INFO_WINDOWS, INFO_LANES};
      default: local_data = 32'd0;
    endcase
  end

  assign slice_data = cfg_rdata[12*command_index[6:5] +: 12];

  // Sequence of an access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      wait_count <= 2'd0;
      latency <= 9'd256;
      cfg_sel <= 4'b0000;
    end else begin
      cfg_sel <= 4'b0000;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          wait_count <= 2'd0;
          if (slice_access) begin
            state <= SLICE;
            cfg_sel[command_index[6:5]] <= 1'b1;
          end else if (weights_write) begin
            state <= SLICE;
            cfg_sel <= 4'b1111;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
          if (latency_write) begin
            latency <= command_data[8:0];
          end
        end
        SLICE: begin
          wait_count <= wait_count + 2'd1;
          if (slice_done) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Copy of the held request
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take_command),
    .test_enable (test_mode),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      command_kind <= KIND_LOCAL;
      command_index <= 7'd0;
      command_write <= 1'b0;
      command_data <= 22'd0;
    end else begin
      command_kind <= request_kind;
      command_index <= request_index;
      command_write <= request_write;
      command_data <= request_data;
    end
  end

  // Slice request
  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (state == EXECUTE && (slice_access || weights_write)),
    .test_enable (test_mode),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= 7'd0;
      cfg_wdata <= 18'd0;
    end else begin
      cfg_write <= command_write;
      if (weights_write) begin
        cfg_addr <= WEIGHTS_ADDR;
        cfg_wdata <= weights_data;
      end else if (command_kind == KIND_PEDESTAL) begin
        cfg_addr <= {2'b00, command_index[4:0]};
        cfg_wdata <= {10'd0, command_data[7:0]};
      end else begin
        cfg_addr <= {2'b01, command_index[4:0]};
        cfg_wdata <= {6'd0, command_data[11:0]};
      end
    end
  end

  // WEIGHTS copy for read-back
  clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (state == EXECUTE && weights_write),
    .test_enable (test_mode),
    .gated_clk   (weights_clock)
  );

  always_ff @(posedge weights_clock or negedge rst_n) begin
    if (!rst_n) begin
      weights <= 18'd0;
    end else begin
      weights <= weights_data;
    end
  end

  // Read data, held while the acknowledge is high. It has no reset, because
  // a core reset can fall while the acknowledge is already crossing to hclk,
  // and the AHB side must then still load the value that was read.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (local_done || slice_done),
    .test_enable (test_mode),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == EXECUTE) begin
      response_data <= local_data;
    end else if (command_kind == KIND_PEDESTAL) begin
      response_data <= {24'd0, slice_data[7:0]};
    end else begin
      response_data <= {20'd0, slice_data};
    end
  end

  // Invariants. The copy must take the fields as they stood when the
  // synchronized request rose, whatever either reset has done since.
  logic [31:0] fields_at_sync;

  always @(posedge clk) begin
    fields_at_sync <= {request_kind, request_index, request_write, request_data};
    if (rst_n) begin
      request_fields_held: assert (!take_command || {request_kind, request_index, request_write, request_data} === fields_at_sync)
        else $error("cfg_bridge: held request fields changed before the copy");
    end
  end

endmodule
