// Four-entry request buffer at one lane's gather port
module gather_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_word,
  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_word
);

  // Packed to keep synthesis from inferring a memory, whose read port would copy
  // read_ptr into a second register
  logic [3:0][7:0] entry;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_word  = entry[read_ptr];

  // The lane holds four credits, so a push never finds the buffer full
  assert property (@(posedge clk) disable iff (!rst_n) !push || count != 3'd4 || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
