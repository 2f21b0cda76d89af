// Proof harness of the cluster port between one slice and the merge.
// The slice's real cluster_fifo drives the top's real cluster_buffer, and the merge is
// replaced by free reads of whatever word the buffer shows. A tracked word checks that the
// merge reads exactly the pushed sequence, and a wait counter bounds its delivery time.
//
// PATIENCE is the worst case. The tracked word fills the FIFO while the port and the buffer
// hold four more, so 51 words go ahead of it, and the four credits bring them over at four
// words in five cycles. The proof fails with PATIENCE at 62.
module cluster_link #(
  parameter int SLICE_CREDITS = 4,
  parameter int PATIENCE      = 63
) (
  input logic        clk,
  input logic        push,
  input logic [16:0] push_word,
  input logic        read,
  input logic        track,
  input logic        gift
);

  // Reset in the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // Slice side
  logic        cluster_valid;
  logic [16:0] cluster_data;
  logic        cluster_credit;
  logic        cluster_credit_q;
  logic        slice_credit;

  // The slice's output register is the cluster_valid and cluster_data register of the FIFO
  cluster_fifo fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (push),
    .write_word    (push_word),
    .credit        (slice_credit),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data)
  );

  // Top side
  logic        buffer_valid;
  logic [16:0] buffer_word;
  logic        take;

  assign take = read;

  // dbt_core.sv wires the slice pins straight to the merge, and cluster_merge.sv writes them
  // into the buffer, so the buffer's own entry and pointer registers are the top's input
  // register.
  cluster_buffer buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (cluster_valid),
    .write_word (cluster_data),
    .read       (take),
    .valid      (buffer_valid),
    .word       (buffer_word)
  );

  // The credit output register is copied from cluster_merge.sv (lines 181 and 184) for one
  // slice:
  //   cluster_credit <= 4'b0000;
  //   cluster_credit <= take;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_credit <= 1'b0;
    end else begin
      cluster_credit <= take;
    end
  end

  // The slice's credit input register is copied from its pin register block in dbt_slice.sv
  // (lines 75 and 91):
  //   cluster_credit_q <= 1'b0;
  //   cluster_credit_q <= cluster_credit;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_credit_q <= 1'b0;
    end else begin
      cluster_credit_q <= cluster_credit;
    end
  end

  // Extra slice credits
  // They stay off unless SLICE_CREDITS is raised above the four that cluster_fifo starts with,
  // which is done only from the command line to show that the proof can fail. We hand one over
  // only in a cycle where the FIFO sends, so that the slice really runs with the extra credit
  // instead of tripping the FIFO's own credit check at once.
  logic [2:0] gifts;
  logic       extra_credit;

  assign extra_credit = gift && fifo.send && !cluster_credit_q && int'(gifts) < SLICE_CREDITS - 4;
  assign slice_credit = cluster_credit_q || extra_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gifts <= 3'd0;
    end else if (extra_credit) begin
      gifts <= gifts + 3'd1;
    end
  end

  // Pushes and reads
  always_comb begin
    if (rst_n) begin
      push_room: assume (!push || fifo.count != 6'd48);
      read_shown: assume (!read || buffer_valid);
    end else begin
      reset_idle: assume (!push && !read);
    end
  end

  // Scoreboard
  logic [6:0]  outstanding;
  logic [3:0]  buffer_words;
  logic        tracking;
  logic [16:0] tracked_word;
  logic [6:0]  ahead;
  logic [7:0]  waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 7'd0;
      buffer_words <= 4'd0;
      tracking <= 1'b0;
      tracked_word <= 17'd0;
      ahead <= 7'd0;
    end else begin
      outstanding <= outstanding + 7'(push) - 7'(read);
      buffer_words <= buffer_words + 4'(cluster_valid) - 4'(read);
      if (!tracking) begin
        if (push && track) begin
          tracking <= 1'b1;
          tracked_word <= push_word;
          ahead <= outstanding - 7'(read);
        end
      end else if (read) begin
        if (ahead == 7'd0) begin
          tracking <= 1'b0;
        end else begin
          ahead <= ahead - 7'd1;
        end
      end
    end
  end

  // The wait restarts at every cycle in which the merge leaves a shown word unread
  always_ff @(posedge clk) begin
    if (!rst_n || !tracking || (buffer_valid && !read)) begin
      waited <= 8'd0;
    end else if (waited != 8'hff) begin
      waited <= waited + 8'd1;
    end
  end

  // Induction lemmas
  // They tie the scoreboard to the pointers, credits and storage of the FIFO and the buffer,
  // so that the induction step can start only from states that agree with the counts.
  logic [6:0] fifo_end;
  logic [6:0] fifo_ahead;
  logic [6:0] fifo_sum;
  logic [5:0] fifo_index;
  logic [1:0] buffer_index;

  assign fifo_end = 7'(fifo.read_pointer) + 7'(fifo.count);
  assign fifo_ahead = ahead - 7'(buffer_words) - 7'(cluster_valid);
  assign fifo_sum = 7'(fifo.read_pointer) + fifo_ahead;
  assign fifo_index = fifo_sum >= 7'd48 ? 6'(fifo_sum - 7'd48) : 6'(fifo_sum);
  assign buffer_index = buffer.read_pointer[1:0] + ahead[1:0];

  always_comb begin
    if (rst_n) begin
      fifo_count: assert (fifo.count <= 6'd48 && fifo.read_pointer < 6'd48);
      fifo_pointers: assert (7'(fifo.write_pointer) == (fifo_end >= 7'd48 ? fifo_end - 7'd48 : fifo_end));
      buffer_count: assert (buffer.write_pointer - buffer.read_pointer == buffer_words[2:0]);
      gifts_given: assert (int'(gifts) <= SLICE_CREDITS - 4);
      credits_kept: assert (4'(fifo.credits) + 4'(cluster_valid) + buffer_words + 4'(cluster_credit)
                            + 4'(cluster_credit_q) == 4'd4 + 4'(gifts));
      words_kept: assert (outstanding == 7'(fifo.count) + 7'(cluster_valid) + 7'(buffer_words));
      tracked_ahead: assert (!tracking || ahead < outstanding);
      if (tracking && ahead < 7'(buffer_words)) begin
        tracked_in_buffer: assert (buffer.entry[buffer_index] == tracked_word);
      end else if (tracking && ahead == 7'(buffer_words) && cluster_valid) begin
        tracked_on_port: assert (cluster_data == tracked_word);
      end else if (tracking) begin
        tracked_in_fifo: assert (fifo.storage[fifo_index] == tracked_word);
      end
    end
  end

  // Link properties
  always_comb begin
    if (rst_n) begin
      in_order: assert (!(read && tracking && ahead == 7'd0) || buffer_word == tracked_word);
      nothing_extra: assert (!buffer_valid || outstanding != 7'd0);
      buffer_shown: assert (buffer_valid == (buffer_words != 4'd0));
      buffer_room: assert (buffer_words <= 4'd4);
      delivered: assert (!tracking || int'(waited) <= PATIENCE);
    end
  end

endmodule
