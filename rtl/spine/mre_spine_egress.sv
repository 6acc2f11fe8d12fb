// Egress arbiter

module mre_spine_egress
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            available,
  input  logic [3:0]            available_sure,
  input  logic [COPY_WIDTH-1:0] head [4],
  output logic [3:0]            pop,

  output logic                  eg0_valid,
  output logic [COPY_WIDTH-1:0] eg0_desc,
  input  logic                  eg0_ready,
  output logic                  eg1_valid,
  output logic [COPY_WIDTH-1:0] eg1_desc,
  input  logic                  eg1_ready,
  output logic [1:0]            transferred
);

  logic                  space0;
  logic                  space1;
  logic                  space1_next;
  logic [3:0]            holds0;
  logic [3:0]            holds1;
  logic [3:0]            main0;
  logic                  crowded;
  logic                  retake_q;
  logic [3:0]            barred0;
  logic [3:0]            eligible0;
  logic [3:0]            eligible1;
  logic [3:0]            exclusive0;
  logic [3:0]            grant0;
  logic [3:0]            grant1;
  logic [1:0]            pointer0;
  logic [1:0]            pointer1;
  logic [COPY_WIDTH-1:0] desc0;
  logic [COPY_WIDTH-1:0] desc1;

  // Pick the first request at or after the pointer
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] grant;
    grant = 4'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[2'(pointer + 2'(offset))]) begin
        grant = 4'd0;
        grant[2'(pointer + 2'(offset))] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] grant);
    return {grant[3] || grant[2], grant[3] || grant[1]};
  endfunction

  // Find three or more slices that stay loaded at the next edge
  assign crowded = (available_sure[0] && available_sure[1] && (available_sure[2] || available_sure[3]))
                || (available_sure[2] && available_sure[3] && (available_sure[0] || available_sure[1]));

  // Bar port 0 from its own slice while three slices stay loaded and port 1 will have room
  // It has no reset, because reset clears the return counts and port 1's skid register, which sets it within two edges.
  always_ff @(posedge clk) begin
    retake_q <= !(crowded && space1_next);
  end

  assign barred0 = retake_q ? 4'd0 : main0;

  // A port takes a slice only when the other port holds none of its copies
  assign eligible0 = (space0 ? available : 4'd0) & ~holds1 & ~barred0;
  assign eligible1 = (space1 ? available : 4'd0) & ~holds0;

  // Serve slices that only port 0 can take first, so that both ports stay busy
  assign exclusive0 = eligible0 & ~eligible1;
  assign grant0 = round_robin(exclusive0 != 4'd0 ? exclusive0 : eligible0, pointer0);
  assign grant1 = round_robin(eligible1 & ~grant0, pointer1);
  assign pop = grant0 | grant1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer0 <= 2'd0;
      pointer1 <= 2'd0;
    end else begin
      if (grant0 != 4'd0) begin
        pointer0 <= encode(grant0) + 2'd1;
      end
      if (grant1 != 4'd0) begin
        pointer1 <= encode(grant1) + 2'd1;
      end
    end
  end

  // Select the granted heads
  always_comb begin
    desc0 = '0;
    desc1 = '0;
    for (int s = 0; s < 4; s++) begin
      desc0 = desc0 | ({COPY_WIDTH{grant0[s]}} & head[s]);
      desc1 = desc1 | ({COPY_WIDTH{grant1[s]}} & head[s]);
    end
  end

  mre_spine_egress_port u_port0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load_slice (grant0),
    .load_desc  (desc0),
    .space      (space0),
    .space_next (),
    .holds      (holds0),
    .main_slice (main0),
    .eg_valid   (eg0_valid),
    .eg_desc    (eg0_desc),
    .eg_ready   (eg0_ready),
    .transferred(transferred[0])
  );

  mre_spine_egress_port u_port1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load_slice (grant1),
    .load_desc  (desc1),
    .space      (space1),
    .space_next (space1_next),
    .holds      (holds1),
    .main_slice (),
    .eg_valid   (eg1_valid),
    .eg_desc    (eg1_desc),
    .eg_ready   (eg1_ready),
    .transferred(transferred[1])
  );

endmodule
