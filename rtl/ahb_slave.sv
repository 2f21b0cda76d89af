// AHB-Lite slave on hclk, and the hclk half of the register bridge.
// Every ERROR decision is taken here, in the first data-phase cycle, so the
// core side only sees accesses that complete. An accepted access raises a
// level request with its address and data held in registers, and completes
// when the synchronized acknowledge rises. If the core is seen in reset while
// the access waits, the request is dropped and the access ends with ERROR.
module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic [1:0]  request_kind,
  output logic [6:0]  request_index,
  output logic        request_write,
  output logic [21:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_alive
);

  localparam logic [1:0] KIND_LOCAL = 2'd0;
  localparam logic [1:0] KIND_PEDESTAL = 2'd1;
  localparam logic [1:0] KIND_THRESHOLD = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT_CLEAR,
    WAIT_ACK,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic        address_error;
  logic        latency_write;

  logic        acknowledge_sync;
  logic        alive_sync;

  logic        take;
  logic        word_access;
  logic        local_register;
  logic        pedestal;
  logic        threshold;
  logic        read_only;
  logic        latency_bad;
  logic        data_error;
  logic        data_load;
  logic        read_load;
  logic        data_clock;
  logic        read_clock;

  // Both synchronizers are cleared by the raw port, so that they show the
  // core side's real levels by the time the first transfer can be taken.
  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_alive),
    .q     (alive_sync)
  );

  // Address phase. Bit 0 of htrans only tells IDLE from BUSY and NONSEQ from SEQ.
  assign take = state == IDLE && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign local_register = ahb_haddr[15:5] == 11'd0 && ahb_haddr[4:2] <= 3'd5;
  assign pedestal = ahb_haddr[15:9] == 7'h08;
  assign threshold = ahb_haddr[15:9] == 7'h10;
  assign read_only = local_register && ahb_haddr[4:2] >= 3'd2;

  // Data phase
  assign latency_bad = ahb_hwdata[8:0] == 9'd0 || ahb_hwdata[8:0] == 9'd511;
  assign data_error = address_error || (latency_write && latency_bad) || !alive_sync;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      address_error <= 1'b0;
      latency_write <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
            address_error <= !word_access || !(local_register || pedestal || threshold) || (ahb_hwrite && read_only);
            latency_write <= ahb_hwrite && local_register && ahb_haddr[4:2] == 3'd0;
          end
        end
        DATA: begin
          if (data_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            if (!acknowledge_sync) begin
              state <= WAIT_ACK;
              request <= 1'b1;
            end else begin
              state <= WAIT_CLEAR;
            end
          end
        end
        WAIT_CLEAR: begin
          if (!alive_sync) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!alive_sync) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Held request fields. They have no reset, because hresetn can fall while
  // the core side copies them after its synchronized request has risen, and
  // the copy must then see the old values. They change only when an access is
  // taken, and the request has been low since the last acknowledge.
  always_ff @(posedge hclk) begin
    if (take) begin
      request_kind <= pedestal ? KIND_PEDESTAL : (threshold ? KIND_THRESHOLD : KIND_LOCAL);
      request_index <= ahb_haddr[8:2];
      request_write <= ahb_hwrite;
    end
  end

  // Write data and read data, each on a gated clock
  assign data_load = state == DATA && !data_error;
  assign read_load = state == WAIT_ACK && acknowledge_sync && !request_write;

  clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (data_load),
    .test_enable (test_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_data <= ahb_hwdata[21:0];
  end

  // The response is stable while the synchronized acknowledge is high
  clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_load),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= response_data;
    end
  end

  always @(posedge hclk) begin
    if (rst_n) begin
      request_held: assert (!(request && acknowledge_sync && state != WAIT_ACK))
        else $error("ahb_slave: request still high after its acknowledge");
    end
  end

endmodule
