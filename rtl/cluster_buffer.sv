// Four-word input buffer of one slice's cluster stream
module cluster_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [16:0] write_word,
  input  logic        read,
  output logic        valid,
  output logic [16:0] word
);

  logic [16:0] entry [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  assign valid = write_pointer != read_pointer;
  assign word = entry[read_pointer[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        entry[index] <= 17'd0;
      end
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (write) begin
        entry[write_pointer[1:0]] <= write_word;
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // The slice holds four credits, so a fifth word is a protocol error
  always @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!write || (write_pointer - read_pointer) != 3'd4 || read)
        else $error("cluster_buffer: word arrived with the buffer full");
      no_underflow: assert (!read || valid)
        else $error("cluster_buffer: read of an empty buffer");
    end
  end

endmodule
