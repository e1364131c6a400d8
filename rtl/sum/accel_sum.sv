// Summing partition. Each lane's spectra land in that lane's two buffers, and harm_sum
// reads them in (pass, lane) order and offers up to four harmonic sums a cycle. The
// sums are normalized, thresholded and pre-filtered, queued, and inserted into a
// 32-entry list, and a full queue stops the whole sum pipeline. Once the four last-pass
// spectra of a segment have drained into the list, it is sent and the next segment goes on.
module accel_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [3:0]   spec_valid,
  input  logic [255:0] spec_data,
  input  logic [111:0] spec_tag,
  output logic [3:0]   spec_credit,

  input  logic         set_valid,
  input  logic         set_copy,
  input  logic [71:0]  set_thresh,
  input  logic [47:0]  set_scale,

  output logic         seg_done,
  output logic         seg_done_copy,
  output logic         cand_valid,
  output logic [63:0]  cand_data,
  input  logic         cand_credit,

  output logic         sum_busy
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Input registers
  logic         rst_n_q;
  logic [3:0]   spec_valid_q;
  logic [255:0] spec_data_q;
  logic [111:0] spec_tag_q;
  logic         set_valid_q;
  logic         set_copy_q;
  logic [71:0]  set_thresh_q;
  logic [47:0]  set_scale_q;
  logic         cand_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n;
    spec_data_q  <= spec_data;
    spec_tag_q   <= spec_tag;
    set_copy_q   <= set_copy;
    set_thresh_q <= set_thresh;
    set_scale_q  <= set_scale;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      spec_valid_q  <= '0;
      set_valid_q   <= 1'b0;
      cand_credit_q <= 1'b0;
    end else begin
      spec_valid_q  <= spec_valid;
      set_valid_q   <= set_valid;
      cand_credit_q <= cand_credit;
    end
  end

  // Settings copies
  logic [1:0][71:0] thresh;
  logic [1:0][47:0] scale;

  sum_settings u_settings (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .load        (set_valid_q),
    .load_copy   (set_copy_q),
    .load_thresh (set_thresh_q),
    .load_scale  (set_scale_q),
    .thresh      (thresh),
    .scale       (scale)
  );

  // Spectrum buffers
  logic [3:0]       spectrum_full;
  logic [3:0][27:0] spectrum_tag;
  logic             read_en;
  logic [1:0]       read_lane;
  logic [7:0]       read_addr;
  logic [63:0]      read_data;
  logic             release_en;
  logic [1:0]       release_lane;
  logic             buffers_busy;

  spec_buffers u_buffers (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .write_valid  (spec_valid_q),
    .write_data   (spec_data_q),
    .write_tag    (spec_tag_q),
    .full         (spectrum_full),
    .tag          (spectrum_tag),
    .read_en      (read_en),
    .read_lane    (read_lane),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .release_en   (release_en),
    .release_lane (release_lane),
    .busy         (buffers_busy)
  );

  // Harmonic sums
  logic             advance;
  logic             segment_closed;
  logic [14:0]      segment;
  logic             list_sent;
  logic [3:0]       sum_valid;
  logic [3:0][17:0] sum_value;
  logic [7:0]       sum_word;
  logic [1:0]       sum_harmonic;
  logic [11:0]      sum_trial;
  logic [15:0]      sum_scale;
  logic [23:0]      sum_thresh;
  logic             harm_busy;
  logic             harm_empty;

  harm_sum u_harm_sum (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .advance        (advance),
    .spectrum_full  (spectrum_full),
    .spectrum_tag   (spectrum_tag),
    .read_en        (read_en),
    .read_lane      (read_lane),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .release_en     (release_en),
    .release_lane   (release_lane),
    .thresh         (thresh),
    .scale          (scale),
    .segment_closed (segment_closed),
    .segment        (segment),
    .list_sent      (list_sent),
    .sum_valid      (sum_valid),
    .sum_value      (sum_value),
    .sum_word       (sum_word),
    .sum_harmonic   (sum_harmonic),
    .sum_trial      (sum_trial),
    .sum_scale      (sum_scale),
    .sum_thresh     (sum_thresh),
    .busy           (harm_busy),
    .pipeline_empty (harm_empty)
  );

  // Normalization and threshold
  logic [3:0]       kept_valid;
  logic [3:0][23:0] kept_power;
  logic [7:0]       kept_word;
  logic [1:0]       kept_harmonic;
  logic [11:0]      kept_trial;
  logic             norm_empty;

  norm_thresh u_norm_thresh (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .advance       (advance),
    .sum_valid     (sum_valid),
    .sum_value     (sum_value),
    .sum_word      (sum_word),
    .sum_harmonic  (sum_harmonic),
    .sum_trial     (sum_trial),
    .sum_scale     (sum_scale),
    .sum_thresh    (sum_thresh),
    .kept_valid    (kept_valid),
    .kept_power    (kept_power),
    .kept_word     (kept_word),
    .kept_harmonic (kept_harmonic),
    .kept_trial    (kept_trial),
    .empty         (norm_empty)
  );

  // Pre-filter
  logic             last_valid;
  logic [47:0]      last_entry;
  logic [3:0]       filter_valid;
  logic [3:0][45:0] filter_entry;
  logic             filter_empty;

  topk_filter u_filter (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .advance       (advance),
    .kept_valid    (kept_valid),
    .kept_power    (kept_power),
    .kept_word     (kept_word),
    .kept_harmonic (kept_harmonic),
    .kept_trial    (kept_trial),
    .last_valid    (last_valid),
    .last_entry    (last_entry),
    .push_valid    (filter_valid),
    .push_entry    (filter_entry),
    .empty         (filter_empty)
  );

  // Candidate queue
  logic        head_ready;
  logic [47:0] queue_entry;
  logic        queue_empty;

  topk_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .push_valid (filter_valid & {4{advance}}),
    .push_entry (filter_entry),
    .head_valid (head_ready),
    .head_entry (queue_entry),
    .pop        (head_ready),
    .room       (advance),
    .empty      (queue_empty)
  );

  // Candidate list
  logic        shift;
  logic        head_valid;
  logic [47:0] head_entry;
  logic        second_valid;
  logic        insert_pending;

  topk_list u_list (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .insert_valid (head_ready),
    .insert_entry (queue_entry),
    .shift        (shift),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .second_valid (second_valid),
    .last_valid   (last_valid),
    .last_entry   (last_entry),
    .pending      (insert_pending)
  );

  // Segment end
  logic drained;
  logic emit_busy;

  assign drained = harm_empty && norm_empty && filter_empty && queue_empty && !insert_pending;

  cand_emit u_emit (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .start         (segment_closed && drained),
    .segment       (segment),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .second_valid  (second_valid),
    .shift         (shift),
    .list_sent     (list_sent),
    .credit_return (cand_credit_q),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .seg_done      (seg_done),
    .seg_done_copy (seg_done_copy),
    .busy          (emit_busy)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      spec_credit <= '0;
      sum_busy    <= 1'b0;
    end else begin
      spec_credit <= {4{release_en}} & (4'b0001 << release_lane);
      sum_busy    <= buffers_busy || harm_busy || !drained || emit_busy;
    end
  end

endmodule
