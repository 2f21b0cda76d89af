// Event builder: header, merged clusters and trailer into the event buffer.
// The header fields of each trigger are queued at its lane start. The builder
// writes the header, then one word for each cluster token of the merge, and
// the trailer with the count when the trigger's end token arrives. Clusters of
// a trigger marked overwritten or unfilled are taken from the merge and dropped.
module event_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        header_push,
  input  logic [11:0] header_crossing,
  input  logic [11:0] header_event,
  input  logic [3:0]  header_dropped,
  input  logic        header_overwritten,
  input  logic        header_unfilled,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic        token_cluster,
  input  logic        token_end,
  input  logic [6:0]  token_first,
  input  logic [6:0]  token_last,
  input  logic        token_pileup,
  input  logic        token_halo_west,
  input  logic        token_halo_east,

  input  logic        room,
  output logic        word_push,
  output logic [31:0] word,
  output logic        lost
);

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    TRAILER
  } state_t;

  // Up to three triggers hold credits, and one more may have left the merge
  // before its header is written, so the queue holds four.
  logic [29:0] queue [4];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_valid;
  logic [29:0] queue_head;

  state_t      state;
  logic        drop_clusters;
  logic [6:0]  count;

  logic        write_header;
  logic        write_any;
  logic [31:0] next_word;
  logic        take_token;
  logic        write_cluster;
  logic        write_trailer;
  logic [31:0] header_word;
  logic [31:0] cluster_word;
  logic [31:0] trailer_word;

  // Header queue
  assign queue_valid = queue_write != queue_read;
  assign queue_head = queue[queue_read[1:0]];

  for (genvar index = 0; index < 4; index++) begin : g_queue
    logic        entry_clock;
    logic [29:0] fields;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (header_push && queue_write[1:0] == 2'(index)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        fields <= 30'd0;
      end else begin
        fields <= {header_crossing, header_event, header_dropped, header_overwritten, header_unfilled};
      end
    end

    assign queue[index] = fields;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      if (header_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (write_header) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // Word formats
  assign header_word = {2'b10, queue_head};
  assign cluster_word = {2'b01, token_first, token_last, 13'd0, token_pileup, token_halo_west, token_halo_east};
  assign trailer_word = {2'b11, count, 23'd0};

  // Word of this cycle
  assign write_header = state == HEADER && queue_valid && room;
  assign token_ready = state == BODY && room;
  assign take_token = token_ready && token_valid;
  assign write_cluster = take_token && token_cluster && !drop_clusters;
  assign write_trailer = (take_token && token_end && !write_cluster) || (state == TRAILER && room);
  assign write_any = write_header || write_cluster || write_trailer;

  // The word is chosen by the state alone and loaded at every edge, which
  // keeps the queue and token handshakes off its select and enable.
  always_comb begin
    case (state)
      HEADER: next_word = header_word;
      BODY: next_word = (token_cluster && !drop_clusters) ? cluster_word : trailer_word;
      default: next_word = trailer_word;
    endcase
  end

  // Output register, which drives the SRAM write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_push <= 1'b0;
      word <= 32'd0;
    end else begin
      word_push <= write_any;
      word <= next_word;
    end
  end

  // Event state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      drop_clusters <= 1'b0;
      count <= 7'd0;
      lost <= 1'b0;
    end else begin
      lost <= write_header && (queue_head[1] || queue_head[0]);
      case (state)
        HEADER: begin
          if (write_header) begin
            state <= BODY;
            drop_clusters <= queue_head[1] || queue_head[0];
            count <= 7'd0;
          end
        end
        BODY: begin
          if (write_cluster) begin
            count <= count + 7'd1;
          end
          if (take_token && token_end && write_cluster) begin
            state <= TRAILER;
          end else if (take_token && token_end) begin
            state <= HEADER;
          end
        end
        default: begin
          if (room) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      queue_never_overflows: assert (!header_push || (queue_write - queue_read) != 3'd4)
        else $error("event_builder: header queue overflow");
    end
  end

endmodule
