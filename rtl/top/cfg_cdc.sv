// Settings and status crossing between hclk and clk. A message (the whole
// settings set or one twiddle word) is sent by flipping a request toggle, and
// the core takes the held data and flips its acknowledge, so the fabric must
// not change the held data until the acknowledge is back. Status returns by a
// second toggle handshake that repeats continuously. Either reset clears both
// sides' handshake state, and the end of a core reset sends the set again.
module cfg_cdc (
  input  logic             hclk,
  input  logic             clk,
  input  logic             fabric_rst_n,
  input  logic             core_rst_n,
  input  logic             core_in_reset_h,
  input  logic             fabric_rst_seen_n,
  input  logic             fabric_rst_echo_n,
  input  logic             held_rst_n,
  input  logic             scan_en,

  // Fabric side
  input  logic             launch_settings,
  input  logic             launch_twiddle,
  input  logic             resend_allow,
  output logic             status_busy,

  input  logic             held_enable,
  input  logic [9:0]       held_passes,
  input  logic [47:0]      held_scale,
  input  logic [71:0]      held_thresh,
  input  logic [3:0][39:0] held_a0,
  input  logic [3:0][39:0] held_step,
  input  logic [7:0]       held_twiddle_addr,
  input  logic [63:0]      held_twiddle_data,

  output logic             status_idle,
  output logic             status_enable,
  output logic [15:0]      status_segments,
  output logic [31:0]      status_clamps,

  // Core side
  input  logic             engine_idle,
  input  logic [15:0]      segments_done,
  input  logic [31:0]      clamps,

  output logic             enable_applied,
  output logic [9:0]       passes_applied,
  output logic [47:0]      scale_applied,
  output logic [71:0]      thresh_applied,
  output logic [3:0][39:0] a0_applied,
  output logic [3:0][39:0] step_applied,

  output logic             twd_valid,
  output logic [7:0]       twd_addr,
  output logic [63:0]      twd_data
);

  logic        handshake_rst_h_n;
  logic        handshake_rst_c_n;

  logic        request_toggle;
  logic        message_twiddle;
  logic        acknowledge_sync;
  logic        resend_pending;
  logic        launch_resend;
  logic        launch_any;
  logic        channel_busy;
  logic        resend_waiting;

  logic        request_sync;
  logic        acknowledge_toggle;
  logic        message_pending;
  logic        message_kind_twiddle;
  logic        apply_settings;
  logic        apply_twiddle;
  logic        settings_clk;
  logic        twiddle_clk;

  logic        status_toggle;
  logic        status_acknowledge_sync;
  logic [50:0] status_hold;
  logic        status_sync;
  logic        status_acknowledge;
  logic        status_request_seen;

  // Handshake resets, each domain's own reset or the other one's
  assign handshake_rst_h_n = fabric_rst_n & !core_in_reset_h;
  assign handshake_rst_c_n = core_rst_n & fabric_rst_seen_n;

  // Settings request, fabric side. Like a write, the resend waits for the
  // status update of the message before it, so the toggle copied into STATUS
  // is never a whole message behind.
  assign launch_resend = resend_pending && !core_in_reset_h && fabric_rst_n && fabric_rst_echo_n &&
                         resend_allow && !channel_busy && (request_toggle == status_request_seen);
  assign launch_any    = launch_settings || launch_twiddle || launch_resend;

  always_ff @(posedge hclk) begin
    if (!handshake_rst_h_n) begin
      request_toggle <= 1'b0;
    end else if (launch_any) begin
      request_toggle <= !request_toggle;
    end
  end

  // The message kind is held data like the settings: a fabric reset clears it
  // only through held_rst_n, and a core reset only once the core is in reset.
  always_ff @(posedge hclk) begin
    if (core_in_reset_h || !held_rst_n) begin
      message_twiddle <= 1'b0;
    end else if (launch_any) begin
      message_twiddle <= launch_twiddle;
    end
  end

  // The request is kept through a fabric reset, because a core that left
  // reset during it still needs its settings.
  always_ff @(posedge hclk) begin
    if (core_in_reset_h) begin
      resend_pending <= 1'b1;
    end else if (launch_settings || launch_resend) begin
      resend_pending <= 1'b0;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_h_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign channel_busy   = (request_toggle != acknowledge_sync);
  assign resend_waiting = resend_pending && !core_in_reset_h;

  // STATUS.BUSY stays set until a status update taken after the core applied
  // the last message has arrived, so STATUS read with BUSY clear is never
  // older than the settings and twiddle words sent before. After a fabric
  // reset it also stays set until the core has seen the reset end, so that no
  // message is sent that the held-data reset of a fabric reset could still
  // meet in flight.
  assign status_busy = resend_waiting || channel_busy || (request_toggle != status_request_seen) ||
                       !fabric_rst_echo_n;

  assert property (@(posedge hclk) disable iff (!handshake_rst_h_n)
    !(launch_settings || launch_twiddle) || (!channel_busy && !(launch_settings && launch_twiddle)));

  // Settings request, core side
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_c_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign apply_settings = message_pending && !message_kind_twiddle;
  assign apply_twiddle  = message_pending && message_kind_twiddle;

  always_ff @(posedge clk) begin
    if (!handshake_rst_c_n) begin
      message_pending      <= 1'b0;
      message_kind_twiddle <= 1'b0;
      acknowledge_toggle   <= 1'b0;
    end else if (message_pending) begin
      message_pending    <= 1'b0;
      acknowledge_toggle <= request_sync;
    end else if (request_sync != acknowledge_toggle) begin
      message_pending      <= 1'b1;
      message_kind_twiddle <= message_twiddle;
    end
  end

  // Applied settings
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable_applied <= 1'b0;
      passes_applied <= 10'd1;
    end else if (apply_settings) begin
      enable_applied <= held_enable;
      passes_applied <= held_passes;
    end
  end

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (apply_settings),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    scale_applied  <= held_scale;
    thresh_applied <= held_thresh;
    a0_applied     <= held_a0;
    step_applied   <= held_step;
  end

  // Twiddle broadcast
  clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (apply_twiddle),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    twd_addr <= held_twiddle_addr;
    twd_data <= held_twiddle_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      twd_valid <= 1'b0;
    end else begin
      twd_valid <= apply_twiddle;
    end
  end

  // Status, core side
  sync_2ff u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (handshake_rst_c_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (handshake_rst_c_n && status_acknowledge_sync == status_toggle) begin
      status_hold <= {acknowledge_toggle, engine_idle, enable_applied, segments_done, clamps};
    end
    if (!handshake_rst_c_n) begin
      status_toggle <= 1'b0;
    end else if (status_acknowledge_sync == status_toggle) begin
      status_toggle <= !status_toggle;
    end
  end

  // Status, fabric side
  sync_2ff u_status_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_h_n),
    .d     (status_toggle),
    .q     (status_sync)
  );

  always_ff @(posedge hclk) begin
    if (!handshake_rst_h_n) begin
      status_acknowledge  <= 1'b0;
      status_request_seen <= 1'b0;
      status_idle         <= 1'b0;
      status_enable       <= 1'b0;
      status_segments     <= 16'd0;
      status_clamps       <= 32'd0;
    end else if (status_sync != status_acknowledge) begin
      status_acknowledge <= status_sync;
      {status_request_seen, status_idle, status_enable, status_segments, status_clamps} <= status_hold;
    end
  end

endmodule
