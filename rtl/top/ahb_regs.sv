// AHB-Lite register slave on hclk. Reads take one wait state, and writes take
// one to register hwdata before they finish with OKAY, a two-cycle ERROR, or
// more wait states while the settings crossing is busy. The next hreadyout and
// hresp are decoded from the raw bus pins, so IDLE transfers see no wait state.
module ahb_regs (
  input  logic             hclk,
  input  logic             fabric_rst_n,
  input  logic             held_rst_n,
  input  logic             scan_en,

  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic             hready,
  input  logic [31:0]      hwdata,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,

  input  logic             core_in_reset_h,

  output logic             launch_settings,
  output logic             launch_twiddle,
  output logic             resend_allow,
  input  logic             status_busy,

  output logic             held_enable,
  output logic [9:0]       held_passes,
  output logic [47:0]      held_scale,
  output logic [71:0]      held_thresh,
  output logic [3:0][39:0] held_a0,
  output logic [3:0][39:0] held_step,
  output logic [7:0]       held_twiddle_addr,
  output logic [63:0]      held_twiddle_data,

  input  logic             status_idle,
  input  logic             status_enable,
  input  logic [15:0]      status_segments,
  input  logic [31:0]      status_clamps
);

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    READ,
    WRITE_FIRST,
    WRITE_WAIT,
    COMMIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // Word offsets
  localparam logic [9:0] CTRL    = 10'h000;
  localparam logic [9:0] APPLY   = 10'h001;
  localparam logic [9:0] STATUS  = 10'h002;
  localparam logic [9:0] CLAMPS  = 10'h003;
  localparam logic [9:0] PASSES  = 10'h004;
  localparam logic [9:0] SCALE1  = 10'h005;
  localparam logic [9:0] SCALE2  = 10'h006;
  localparam logic [9:0] SCALE4  = 10'h007;
  localparam logic [9:0] THRESH1 = 10'h008;
  localparam logic [9:0] THRESH2 = 10'h009;
  localparam logic [9:0] THRESH4 = 10'h00A;

  // Encoding kept as written, because the equivalence check cannot pair
  // re-encoded state bits once scan is stitched
  (* fsm_encoding = "none" *)
  state_t      state;
  state_t      next_state;
  state_t      start_state;
  logic [9:0]  addr_q;
  logic        write_q;
  logic        size_ok_q;
  logic [1:0]  recent_accept;
  logic [31:0] hwdata_q;

  logic        accept;
  logic        size_ok;
  logic        core_channel;
  logic        core_channel_q;
  logic        target_settings;
  logic        target_engine;
  logic        target_lane;
  logic        target_apply;
  logic        target_passes;
  logic        target_twiddle;
  logic        target_twiddle_high;
  logic        waits_on_busy;
  logic        error_now;
  logic        error_later;
  logic        twiddle_refused;
  logic        write_now;
  logic [31:0] read_value;
  logic [39:0] lane_a0;
  logic [39:0] lane_step;

  logic        ctrl_enable;
  logic [9:0]  passes;
  logic [2:0][15:0] scale;
  logic [2:0][23:0] thresh;
  logic [3:0][39:0] a0;
  logic [3:0][39:0] step;
  logic [31:0] twiddle_low;
  logic [31:0] twiddle_high;
  logic [7:0]  twiddle_addr;

  logic        engine_clk;
  logic [3:0]  lane_clk;
  logic        twiddle_clk;

  // Address phase. One that falls in the release cycles of the internal
  // reset is held with wait states and served once that reset has ended,
  // because the master may leave reset a few cycles before we do.
  assign accept       = hsel && htrans[1] && hready;
  assign size_ok      = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign core_channel = haddr[11] || (haddr[11:2] == APPLY);

  always_ff @(posedge hclk) begin
    if (accept) begin
      addr_q    <= haddr[11:2];
      write_q   <= hwrite;
      size_ok_q <= size_ok;
    end
  end

  // Address phases accepted at the last two edges. A transfer captured in
  // reset is held while one of them was accepted, which covers the two or
  // three edges that the internal reset outlasts the pin. The history is
  // loaded at every edge, reset or not, so it is known two edges after
  // power-up, before the synchronized reset reaches the data phase, and a
  // power-up HOLD ends at the first edge that sees the reset.
  always_ff @(posedge hclk) begin
    recent_accept <= {recent_accept[0], accept};
  end

  // Targets of the transfer in its data phase
  assign core_channel_q      = addr_q[9] || (addr_q == APPLY);
  assign target_engine       = (addr_q == CTRL) || (addr_q >= PASSES && addr_q <= THRESH4);
  assign target_lane         = (addr_q[9:4] == 6'h01);
  assign target_settings     = target_engine || target_lane;
  assign target_apply        = (addr_q == APPLY);
  assign target_passes       = (addr_q == PASSES);
  assign target_twiddle      = addr_q[9];
  assign target_twiddle_high = addr_q[9] && addr_q[0];

  // Writes that change held data or use the crossing wait while STATUS.BUSY
  // is set, and the ERROR checks are made when the wait ends. The twiddle
  // check needs a STATUS that has seen every earlier message, which BUSY
  // guarantees once it is clear.
  assign waits_on_busy   = target_settings || target_apply || target_twiddle;
  assign twiddle_refused = target_twiddle && !(status_idle && !status_enable);
  assign error_now       = twiddle_refused || (target_passes && hwdata[9:0] == 10'd0);
  assign error_later     = twiddle_refused || (target_passes && hwdata_q[9:0] == 10'd0);

  // First data-phase state of a new transfer
  always_comb begin
    if (!size_ok) begin
      start_state = ERROR_FIRST;
    end else if (hwrite && core_channel && core_in_reset_h) begin
      start_state = ERROR_FIRST;
    end else if (hwrite) begin
      start_state = WRITE_FIRST;
    end else begin
      start_state = READ;
    end
  end

  // Data phase
  always_comb begin
    next_state = state;

    if (!fabric_rst_n) begin
      if (accept) begin
        next_state = HOLD;
      end else if (state == HOLD && recent_accept != 2'd0) begin
        next_state = HOLD;
      end else begin
        next_state = IDLE;
      end
    end else begin
      case (state)
        IDLE, COMMIT, ERROR_SECOND: begin
          if (accept) begin
            next_state = start_state;
          end else begin
            next_state = IDLE;
          end
        end
        HOLD: begin
          if (!size_ok_q) begin
            next_state = ERROR_FIRST;
          end else if (write_q && core_channel_q && core_in_reset_h) begin
            next_state = ERROR_FIRST;
          end else if (write_q) begin
            next_state = WRITE_FIRST;
          end else begin
            next_state = READ;
          end
        end
        READ: begin
          next_state = IDLE;
        end
        WRITE_FIRST: begin
          if (core_channel_q && core_in_reset_h) begin
            next_state = ERROR_FIRST;
          end else if (waits_on_busy && status_busy) begin
            next_state = WRITE_WAIT;
          end else if (error_now) begin
            next_state = ERROR_FIRST;
          end else begin
            next_state = COMMIT;
          end
        end
        WRITE_WAIT: begin
          if (core_channel_q && core_in_reset_h) begin
            next_state = ERROR_FIRST;
          end else if (status_busy) begin
            next_state = WRITE_WAIT;
          end else if (error_later) begin
            next_state = ERROR_FIRST;
          end else begin
            next_state = COMMIT;
          end
        end
        ERROR_FIRST: begin
          next_state = ERROR_SECOND;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    state     <= next_state;
    hreadyout <= (next_state == IDLE) || (next_state == COMMIT) || (next_state == ERROR_SECOND);
    hresp     <= (next_state == ERROR_FIRST) || (next_state == ERROR_SECOND);
  end

  // Write data and read data
  always_ff @(posedge hclk) begin
    if (state == WRITE_FIRST) begin
      hwdata_q <= hwdata;
    end
    if (!fabric_rst_n) begin
      hrdata <= 32'd0;
    end else if (state == READ) begin
      hrdata <= read_value;
    end
  end

  assign lane_a0   = a0[addr_q[3:2]];
  assign lane_step = step[addr_q[3:2]];

  always_comb begin
    read_value = 32'd0;
    if (target_lane) begin
      case (addr_q[1:0])
        2'd0: read_value = lane_a0[31:0];
        2'd1: read_value = {24'd0, lane_a0[39:32]};
        2'd2: read_value = lane_step[31:0];
        2'd3: read_value = {24'd0, lane_step[39:32]};
      endcase
    end else begin
      case (addr_q)
        CTRL:    read_value = {31'd0, ctrl_enable};
        STATUS:  read_value = {status_segments, 12'd0, status_enable, status_idle, core_in_reset_h,
                               status_busy};
        CLAMPS:  read_value = status_clamps;
        PASSES:  read_value = {22'd0, passes};
        SCALE1:  read_value = {16'd0, scale[0]};
        SCALE2:  read_value = {16'd0, scale[1]};
        SCALE4:  read_value = {16'd0, scale[2]};
        THRESH1: read_value = {8'd0, thresh[0]};
        THRESH2: read_value = {8'd0, thresh[1]};
        THRESH4: read_value = {8'd0, thresh[2]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Settings channel
  assign write_now       = (state == COMMIT) && write_q && fabric_rst_n;
  assign launch_settings = write_now && target_apply && hwdata_q[0];
  assign launch_twiddle  = write_now && target_twiddle_high;
  assign resend_allow    = (state != COMMIT);

  // Engine settings. These registers, the lane registers and the twiddle
  // registers are the crossing's held data, so a fabric reset returns them to
  // their reset values only through held_rst_n, once the core can no longer
  // take a message sent before the reset.
  clock_gate u_engine_gate (
    .clk         (hclk),
    .enable      ((write_now && target_engine) || !held_rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!held_rst_n) begin
      ctrl_enable <= 1'b0;
      passes      <= 10'd1;
      scale       <= {3{16'h0100}};
      thresh      <= '0;
    end else begin
      case (addr_q)
        CTRL:    ctrl_enable <= hwdata_q[0];
        PASSES:  passes      <= hwdata_q[9:0];
        SCALE1:  scale[0]    <= hwdata_q[15:0];
        SCALE2:  scale[1]    <= hwdata_q[15:0];
        SCALE4:  scale[2]    <= hwdata_q[15:0];
        THRESH1: thresh[0]   <= hwdata_q[23:0];
        THRESH2: thresh[1]   <= hwdata_q[23:0];
        THRESH4: thresh[2]   <= hwdata_q[23:0];
        default: ;
      endcase
    end
  end

  // Lane settings
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [39:0] a0_q;
    logic [39:0] step_q;

    clock_gate u_lane_gate (
      .clk         (hclk),
      .enable      ((write_now && target_lane && addr_q[3:2] == 2'(l)) || !held_rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    always_ff @(posedge lane_clk[l]) begin
      if (!held_rst_n) begin
        a0_q   <= 40'd0;
        step_q <= 40'd0;
      end else begin
        case (addr_q[1:0])
          2'd0: a0_q[31:0]    <= hwdata_q;
          2'd1: a0_q[39:32]   <= hwdata_q[7:0];
          2'd2: step_q[31:0]  <= hwdata_q;
          2'd3: step_q[39:32] <= hwdata_q[7:0];
        endcase
      end
    end

    assign a0[l]   = a0_q;
    assign step[l] = step_q;
  end

  // Twiddle word, held until the next TWD_HI write. The low half is the TWD_LO
  // staging register, with reset value 0.
  clock_gate u_twiddle_gate (
    .clk         (hclk),
    .enable      ((write_now && target_twiddle) || !held_rst_n),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    if (!held_rst_n) begin
      twiddle_low <= 32'd0;
    end else if (target_twiddle_high) begin
      twiddle_high <= hwdata_q;
      twiddle_addr <= addr_q[8:1];
    end else begin
      twiddle_low <= hwdata_q;
    end
  end

  // Held data of the crossing
  assign held_enable       = ctrl_enable;
  assign held_passes       = passes;
  assign held_scale        = {scale[2], scale[1], scale[0]};
  assign held_thresh       = {thresh[2], thresh[1], thresh[0]};
  assign held_a0           = a0;
  assign held_step         = step;
  assign held_twiddle_addr = twiddle_addr;
  assign held_twiddle_data = {twiddle_high, twiddle_low};

endmodule
