// Two-flop synchronizer for the crossing simulation, in place of the RTL one.
// An instance named in +late_sync (a comma-separated list of parts of its
// path, or "all") takes every change of d one edge late, as a first stage that
// goes metastable and resolves to the old value would. The synchronizer then
// takes three edges in place of two, the longest that the specification allows.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage0;
  logic sync_stage1;
  bit late = 1'b0;
  bit kept = 1'b0;
  int late_changes = 0;
  string names;
  string path;
  int start;

  function automatic bit path_has(string path, string part);
    if (part == "all") begin
      return 1'b1;
    end
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("late_sync=%s", names)) begin
      start = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          if (i > start && path_has(path, names.substr(start, i - 1))) begin
            late = 1'b1;
          end
          start = i + 1;
        end
      end
    end
    if (late) begin
      $display("sync_2ff %s: every change of d is taken one edge late", path);
    end
  end

  // A change is held back for one edge, and taken at the next whatever d is then
  always @(posedge clk) begin
    if (!rst_n) begin
      sync_stage0 <= 1'b0;
      sync_stage1 <= 1'b0;
      kept <= 1'b0;
    end else begin
      if (late && !kept && d != sync_stage0) begin
        kept <= 1'b1;
        late_changes <= late_changes + 1;
      end else begin
        sync_stage0 <= d;
        kept <= 1'b0;
      end
      sync_stage1 <= sync_stage0;
    end
  end

  assign q = sync_stage1;

  final begin
    if (late) begin
      $display("sync_2ff %s: %0d changes of d taken one edge late", path, late_changes);
    end
  end

endmodule
