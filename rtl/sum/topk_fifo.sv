// Queue between the pre-filter and the list: one two-entry FIFO per sum slot and one pop
// a cycle. The list does not depend on the order of insertion, so the slots are not
// merged in arrival order.
module topk_fifo (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       push_valid,
  input  logic [3:0][45:0] push_entry,

  output logic             head_valid,
  output logic [47:0]      head_entry,
  input  logic             pop,

  output logic             room,
  output logic             empty
);

  logic [3:0][1:0][45:0] entries;
  logic [3:0]            slot_valid;
  logic [3:0]            slot_full;
  logic [3:0][45:0]      slot_head;
  logic [45:0]           head_payload;
  logic [1:0]            head_slot;
  logic [3:0]            slot_room;
  logic [3:0]            pop_choice;
  logic [3:0]            slot_pop;

  // Pop select, full slots first because a full slot stops the pipeline
  assign pop_choice = (slot_full != 4'b0000) ? slot_full : slot_valid;

  assign slot_pop[0] = pop && pop_choice[0];
  assign slot_pop[1] = pop && pop_choice[1] && !pop_choice[0];
  assign slot_pop[2] = pop && pop_choice[2] && pop_choice[1:0] == 2'b00;
  assign slot_pop[3] = pop && pop_choice[3] && pop_choice[2:0] == 3'b000;

  always_comb begin
    head_payload = slot_head[3];
    head_slot    = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (pop_choice[slot]) begin
        head_payload = slot_head[slot];
        head_slot    = 2'(slot);
      end
    end
  end

  assign head_entry = {head_payload[45:14], head_slot, head_payload[13:0]};

  assign head_valid = slot_valid != 4'b0000;
  assign empty      = !head_valid;

  // Slot FIFOs
  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    logic             write_pointer;
    logic             read_pointer;
    logic [1:0]       count;
    logic [1:0]       count_next;

    assign count_next = count + {1'b0, push_valid[slot]} - {1'b0, slot_pop[slot]};

    always_ff @(posedge clk) begin
      if (push_valid[slot]) begin
        entries[slot][write_pointer] <= push_entry[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer   <= 1'b0;
        read_pointer    <= 1'b0;
        count           <= '0;
        slot_room[slot] <= 1'b1;
      end else begin
        write_pointer   <= write_pointer ^ push_valid[slot];
        read_pointer    <= read_pointer ^ slot_pop[slot];
        count           <= count_next;
        slot_room[slot] <= count_next != 2'd2;
      end
    end

    assign slot_valid[slot] = count != 2'd0;
    assign slot_full[slot]  = count == 2'd2;
    assign slot_head[slot]  = entries[slot][read_pointer];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push_valid[slot] && count == 2'd2));
      end
    end
  end

  // Room drives the pipeline enable, so it is formed from flops alone. It asks for a
  // free entry in every slot whether or not the last stage holds a push.
  assign room = slot_room == 4'b1111;

endmodule
