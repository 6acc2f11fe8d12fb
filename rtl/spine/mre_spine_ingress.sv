// Spine ingress

module mre_spine_ingress
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slices_ready,

  input  logic                   in_valid,
  input  logic [129:0]           in_desc,
  output logic                   in_ready,
  output logic                   accepted,

  input  logic [3:0]             slice_credit,
  output logic [3:0]             slice_valid,
  output logic [SDESC_WIDTH-1:0] slice_desc,
  output logic [3:0]             wake
);

  logic [1:0]             input_slice;
  logic [SDESC_WIDTH-INDEX_WIDTH-1:0] input_fields;
  logic [SDESC_WIDTH-1:0] input_desc;
  logic                   in_fire;

  logic                   ready_q;
  logic                   head_valid;
  logic [1:0]             head_slice;
  logic [SDESC_WIDTH-1:0] head_desc;
  logic                   skid_valid;
  logic [1:0]             skid_slice;
  logic [SDESC_WIDTH-1:0] skid_desc;

  logic [2:0]             credit [4];
  logic [3:0]             credit_return_q;
  logic [3:0]             credit_available;
  logic [3:0]             credit_taken;

  logic                   head_go;
  logic                   head_free;
  logic                   load_head_from_skid;
  logic                   load_head_from_input;
  logic                   load_skid;
  logic                   skid_valid_next;

  logic [3:0]             up_valid;
  logic [SDESC_WIDTH-1:0] up_desc;
  logic [3:0]             send_valid;
  logic [SDESC_WIDTH-1:0] send_desc;
  logic [3:0]             wake_q;
  logic                   accepted_q;

  logic                   head_load;
  logic                   send_load;
  logic                   head_clk;
  logic                   skid_clk;
  logic                   up_clk;
  logic                   send_clk;

  // Hold the fields behind the group at 0 while in_valid is low
  // An idle link may still move in_desc, and without this every move would reach the skid and head registers' inputs.
  assign input_fields = in_valid ? {in_desc[LENGTH_LSB +: LENGTH_WIDTH],
                                    in_desc[HANDLE_LSB +: HANDLE_WIDTH],
                                    in_desc[SEQ_LSB +: SEQ_WIDTH],
                                    in_desc[SLOT_LSB +: SLOT_WIDTH]} : '0;

  // Hash and reformat ahead of E0
  assign input_slice = slice_of(in_desc[GROUP_LSB +: GROUP_WIDTH]);
  assign input_desc = {input_fields, in_desc[GROUP_LSB + 2 +: INDEX_WIDTH]};
  assign in_fire = in_valid && ready_q;

  // Head moves on when its slice has a credit
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_available[s] = credit[s] != 3'd0;
    end
  end

  assign head_go = head_valid && credit_available[head_slice];
  assign head_free = !head_valid || head_go;
  assign load_head_from_skid = head_free && skid_valid;
  assign load_head_from_input = head_free && !skid_valid && in_fire;
  assign load_skid = in_fire && !head_free;
  assign skid_valid_next = load_skid || (skid_valid && !load_head_from_skid);

  // E0 skid buffer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      ready_q <= slices_ready && !skid_valid_next;
      head_valid <= load_head_from_skid || load_head_from_input || (head_valid && !head_go);
      skid_valid <= skid_valid_next;
      accepted_q <= in_fire;
    end
  end

  // E0 skid buffer data, clocked only when it loads
  assign head_load = load_head_from_skid || load_head_from_input;

  mre_clock_gate u_clock_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mre_clock_gate u_clock_gate_skid (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_slice <= load_head_from_skid ? skid_slice : input_slice;
    head_desc <= load_head_from_skid ? skid_desc : input_desc;
  end

  always_ff @(posedge skid_clk) begin
    skid_slice <= input_slice;
    skid_desc <= input_desc;
  end

  // Count credits of each slice link
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_taken[s] = head_go && head_slice == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        credit[s] <= 3'(INGRESS_DEPTH);
      end
    end else begin
      credit_return_q <= slice_credit;
      for (int s = 0; s < 4; s++) begin
        if (credit_taken[s] != credit_return_q[s]) begin
          credit[s] <= credit_taken[s] ? credit[s] - 3'd1 : credit[s] + 3'd1;
        end
      end
    end
  end

  // E1 and E2 up the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 4'd0;
      send_valid <= 4'd0;
    end else begin
      up_valid <= credit_taken;
      send_valid <= up_valid;
    end
  end

  assign send_load = up_valid != 4'd0;

  mre_clock_gate u_clock_gate_up (
    .clk         (clk),
    .enable      (head_go),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  mre_clock_gate u_clock_gate_send (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge up_clk) begin
    up_desc <= head_desc;
  end

  always_ff @(posedge send_clk) begin
    send_desc <= up_desc;
  end

  // Keep a slice awake from E0 until its descriptor is presented
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_q <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        wake_q[s] <= (in_fire && input_slice == 2'(s))
                  || (head_valid && head_slice == 2'(s))
                  || (skid_valid && skid_slice == 2'(s))
                  || up_valid[s];
      end
    end
  end

  assign in_ready = ready_q;
  assign accepted = accepted_q;
  assign slice_valid = send_valid;
  assign slice_desc = send_desc;
  assign wake = wake_q;

endmodule
