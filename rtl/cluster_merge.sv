// Cluster merge of the four slice streams.
// For each trigger the merge reads slice 0 up to its last word, then slices 1,
// 2 and 3, and turns each local cluster into a cluster of block strips. A
// cluster open to the east is held back and joined with the first cluster of
// the next slice, which is open to the west, so a run may span several slices.
// One word credit is returned to a slice for every word taken from its buffer.
module cluster_merge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cluster_valid,
  input  logic [67:0] cluster_data,
  output logic [3:0]  cluster_credit,
  output logic        trigger_done,

  output logic        token_valid,
  input  logic        token_ready,
  output logic        token_cluster,
  output logic        token_end,
  output logic [6:0]  token_first,
  output logic [6:0]  token_last,
  output logic        token_pileup,
  output logic        token_halo_west,
  output logic        token_halo_east
);

  logic [3:0]  buffer_valid;
  logic [16:0] buffer_word [4];
  logic [3:0]  take;

  logic [1:0]  slice;
  logic        first_word;
  logic        pending;
  logic [6:0]  pending_first;
  logic [6:0]  pending_last;
  logic        pending_pileup;
  logic        pending_halo_west;
  logic        pending_halo_east;

  logic [16:0] word;
  logic        word_valid;
  logic        word_last;
  logic        word_empty;
  logic [6:0]  word_first;
  logic [6:0]  word_last_strip;
  logic        word_pileup;
  logic        word_open_west;
  logic        word_open_east;
  logic        word_halo_west;
  logic        word_halo_east;

  logic        slot_free;
  logic        join_pending;
  logic        flush;
  logic        consume;
  logic        hold;
  logic        emit_cluster;
  logic        emit_end;
  logic [6:0]  merged_first;
  logic        merged_pileup;
  logic        merged_halo_west;

  // Input buffers
  for (genvar index = 0; index < 4; index++) begin : g_buffer
    cluster_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .write      (cluster_valid[index]),
      .write_word (cluster_data[17*index +: 17]),
      .read       (take[index]),
      .valid      (buffer_valid[index]),
      .word       (buffer_word[index])
    );
  end

  // Word of the slice being read, in block strips
  assign word = buffer_word[slice];
  assign word_valid = buffer_valid[slice];
  assign word_last = word[16];
  assign word_empty = word[15];
  assign word_first = {slice, word[14:10]};
  assign word_last_strip = {slice, word[9:5]};
  assign word_pileup = word[4];
  assign word_open_west = word[3];
  assign word_open_east = word[2];
  assign word_halo_west = word[1];
  assign word_halo_east = word[0];

  // A held cluster joins only the first word of the next slice when that word
  // is open to the west. Otherwise it is sent on its own first, and the word
  // waits one cycle.
  assign slot_free = !token_valid || token_ready;
  assign join_pending = pending && first_word && !word_empty && word_open_west;
  assign flush = word_valid && slot_free && pending && !join_pending;
  assign consume = word_valid && slot_free && !flush;

  assign merged_first = join_pending ? pending_first : word_first;
  assign merged_pileup = word_pileup || (join_pending && pending_pileup);
  assign merged_halo_west = join_pending ? pending_halo_west : word_halo_west;

  // Slice 3 has no east neighbour, so its clusters are never held
  assign hold = consume && !word_empty && word_open_east && slice != 2'd3;
  assign emit_cluster = consume && !word_empty && !hold;
  assign emit_end = consume && word_last && slice == 2'd3;

  always_comb begin
    take = 4'b0000;
    take[slice] = consume;
  end

  // Stream position and held cluster
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= 2'd0;
      first_word <= 1'b1;
      pending <= 1'b0;
      pending_first <= 7'd0;
      pending_last <= 7'd0;
      pending_pileup <= 1'b0;
      pending_halo_west <= 1'b0;
      pending_halo_east <= 1'b0;
    end else begin
      if (consume) begin
        first_word <= word_last;
        if (word_last) begin
          slice <= slice + 2'd1;
        end
      end
      if (flush) begin
        pending <= 1'b0;
      end else if (hold) begin
        pending <= 1'b1;
        pending_first <= merged_first;
        pending_last <= word_last_strip;
        pending_pileup <= merged_pileup;
        pending_halo_west <= merged_halo_west;
        pending_halo_east <= word_halo_east;
      end else if (consume && join_pending) begin
        pending <= 1'b0;
      end
    end
  end

  // Output token. Its fields load whenever the slot is free, valid or not,
  // so that only slot_free and the flush select reach them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_cluster <= 1'b0;
      token_end <= 1'b0;
      token_first <= 7'd0;
      token_last <= 7'd0;
      token_pileup <= 1'b0;
      token_halo_west <= 1'b0;
      token_halo_east <= 1'b0;
    end else if (slot_free) begin
      token_valid <= flush || emit_cluster || emit_end;
      token_cluster <= flush || emit_cluster;
      token_end <= emit_end;
      if (pending && !join_pending) begin
        token_first <= pending_first;
        token_last <= pending_last;
        token_pileup <= pending_pileup;
        token_halo_west <= pending_halo_west;
        token_halo_east <= pending_halo_east;
      end else begin
        token_first <= merged_first;
        token_last <= word_last_strip;
        token_pileup <= merged_pileup;
        token_halo_west <= merged_halo_west;
        token_halo_east <= word_halo_east;
      end
    end
  end

  // Word credits and trigger completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_credit <= 4'b0000;
      trigger_done <= 1'b0;
    end else begin
      cluster_credit <= take;
      trigger_done <= consume && word_last && slice == 2'd3;
    end
  end

  // An empty word is always the last word of its slice
  always @(posedge clk) begin
    if (rst_n) begin
      empty_is_last: assert (!(word_valid && word_empty) || word_last)
        else $error("cluster_merge: empty word without the last-word flag");
    end
  end

endmodule
