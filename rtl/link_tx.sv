// Link output with a two-entry skid buffer. The link registers load only
// when they are empty or the serializer takes the word, and the buffer side
// sees a ready that comes from a register, so link_ready reaches nothing but
// the load enables of link_valid, link_data and skid_valid.
module link_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_word,
  output logic        in_ready,

  input  logic        link_ready,
  output logic        link_valid,
  output logic [31:0] link_data
);

  logic        skid_valid;
  logic [31:0] skid_word;
  logic        advance;
  logic        take;

  assign in_ready = !skid_valid;
  assign take = in_valid && in_ready;
  assign advance = !link_valid || link_ready;

  // The skid entry follows the input while it is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= 32'd0;
    end else if (!skid_valid) begin
      skid_word <= in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_data <= 32'd0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      if (skid_valid) begin
        link_valid <= 1'b1;
        link_data <= skid_word;
        skid_valid <= 1'b0;
      end else begin
        link_valid <= take;
        if (take) begin
          link_data <= in_word;
        end
      end
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
