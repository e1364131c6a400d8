// Acceleration-search engine top level
module accel_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] ts_data,
  input  logic        ts_valid,
  output logic        ts_ready,

  output logic [63:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic             core_rst_n;
  logic             fabric_rst_n;
  logic             core_in_reset_h;
  logic             fabric_rst_seen_n;
  logic             fabric_rst_echo_n;
  logic             held_rst_n;
  logic [3:0]       lane_rst_n;
  logic             sum_rst_n;

  // Sample banks
  logic [7:0]       bank_write_en;
  logic [5:0]       bank_write_addr;
  logic [63:0]      bank_write_data;
  logic [7:0]       bank_read_en;
  logic [7:0][5:0]  bank_read_addr;
  logic [7:0][63:0] bank_read_data;
  logic [1:0]       stored;
  logic [1:0]       release_half;
  logic             read_half;

  // Lanes
  logic             pass_start;
  logic [3:0][39:0] pass_coef;
  logic [3:0][27:0] pass_tag;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_loaded;
  logic [3:0]       lane_busy;
  logic [3:0]       clamp_pulse;
  logic [3:0]       req_valid;
  logic [3:0][7:0]  req_word;
  logic [3:0]       req_credit;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_data;
  logic             twd_valid;
  logic [7:0]       twd_addr;
  logic [63:0]      twd_data;
  logic [3:0]       lane_spec_valid;
  logic [3:0][63:0] lane_spec_data;
  logic [3:0][27:0] lane_spec_tag;
  logic [3:0]       lane_spec_credit;
  logic [3:0][7:0]  lane_scan_out;

  // Summing partition
  logic [3:0]       sum_spec_valid;
  logic [3:0][63:0] sum_spec_data;
  logic [3:0][27:0] sum_spec_tag;
  logic [3:0]       sum_spec_credit;
  logic             set_valid;
  logic             set_copy;
  logic [71:0]      set_thresh;
  logic [47:0]      set_scale;
  logic             seg_done;
  logic             seg_done_copy;
  logic             sum_cand_valid;
  logic [63:0]      sum_cand_data;
  logic             sum_cand_credit;
  logic             sum_busy;
  logic [7:0]       sum_scan_out;

  // Settings and status
  logic             enable_applied;
  logic [9:0]       passes_applied;
  logic [47:0]      scale_applied;
  logic [71:0]      thresh_applied;
  logic [3:0][39:0] a0_applied;
  logic [3:0][39:0] step_applied;
  logic             engine_idle;
  logic [15:0]      segments_done;
  logic [31:0]      clamps;

  logic             launch_settings;
  logic             launch_twiddle;
  logic             resend_allow;
  logic             status_busy;
  logic             held_enable;
  logic [9:0]       held_passes;
  logic [47:0]      held_scale;
  logic [71:0]      held_thresh;
  logic [3:0][39:0] held_a0;
  logic [3:0][39:0] held_step;
  logic [7:0]       held_twiddle_addr;
  logic [63:0]      held_twiddle_data;
  logic             status_idle;
  logic             status_enable;
  logic [15:0]      status_segments;
  logic [31:0]      status_clamps;

  reset_ctrl u_resets (
    .clk               (clk),
    .hclk              (hclk),
    .rst_n             (rst_n),
    .hresetn           (hresetn),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .core_in_reset_h   (core_in_reset_h),
    .fabric_rst_seen_n (fabric_rst_seen_n),
    .fabric_rst_echo_n (fabric_rst_echo_n),
    .held_rst_n        (held_rst_n),
    .lane_rst_n        (lane_rst_n),
    .sum_rst_n         (sum_rst_n)
  );

  // Ingest and sample banks
  ts_ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ts_data      (ts_data),
    .ts_valid     (ts_valid),
    .ts_ready     (ts_ready),
    .write_en     (bank_write_en),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data),
    .stored       (stored),
    .release_half (release_half)
  );

  sram_2p_64x64 u_bank0 (
    .clk        (clk),
    .read_en    (bank_read_en[0]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank_read_data[0]),
    .write_en   (bank_write_en[0]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  sram_2p_64x64 u_bank1 (
    .clk        (clk),
    .read_en    (bank_read_en[1]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank_read_data[1]),
    .write_en   (bank_write_en[1]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  sram_2p_64x64 u_bank2 (
    .clk        (clk),
    .read_en    (bank_read_en[2]),
    .read_addr  (bank_read_addr[2]),
    .read_data  (bank_read_data[2]),
    .write_en   (bank_write_en[2]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  sram_2p_64x64 u_bank3 (
    .clk        (clk),
    .read_en    (bank_read_en[3]),
    .read_addr  (bank_read_addr[3]),
    .read_data  (bank_read_data[3]),
    .write_en   (bank_write_en[3]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  sram_2p_64x64 u_bank4 (
    .clk        (clk),
    .read_en    (bank_read_en[4]),
    .read_addr  (bank_read_addr[4]),
    .read_data  (bank_read_data[4]),
    .write_en   (bank_write_en[4]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  sram_2p_64x64 u_bank5 (
    .clk        (clk),
    .read_en    (bank_read_en[5]),
    .read_addr  (bank_read_addr[5]),
    .read_data  (bank_read_data[5]),
    .write_en   (bank_write_en[5]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  sram_2p_64x64 u_bank6 (
    .clk        (clk),
    .read_en    (bank_read_en[6]),
    .read_addr  (bank_read_addr[6]),
    .read_data  (bank_read_data[6]),
    .write_en   (bank_write_en[6]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  sram_2p_64x64 u_bank7 (
    .clk        (clk),
    .read_en    (bank_read_en[7]),
    .read_addr  (bank_read_addr[7]),
    .read_data  (bank_read_data[7]),
    .write_en   (bank_write_en[7]),
    .write_addr (bank_write_addr),
    .write_data (bank_write_data)
  );

  gather_xbar u_gather (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .read_half  (read_half),
    .req_valid  (req_valid),
    .req_word   (req_word),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .read_en    (bank_read_en),
    .read_addr  (bank_read_addr),
    .read_data  (bank_read_data)
  );

  // Pass control
  engine_ctrl u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable_applied (enable_applied),
    .passes_applied (passes_applied),
    .scale_applied  (scale_applied),
    .thresh_applied (thresh_applied),
    .a0_applied     (a0_applied),
    .step_applied   (step_applied),
    .stored         (stored),
    .release_half   (release_half),
    .read_half      (read_half),
    .pass_start     (pass_start),
    .pass_coef      (pass_coef),
    .pass_tag       (pass_tag),
    .lane_ready     (lane_ready),
    .lane_loaded    (lane_loaded),
    .lane_busy      (lane_busy),
    .clamp_pulse    (clamp_pulse),
    .set_valid      (set_valid),
    .set_copy       (set_copy),
    .set_thresh     (set_thresh),
    .set_scale      (set_scale),
    .seg_done       (seg_done),
    .seg_done_copy  (seg_done_copy),
    .sum_busy       (sum_busy),
    .spec_in_flight (sum_spec_valid != 4'd0),
    .engine_idle    (engine_idle),
    .segments_done  (segments_done),
    .clamps         (clamps)
  );

  // Lane partitions, scan chains 0 to 7 run through them in order
  accel_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (lane_scan_out[0]),
    .pass_start  (pass_start),
    .pass_coef   (pass_coef[0]),
    .pass_tag    (pass_tag[0]),
    .lane_ready  (lane_ready[0]),
    .lane_loaded (lane_loaded[0]),
    .lane_busy   (lane_busy[0]),
    .clamp_pulse (clamp_pulse[0]),
    .req_valid   (req_valid[0]),
    .req_word    (req_word[0]),
    .req_credit  (req_credit[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_data    (rsp_data[0]),
    .twd_valid   (twd_valid),
    .twd_addr    (twd_addr),
    .twd_data    (twd_data),
    .spec_valid  (lane_spec_valid[0]),
    .spec_data   (lane_spec_data[0]),
    .spec_tag    (lane_spec_tag[0]),
    .spec_credit (lane_spec_credit[0])
  );

  accel_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_out[0]),
    .scan_out    (lane_scan_out[1]),
    .pass_start  (pass_start),
    .pass_coef   (pass_coef[1]),
    .pass_tag    (pass_tag[1]),
    .lane_ready  (lane_ready[1]),
    .lane_loaded (lane_loaded[1]),
    .lane_busy   (lane_busy[1]),
    .clamp_pulse (clamp_pulse[1]),
    .req_valid   (req_valid[1]),
    .req_word    (req_word[1]),
    .req_credit  (req_credit[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_data    (rsp_data[1]),
    .twd_valid   (twd_valid),
    .twd_addr    (twd_addr),
    .twd_data    (twd_data),
    .spec_valid  (lane_spec_valid[1]),
    .spec_data   (lane_spec_data[1]),
    .spec_tag    (lane_spec_tag[1]),
    .spec_credit (lane_spec_credit[1])
  );

  accel_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_out[1]),
    .scan_out    (lane_scan_out[2]),
    .pass_start  (pass_start),
    .pass_coef   (pass_coef[2]),
    .pass_tag    (pass_tag[2]),
    .lane_ready  (lane_ready[2]),
    .lane_loaded (lane_loaded[2]),
    .lane_busy   (lane_busy[2]),
    .clamp_pulse (clamp_pulse[2]),
    .req_valid   (req_valid[2]),
    .req_word    (req_word[2]),
    .req_credit  (req_credit[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_data    (rsp_data[2]),
    .twd_valid   (twd_valid),
    .twd_addr    (twd_addr),
    .twd_data    (twd_data),
    .spec_valid  (lane_spec_valid[2]),
    .spec_data   (lane_spec_data[2]),
    .spec_tag    (lane_spec_tag[2]),
    .spec_credit (lane_spec_credit[2])
  );

  accel_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (lane_scan_out[2]),
    .scan_out    (lane_scan_out[3]),
    .pass_start  (pass_start),
    .pass_coef   (pass_coef[3]),
    .pass_tag    (pass_tag[3]),
    .lane_ready  (lane_ready[3]),
    .lane_loaded (lane_loaded[3]),
    .lane_busy   (lane_busy[3]),
    .clamp_pulse (clamp_pulse[3]),
    .req_valid   (req_valid[3]),
    .req_word    (req_word[3]),
    .req_credit  (req_credit[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_data    (rsp_data[3]),
    .twd_valid   (twd_valid),
    .twd_addr    (twd_addr),
    .twd_data    (twd_data),
    .spec_valid  (lane_spec_valid[3]),
    .spec_data   (lane_spec_data[3]),
    .spec_tag    (lane_spec_tag[3]),
    .spec_credit (lane_spec_credit[3])
  );

  // Spectrum and credit registers between the lanes and u_sum
  spec_stage u_spec_stage0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_spec_valid  (lane_spec_valid[0]),
    .lane_spec_data   (lane_spec_data[0]),
    .lane_spec_tag    (lane_spec_tag[0]),
    .lane_spec_credit (lane_spec_credit[0]),
    .sum_spec_valid   (sum_spec_valid[0]),
    .sum_spec_data    (sum_spec_data[0]),
    .sum_spec_tag     (sum_spec_tag[0]),
    .sum_spec_credit  (sum_spec_credit[0])
  );

  spec_stage u_spec_stage1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_spec_valid  (lane_spec_valid[1]),
    .lane_spec_data   (lane_spec_data[1]),
    .lane_spec_tag    (lane_spec_tag[1]),
    .lane_spec_credit (lane_spec_credit[1]),
    .sum_spec_valid   (sum_spec_valid[1]),
    .sum_spec_data    (sum_spec_data[1]),
    .sum_spec_tag     (sum_spec_tag[1]),
    .sum_spec_credit  (sum_spec_credit[1])
  );

  spec_stage u_spec_stage2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_spec_valid  (lane_spec_valid[2]),
    .lane_spec_data   (lane_spec_data[2]),
    .lane_spec_tag    (lane_spec_tag[2]),
    .lane_spec_credit (lane_spec_credit[2]),
    .sum_spec_valid   (sum_spec_valid[2]),
    .sum_spec_data    (sum_spec_data[2]),
    .sum_spec_tag     (sum_spec_tag[2]),
    .sum_spec_credit  (sum_spec_credit[2])
  );

  spec_stage u_spec_stage3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_spec_valid  (lane_spec_valid[3]),
    .lane_spec_data   (lane_spec_data[3]),
    .lane_spec_tag    (lane_spec_tag[3]),
    .lane_spec_credit (lane_spec_credit[3]),
    .sum_spec_valid   (sum_spec_valid[3]),
    .sum_spec_data    (sum_spec_data[3]),
    .sum_spec_tag     (sum_spec_tag[3]),
    .sum_spec_credit  (sum_spec_credit[3])
  );

  accel_sum u_sum (
    .clk           (clk),
    .rst_n         (sum_rst_n),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_out[3]),
    .scan_out      (sum_scan_out),
    .spec_valid    (sum_spec_valid),
    .spec_data     (sum_spec_data),
    .spec_tag      (sum_spec_tag),
    .spec_credit   (sum_spec_credit),
    .set_valid     (set_valid),
    .set_copy      (set_copy),
    .set_thresh    (set_thresh),
    .set_scale     (set_scale),
    .seg_done      (seg_done),
    .seg_done_copy (seg_done_copy),
    .cand_valid    (sum_cand_valid),
    .cand_data     (sum_cand_data),
    .cand_credit   (sum_cand_credit),
    .sum_busy      (sum_busy)
  );

  // Candidate output
  cand_out u_cand (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sum_cand_valid  (sum_cand_valid),
    .sum_cand_data   (sum_cand_data),
    .sum_cand_credit (sum_cand_credit),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .cand_ready      (cand_ready)
  );

  // Register slave and settings crossing
  ahb_regs u_regs (
    .hclk               (hclk),
    .fabric_rst_n       (fabric_rst_n),
    .held_rst_n         (held_rst_n),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .core_in_reset_h    (core_in_reset_h),
    .launch_settings    (launch_settings),
    .launch_twiddle     (launch_twiddle),
    .resend_allow       (resend_allow),
    .status_busy        (status_busy),
    .held_enable        (held_enable),
    .held_passes        (held_passes),
    .held_scale         (held_scale),
    .held_thresh        (held_thresh),
    .held_a0            (held_a0),
    .held_step          (held_step),
    .held_twiddle_addr  (held_twiddle_addr),
    .held_twiddle_data  (held_twiddle_data),
    .status_idle        (status_idle),
    .status_enable      (status_enable),
    .status_segments    (status_segments),
    .status_clamps      (status_clamps)
  );

  cfg_cdc u_cdc (
    .hclk               (hclk),
    .clk                (clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_rst_n         (core_rst_n),
    .core_in_reset_h    (core_in_reset_h),
    .fabric_rst_seen_n  (fabric_rst_seen_n),
    .fabric_rst_echo_n  (fabric_rst_echo_n),
    .held_rst_n         (held_rst_n),
    .scan_en            (scan_en),
    .launch_settings    (launch_settings),
    .launch_twiddle     (launch_twiddle),
    .resend_allow       (resend_allow),
    .status_busy        (status_busy),
    .held_enable        (held_enable),
    .held_passes        (held_passes),
    .held_scale         (held_scale),
    .held_thresh        (held_thresh),
    .held_a0            (held_a0),
    .held_step          (held_step),
    .held_twiddle_addr  (held_twiddle_addr),
    .held_twiddle_data  (held_twiddle_data),
    .status_idle        (status_idle),
    .status_enable      (status_enable),
    .status_segments    (status_segments),
    .status_clamps      (status_clamps),
    .engine_idle        (engine_idle),
    .segments_done      (segments_done),
    .clamps             (clamps),
    .enable_applied     (enable_applied),
    .passes_applied     (passes_applied),
    .scale_applied      (scale_applied),
    .thresh_applied     (thresh_applied),
    .a0_applied         (a0_applied),
    .step_applied       (step_applied),
    .twd_valid          (twd_valid),
    .twd_addr           (twd_addr),
    .twd_data           (twd_data)
  );

  // The flow stitches the top's own scan segments, and chain 8 is all hclk
  // registers, so only the partition chains are wired here
  assign scan_out = {1'b0, sum_scan_out};

endmodule
