// Gather crossbar between the four lanes and the eight sample banks. Each lane
// has a four-entry request buffer, and every cycle each bank picks one word
// among the head requests that address it, round-robin by lane. Every lane
// whose head asks for that same word is served by the one read, and the others
// wait. Returns come back a fixed three cycles after the pick, through an 8:1
// multiplexer per lane, so each lane's returns keep its request order.
module gather_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_half,

  input  logic [3:0]       req_valid,
  input  logic [3:0][7:0]  req_word,
  output logic [3:0]       req_credit,
  output logic [3:0]       rsp_valid,
  output logic [3:0][63:0] rsp_data,

  output logic [7:0]       read_en,
  output logic [7:0][5:0]  read_addr,
  input  logic [7:0][63:0] read_data
);

  logic [3:0]       head_valid;
  logic [3:0][7:0]  head_word;
  logic [3:0][2:0]  head_bank;
  logic [3:0][4:0]  head_row;
  logic [3:0][3:0]  same_word;
  logic [7:0][3:0]  bank_request;
  logic [7:0][3:0]  bank_winner;
  logic [3:0]       winner;
  logic [3:0]       served;
  logic [7:0][1:0]  next_lane;

  logic             read_half_q;
  logic [7:0][4:0]  read_row;
  logic [3:0][2:0]  select_bank_q;
  logic [3:0]       read_valid_q;
  logic [3:0][2:0]  read_bank_q;

  // Round-robin pick, first request at or after the pointer
  function automatic logic [3:0] pick_round_robin(input logic [3:0] request, input logic [1:0] start);
    logic [7:0] doubled;
    logic [3:0] rotated;
    logic [3:0] first;
    doubled = {request, request} >> start;
    rotated = doubled[3:0];
    first   = rotated & (~rotated + 4'd1);
    doubled = {first, first} << start;
    return doubled[7:4];
  endfunction

  // Request buffers
  for (genvar l = 0; l < 4; l++) begin : g_lane
    gather_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (req_valid[l]),
      .push_word  (req_word[l]),
      .pop        (served[l]),
      .head_valid (head_valid[l]),
      .head_word  (head_word[l])
    );

    assign head_bank[l] = head_word[l][2:0];
    assign head_row[l]  = head_word[l][7:3];

    for (genvar k = 0; k < 4; k++) begin : g_other
      assign same_word[l][k] = (head_word[l] == head_word[k]);
    end
  end

  // One half register serves all eight banks, whose half bits are always equal
  always_ff @(posedge clk) begin
    read_half_q <= read_half;
  end

  // Arbitration per bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [4:0] row;

    for (genvar l = 0; l < 4; l++) begin : g_request
      assign bank_request[b][l] = head_valid[l] && (head_bank[l] == 3'(b));
    end

    assign bank_winner[b] = pick_round_robin(bank_request[b], next_lane[b]);
    assign row = ({5{bank_winner[b][0]}} & head_row[0]) |
                 ({5{bank_winner[b][1]}} & head_row[1]) |
                 ({5{bank_winner[b][2]}} & head_row[2]) |
                 ({5{bank_winner[b][3]}} & head_row[3]);

    // Bank address register
    always_ff @(posedge clk) begin
      read_row[b] <= row;
      if (!rst_n) begin
        read_en[b]   <= 1'b0;
        next_lane[b] <= 2'd0;
      end else begin
        read_en[b] <= (bank_request[b] != 4'd0);
        if (bank_winner[b] != 4'd0) begin
          next_lane[b] <= {bank_winner[b][3] | bank_winner[b][2], bank_winner[b][3] | bank_winner[b][1]} + 2'd1;
        end
      end
    end

    assign read_addr[b] = {read_half_q, read_row[b]};
  end

  // A lane is served when the winner of its bank asks for the same word
  always_comb begin
    winner = 4'd0;
    for (int b = 0; b < 8; b++) begin
      winner = winner | bank_winner[b];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_serve
    assign served[l] = head_valid[l] && ((winner & same_word[l]) != 4'd0);

    // Return path and credit. The credit register is also the first return stage.
    always_ff @(posedge clk) begin
      select_bank_q[l] <= head_bank[l];
      read_bank_q[l]   <= select_bank_q[l];
      rsp_data[l]      <= read_data[read_bank_q[l]];
      if (!rst_n) begin
        req_credit[l]   <= 1'b0;
        read_valid_q[l] <= 1'b0;
        rsp_valid[l]    <= 1'b0;
      end else begin
        req_credit[l]   <= served[l];
        read_valid_q[l] <= req_credit[l];
        rsp_valid[l]    <= read_valid_q[l];
      end
    end
  end

  // Latency and order checks
  for (genvar l = 0; l < 4; l++) begin : g_check
    logic [3:0] conflict_with;
    logic       conflict;

    for (genvar k = 0; k < 4; k++) begin : g_other
      assign conflict_with[k] = (k != l) && head_valid[k] && (head_bank[k] == head_bank[l]) && !same_word[l][k];
    end

    assign conflict = (conflict_with != 4'd0);

    // A request that enters an empty buffer and meets no other word of its
    // bank is picked in the next cycle. With the fixed return below, it is
    // back at the port four cycles after the lane's request register held
    // it, and the lane's return and sample registers make it six.
    assert property (@(posedge clk) disable iff (!rst_n)
      !($past(req_valid[l] && !head_valid[l]) && !conflict) || served[l]);

    // Every pick returns exactly three cycles later and nothing else does,
    // so returns keep the buffer's order
    assert property (@(posedge clk) disable iff (!rst_n)
      rsp_valid[l] == $past(served[l], 3));

    // The bank reads the row of the word that was picked
    assert property (@(posedge clk) disable iff (!rst_n)
      !req_credit[l] || (read_en[select_bank_q[l]] &&
                         read_addr[select_bank_q[l]] == {$past(read_half), $past(head_row[l])}));
  end

endmodule
