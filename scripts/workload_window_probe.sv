// Workload window probe

module workload_window_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic         in_ready,
  input logic [255:0] in_desc,
  input logic         eg0_valid,
  input logic         eg0_ready,
  input logic [255:0] eg0_desc,
  input logic         eg1_valid,
  input logic         eg1_ready,
  input logic [255:0] eg1_desc
);

  integer     trace;
  string      path;
  int         accepts_before;
  int         window_cycles;
  int         accepted;
  int         remaining;
  bit         opened;
  bit         closed;
  logic [9:0] group;

  initial begin
    if (!$value$plusargs("window_trace=%s", path)) path = "window.trace";
    if (!$value$plusargs("window_accepts=%d", accepts_before)) accepts_before = 0;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 0;
    trace = $fopen(path, "w");
    accepted = 0;
    opened = 0;
    closed = 0;
  end

  // Count accepts since the last core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      accepted = 0;
    end else begin
      if (in_valid && in_ready) begin
        accepted++;
        group = in_desc[9:0];
        $fwrite(trace, "accept %0.3f %h %0d\n", $realtime, in_desc[113:82],
                group[1:0] ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8]);
      end
      if (eg0_valid && eg0_ready)
        $fwrite(trace, "copy %0.3f 0 %h %h\n", $realtime, eg0_desc[223:192], eg0_desc[239:224]);
      if (eg1_valid && eg1_ready)
        $fwrite(trace, "copy %0.3f 1 %h %h\n", $realtime, eg1_desc[223:192], eg1_desc[239:224]);
    end

    // Open the window at the edge of the chosen accept and close it a fixed number of edges later
    if (opened && !closed) begin
      remaining--;
      if (remaining == 0) begin
        closed = 1;
        $fwrite(trace, "window_to %0.3f\n", $realtime);
        $fflush(trace);
      end
    end
    if (!opened && window_cycles > 0 && accepts_before > 0 && accepted == accepts_before) begin
      opened = 1;
      remaining = window_cycles;
      $fwrite(trace, "window_from %0.3f\n", $realtime);
    end
  end

  final $fclose(trace);

endmodule

bind mre_top workload_window_probe u_window_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (in_valid),
  .in_ready  (in_ready),
  .in_desc   (in_desc),
  .eg0_valid (eg0_valid),
  .eg0_ready (eg0_ready),
  .eg0_desc  (eg0_desc),
  .eg1_valid (eg1_valid),
  .eg1_ready (eg1_ready),
  .eg1_desc  (eg1_desc)
);
