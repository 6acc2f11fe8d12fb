// Egress rate with a slow third slice

`timescale 1ns / 1ps

module egress_rate_tb;

  localparam int LIST_LONG = 2000;
  localparam int TAG_BASE = 16'h5a00;

  real period_ns = 0.833;
  real drive_ns;
  int spacing;
  int stream_length;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_desc = '0;
  logic in_ready;
  logic eg0_valid;
  logic [255:0] eg0_desc;
  logic eg0_ready = 1'b0;
  logic eg1_valid;
  logic [255:0] eg1_desc;
  logic eg1_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [36:0] scan_out;

  mre_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_desc  (in_desc),
    .in_ready (in_ready),
    .eg0_valid(eg0_valid),
    .eg0_desc (eg0_desc),
    .eg0_ready(eg0_ready),
    .eg1_valid(eg1_valid),
    .eg1_desc (eg1_desc),
    .eg1_ready(eg1_ready),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (37'd0),
    .scan_out (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  logic [9:0] group_of [4];
  int received [4];
  int last_sequence [4];
  logic [255:0] pending [$];
  int log_count [$];

  always #(period_ns / 2.0) clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Log transfers and loaded slices at each edge, and drive the ingress after it
  always @(posedge clk) begin
    int count;
    logic [255:0] copy [2];
    bit taken [2];
    cycle++;
    taken[0] = rst_n && eg0_valid === 1'b1 && eg0_ready;
    taken[1] = rst_n && eg1_valid === 1'b1 && eg1_ready;
    copy[0] = eg0_desc;
    copy[1] = eg1_desc;
    count = 0;
    for (int port = 0; port < 2; port++) begin
      if (taken[port]) begin
        int slice;
        slice = (int'(copy[port][239:224]) - TAG_BASE) / 2;
        count++;
        if (slice < 0 || slice > 3) begin
          fail($sformatf("eg%0d: copy with tag %h", port, copy[port][239:224]));
        end else begin
          received[slice]++;
        end
      end
    end
    log_count.push_back(count);
    if (in_valid && in_ready) begin
      void'(pending.pop_front());
    end
    #(drive_ns);
    in_valid <= pending.size() > 0;
    if (pending.size() > 0) begin
      in_desc <= pending[0];
    end
  end

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a write to %h", address));
    end
    #1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  // Give a slice one group with one node that points to itself
  task automatic program_slice(input int slice, input int count);
    logic [9:0] group;
    logic [63:0] node;
    group = 10'(64 * slice + 20);
    group[1:0] = 2'(slice) ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8];
    group_of[slice] = group;
    for (int w = 0; w < 8; w++) begin
      register_write({2'(slice), 14'(w)}, 32'h01000000 * (slice + 1) + 32'(w));
    end
    node = '0;
    node[23:8] = 16'(TAG_BASE + 2 * slice);
    node[47:32] = 16'(TAG_BASE + 2 * slice + 1);
    register_write({2'(slice), 14'h0800}, node[31:0]);
    register_write({2'(slice), 14'h0801}, node[63:32]);
    for (int w = 0; w < 4; w++) begin
      register_write({2'(slice), 14'h1000 + 14'(w)}, 32'd0);
    end
    register_write({2'(slice), 14'h1400 + 14'(group[9:2])}, {9'd0, 1'b1, 12'(count), 10'd0});
  endtask

  function automatic void send(input int slice);
    logic [255:0] descriptor;
    descriptor = '0;
    descriptor[9:0] = group_of[slice];
    last_sequence[slice]++;
    descriptor[81:18] = 64'(last_sequence[slice]);
    descriptor[113:82] = 32'h4000 + 32'(slice);
    descriptor[129:114] = 16'd64;
    pending.push_back(descriptor);
  endfunction

  initial begin
    int start;
    int window;
    int copies;
    int short_edges;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = 0.2 * period_ns;
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = 3;
    end
    if (!$value$plusargs("stream=%d", stream_length)) begin
      stream_length = 250;
    end
    for (int s = 0; s < 4; s++) begin
      received[s] = 0;
      last_sequence[s] = 0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    $display("programming slices 0 and 1 with %0d receivers, slice 2 with one", LIST_LONG);
    program_slice(0, LIST_LONG);
    program_slice(1, LIST_LONG);
    program_slice(2, 1);
    @(posedge clk);
    #(drive_ns);
    eg0_ready = 1'b1;
    eg1_ready = 1'b1;
    send(0);
    send(1);
    $display("slice 2 gets a one-receiver descriptor every %0d cycles, %0d in all", spacing, stream_length);
    repeat (40) @(posedge clk);
    start = log_count.size() + 20;
    for (int k = 0; k < stream_length; k++) begin
      send(2);
      repeat (spacing) @(posedge clk);
    end
    window = log_count.size() - start - 20;
    copies = 0;
    short_edges = 0;
    for (int k = start; k < start + window; k++) begin
      copies += log_count[k];
      if (log_count[k] < 2) begin
        short_edges++;
      end
    end
    $display("window of %0d edges", window);
    $display("FIGURE egress_copies_per_edge %.3f", real'(copies) / real'(window));
    $display("edges with fewer than two transfers: %0d", short_edges);
    $display("copies so far: slice 0 %0d, slice 1 %0d, slice 2 %0d", received[0], received[1], received[2]);
    if (short_edges != 0) begin
      fail($sformatf("%0d edges carried fewer than two copies while slices 0 and 1 stayed loaded", short_edges));
    end
    if (received[2] < stream_length - 20) begin
      fail($sformatf("slice 2 sent %0d of %0d copies", received[2], stream_length));
    end
    if (received[0] >= LIST_LONG || received[1] >= LIST_LONG) begin
      fail("a long list ended inside the window, so the window is not saturated");
    end
    if (real'(copies) / real'(window) < 1.99) begin
      fail($sformatf("egress carried %.3f copies an edge with slices 0 and 1 loaded throughout, below 2", real'(copies) / real'(window)));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "egress rate");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
