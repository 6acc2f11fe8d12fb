// Egress toggle probe

module egress_toggle_probe
  import mre_pkg::*;
(
  input logic                  clk,
  input logic [COPY_WIDTH-1:0] eg0,
  input logic [COPY_WIDTH-1:0] eg1,
  input logic [COPY_WIDTH-1:0] granted0,
  input logic [COPY_WIDTH-1:0] granted1,
  input logic [COPY_WIDTH-1:0] head0,
  input logic [COPY_WIDTH-1:0] head1,
  input logic [COPY_WIDTH-1:0] head2,
  input logic [COPY_WIDTH-1:0] head3,
  input logic [3:0]            grant0,
  input logic [3:0]            grant1
);

  integer                trace;
  string                 path;
  logic [COPY_WIDTH-1:0] eg0_last;
  logic [COPY_WIDTH-1:0] eg1_last;
  logic [COPY_WIDTH-1:0] granted0_last;
  logic [COPY_WIDTH-1:0] granted1_last;
  logic [COPY_WIDTH-1:0] head0_last;
  logic [COPY_WIDTH-1:0] head1_last;
  logic [COPY_WIDTH-1:0] head2_last;
  logic [COPY_WIDTH-1:0] head3_last;

  initial begin
    if (!$value$plusargs("toggle_file=%s", path)) path = "toggles.txt";
    trace = $fopen(path, "w");
  end

  // Write the bits changed since the last edge, the grants and the granted heads
  always @(posedge clk) begin
    $fwrite(trace, "%0.1f %0d %0d %0d %0d %0d %0d %0d %0d %h %h %h %h\n", $realtime,
            $countones(eg0 ^ eg0_last), $countones(eg1 ^ eg1_last),
            $countones(granted0 ^ granted0_last), $countones(granted1 ^ granted1_last),
            $countones(head0 ^ head0_last), $countones(head1 ^ head1_last),
            $countones(head2 ^ head2_last), $countones(head3 ^ head3_last),
            grant0, grant1, granted0, granted1);
    eg0_last <= eg0;
    eg1_last <= eg1;
    granted0_last <= granted0;
    granted1_last <= granted1;
    head0_last <= head0;
    head1_last <= head1;
    head2_last <= head2;
    head3_last <= head3;
  end

endmodule

bind mre_spine_egress egress_toggle_probe u_toggle_probe (
  .clk      (clk),
  .eg0      (eg0_desc),
  .eg1      (eg1_desc),
  .granted0 (desc0),
  .granted1 (desc1),
  .head0    (head[0]),
  .head1    (head[1]),
  .head2    (head[2]),
  .head3    (head[3]),
  .grant0   (grant0),
  .grant1   (grant1)
);
