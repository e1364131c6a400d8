// Drops kept sums that would not enter the candidate list before they are queued.
// The 32nd entry only ever moves up within a segment, so comparing with its current
// value, older than anything still queued, never drops a sum that would have entered.
module topk_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,

  input  logic [3:0]       kept_valid,
  input  logic [3:0][23:0] kept_power,
  input  logic [7:0]       kept_word,
  input  logic [1:0]       kept_harmonic,
  input  logic [11:0]      kept_trial,

  input  logic             last_valid,
  input  logic [47:0]      last_entry,

  output logic [3:0]       push_valid,
  output logic [3:0][45:0] push_entry,

  output logic             empty
);

  logic [3:0][47:0] entry;
  logic [3:0]       above;
  logic [47:0]      last_rank;

  // Entries hold {power, bin, trial, harmonic code}. Inverting the last three fields
  // turns the list order into one unsigned compare, larger first.
  assign last_rank = {last_entry[47:24], ~last_entry[23:0]};

  for (genvar index = 0; index < 4; index++) begin : gen_entry
    assign entry[index] = {kept_power[index], kept_word, index[1:0], kept_trial, kept_harmonic};
    assign above[index] = !last_valid || {entry[index][47:24], ~entry[index][23:0]} > last_rank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else if (advance) begin
      push_valid <= kept_valid & above;
    end
  end

  // The slot number in bits 15:14 of an entry is the push slot itself, so it is not
  // registered here or in the queue, and the queue puts it back at its head.
  always_ff @(posedge clk) begin
    if (advance && kept_valid != 4'b0000) begin
      for (int index = 0; index < 4; index++) begin
        push_entry[index] <= {entry[index][47:16], entry[index][13:0]};
      end
    end
  end

  assign empty = push_valid == 4'b0000;

endmodule
