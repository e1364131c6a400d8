// Time-series ingest. Word w of a segment is written to bank w mod 8, row
// {segment bit 0, w[7:3]}, so the two halves of the bank array hold two
// segments. A half is stored once its last word is written and stays stored
// until the engine releases it.
module ts_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] ts_data,
  input  logic        ts_valid,
  output logic        ts_ready,

  output logic [7:0]  write_en,
  output logic [5:0]  write_addr,
  output logic [63:0] write_data,

  output logic [1:0]  stored,
  input  logic [1:0]  release_half
);

  logic        ready_q;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [8:0]  word_count;
  logic        write_last_q;
  logic [1:0]  half_busy;

  logic [8:0]  next_index;
  logic [8:0]  after_index;
  logic        next_free;
  logic        after_free;
  logic        taken;

  // Pin registers
  always_ff @(posedge clk) begin
    in_data_q <= ts_data;
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= taken;
    end
  end

  // Bank write stage
  always_ff @(posedge clk) begin
    write_data <= in_data_q;
    write_addr <= {word_count[8], word_count[7:3]};
    if (!rst_n) begin
      write_en     <= 8'd0;
      write_last_q <= 1'b0;
      word_count   <= 9'd0;
    end else begin
      write_en     <= in_valid_q ? (8'd1 << word_count[2:0]) : 8'd0;
      write_last_q <= in_valid_q & (word_count[7:0] == 8'hFF);
      if (in_valid_q) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Half ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_half[h]) begin
          half_busy[h] <= 1'b0;
        end else if (write_last_q && write_addr[5] == h[0]) begin
          half_busy[h] <= 1'b1;
        end
      end
    end
  end

  assign stored = half_busy;

  // ts_ready is registered, so it looks one word ahead. next_index is the
  // word offered in this cycle. If it is taken, ts_ready for the next cycle
  // follows the half of the word after it, and otherwise the half of the same
  // word, so a cycle without a word never lowers ts_ready. No skid buffer is
  // then needed.
  assign taken       = ts_valid & ready_q;
  assign next_index  = word_count + {8'd0, in_valid_q};
  assign after_index = next_index + 9'd1;
  assign next_free   = !half_busy[next_index[8]];
  assign after_free  = !half_busy[after_index[8]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= taken ? after_free : next_free;
    end
  end

  assign ts_ready = ready_q;

endmodule
