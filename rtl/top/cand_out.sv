// Candidate output. Words from u_sum wait in a four-entry buffer that u_sum fills on
// credits, and move from there into a two-entry output queue whose selected entry
// drives cand_data. cand_ready reaches only the queue's read pointer, its two full
// flags and cand_valid, so the port's short paths and its setup path end on four flops
// instead of the 64 data load enables of an output register.
module cand_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sum_cand_valid,
  input  logic [63:0] sum_cand_data,
  output logic        sum_cand_credit,

  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready
);

  // Credit buffer
  logic [63:0] entry [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;

  // Output queue
  logic [63:0] slot [2];
  logic [1:0]  slot_full;
  logic        slot_write;
  logic        slot_read;
  logic        fill;
  logic        take;
  logic [1:0]  full_next;
  logic        read_next;

  // A fill looks only at registered state, never at cand_ready.
  assign fill = (count != 3'd0) && !slot_full[slot_write];
  assign take = cand_valid && cand_ready;

  always_comb begin
    full_next = slot_full;
    if (take) begin
      full_next[slot_read] = 1'b0;
    end
    if (fill) begin
      full_next[slot_write] = 1'b1;
    end
  end

  assign read_next = slot_read ^ take;

  // Buffer
  always_ff @(posedge clk) begin
    if (sum_cand_valid) begin
      entry[write_ptr] <= sum_cand_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (sum_cand_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (fill) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, sum_cand_valid} - {2'd0, fill};
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (fill) begin
      slot[slot_write] <= entry[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full       <= 2'b00;
      slot_write      <= 1'b0;
      slot_read       <= 1'b0;
      cand_valid      <= 1'b0;
      sum_cand_credit <= 1'b0;
    end else begin
      slot_full       <= full_next;
      slot_read       <= read_next;
      cand_valid      <= full_next[read_next];
      sum_cand_credit <= fill;
      if (fill) begin
        slot_write <= !slot_write;
      end
    end
  end

  assign cand_data = slot[slot_read];

  // u_sum starts with four credits, so the buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !sum_cand_valid || count != 3'd4 || fill);

  // cand_valid is the full flag of the entry under the read pointer
  assert property (@(posedge clk) disable iff (!rst_n) cand_valid == slot_full[slot_read]);

endmodule
