// Reset synchronizers for both domains and the registered partition resets
module reset_ctrl (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  output logic       core_rst_n,
  output logic       fabric_rst_n,
  output logic       core_in_reset_h,
  output logic       fabric_rst_seen_n,
  output logic       fabric_rst_echo_n,
  output logic       held_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       sum_rst_n
);

  logic core_rst_seen_n;

  // Pin synchronizers
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .rst_n       (fabric_rst_n)
  );

  // Each reset seen from the other domain. Neither copy is cleared by the
  // reset of the domain it runs in, because a fabric reset alone must not
  // look like a core reset to the settings crossing, and the other way round.
  sync_2ff u_core_reset_to_hclk (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_seen_n)
  );

  sync_2ff u_fabric_reset_to_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_rst_seen_n)
  );

  assign core_in_reset_h = !core_rst_seen_n;

  // The fabric reset as the core has seen it, back in hclk. It falls only after
  // the core's side of the settings handshake has been cleared for the fabric
  // reset, and rises only after the core has seen that reset end.
  sync_2ff u_fabric_reset_echo (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (fabric_rst_seen_n),
    .q     (fabric_rst_echo_n)
  );

  // Reset of the data that the crossing holds for the core: only once the core
  // can no longer take a message sent before the fabric reset. With the minimum
  // hresetn length it acts while the fabric reset is still asserted.
  assign held_rst_n = fabric_rst_n | fabric_rst_echo_n;

  // Partition resets, one register each on that partition's clock branch.
  // They are kept apart on purpose, so synthesis must not merge them.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic lane_rst_q;

    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_q <= core_rst_n;
    end

    assign lane_rst_n[l] = lane_rst_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sum_rst_n <= core_rst_n;
  end

endmodule
