// Copy rewriter and output queue

module mre_slice_rewriter
  import mre_pkg::*;
  import mre_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Receiver whose template is being read
  input  logic                      receiver_valid,
  input  logic [TAG_WIDTH-1:0]      receiver_tag,
  input  logic [HANDLE_WIDTH-1:0]   receiver_handle,
  input  logic [LENGTH_WIDTH-1:0]   receiver_length,
  input  logic                      receiver_last,
  input  logic                      receiver_drain,
  input  logic                      receiver_hold,
  input  logic [INDEX_WIDTH-1:0]    receiver_group,
  input  logic [TEMPLATE_WIDTH-1:0] template_rdata,

  // Slice output
  output logic                      out_valid,
  output logic [COPY_WIDTH-1:0]     out_desc,
  input  logic                      out_credit,

  input  logic                      drain_set,
  input  logic                      hold_set,
  input  logic [INDEX_WIDTH-1:0]    hold_index,
  output logic                      rewriter_drain,
  output logic                      rewriter_hold,
  output logic [3:0]                reserved,
  output logic                      credits_owed,
  output logic                      busy
);

  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  // Template stage
  logic                      template_valid;
  logic [TEMPLATE_WIDTH-1:0] template_word;
  logic [TAG_WIDTH-1:0]      template_tag;
  logic [HANDLE_WIDTH-1:0]   template_handle;
  logic [LENGTH_WIDTH-1:0]   template_length;
  logic                      template_last;
  logic                      template_drain;
  logic                      template_hold;
  logic [INDEX_WIDTH-1:0]    template_group;

  // Output queue
  logic [COPY_WIDTH-1:0]     queue_copy [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0]   queue_valid;
  logic [OUTPUT_DEPTH-1:0]   queue_drain;
  logic [OUTPUT_DEPTH-1:0]   queue_hold;
  logic [INDEX_WIDTH-1:0]    queue_group [OUTPUT_DEPTH];
  logic [POINTER_BITS-1:0]   queue_read;
  logic [POINTER_BITS-1:0]   queue_write;
  logic [3:0]                queue_count;

  logic [2:0]                credits;
  logic [COPY_WIDTH-1:0]     copy;
  logic [COPY_WIDTH-1:0]     queue_head;
  logic [15:0]               payload_length;
  logic                      queue_empty;
  logic                      send;
  logic                      push;
  logic                      pop;

  // Register the template word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
    end else begin
      template_valid <= receiver_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (receiver_valid) begin
      template_word <= template_rdata;
      template_tag <= receiver_tag;
      template_handle <= receiver_handle;
      template_length <= receiver_length;
      template_last <= receiver_last;
      template_group <= receiver_group;
    end
    template_drain <= receiver_drain || drain_set;
    template_hold <= receiver_hold || (hold_set && receiver_group == hold_index);
  end

  // Build the copy
  assign payload_length = template_word[COPY_PAYLOAD_LENGTH_LSB +: 16] + template_length;
  always_comb begin
    copy = '0;
    copy[COPY_HEADER_WIDTH-1:0] = template_word[COPY_HEADER_WIDTH-1:0];
    copy[COPY_PAYLOAD_LENGTH_LSB +: 16] = payload_length;
    copy[COPY_HANDLE_LSB +: HANDLE_WIDTH] = template_handle;
    copy[COPY_TAG_LSB +: TAG_WIDTH] = template_tag;
    copy[COPY_NEXT_HOP_LSB +: NEXT_HOP_WIDTH] = template_word[TEMPLATE_NEXT_HOP_LSB +: NEXT_HOP_WIDTH];
    copy[COPY_LAST_BIT] = template_last;
  end

  // Send the oldest copy when a credit is held
  assign queue_empty = queue_count == 4'd0;
  assign send = credits != 3'd0 && (!queue_empty || template_valid);
  assign pop = send && !queue_empty;
  assign push = template_valid && !(send && queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_desc <= '0;
    end else begin
      out_valid <= send;
      if (send) begin
        out_desc <= queue_empty ? copy : queue_head;
      end
    end
  end

  // Read the oldest queued copy
  always_comb begin
    queue_head = queue_copy[0];
    for (int i = 1; i < OUTPUT_DEPTH; i++) begin
      if (queue_read == POINTER_BITS'(i)) begin
        queue_head = queue_copy[i];
      end
    end
  end

  // Queue copies that find no credit, each with its group for the marks of a group write
  always_ff @(posedge clk) begin
    if (push) begin
      queue_copy[queue_write] <= copy;
      queue_group[queue_write] <= template_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_drain <= '0;
      queue_hold <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        if (push && queue_write == POINTER_BITS'(i)) begin
          queue_valid[i] <= 1'b1;
          queue_drain[i] <= template_drain || drain_set;
          queue_hold[i] <= template_hold || (hold_set && template_group == hold_index);
        end else begin
          if (pop && queue_read == POINTER_BITS'(i)) begin
            queue_valid[i] <= 1'b0;
          end
          queue_drain[i] <= queue_drain[i] || drain_set;
          queue_hold[i] <= queue_hold[i] || (hold_set && queue_group[i] == hold_index);
        end
      end
      if (push) begin
        queue_write <= (queue_write == POINTER_BITS'(OUTPUT_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= (queue_read == POINTER_BITS'(OUTPUT_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Count output credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(RETURN_DEPTH);
    end else begin
      credits <= credits - {2'd0, send} + {2'd0, out_credit};
    end
  end

  // Arm the checks after 16 cycles of reset, half the shortest core reset, since a power-up value says nothing
  // The spine's reset pipeline and credit returns also power up at random, so a reset of a cycle or two can reach
  // the slice before the real one, with credits still arriving from the spine's unreset state.
  logic [4:0] reset_cycles = 5'd0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 5'd0;
    end else if (!reset_cycles[4]) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles[4]) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the output queue and the spine's credit returns
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && !pop && queue_count == 4'(OUTPUT_DEPTH)));
      assert (!(out_credit && !send && credits == 3'(RETURN_DEPTH)));
    end
  end

  assign reserved = queue_count + {3'd0, template_valid};
  assign credits_owed = credits != 3'(RETURN_DEPTH);

  // Report marked lists
  assign rewriter_drain = |(queue_valid & queue_drain) || (template_valid && template_drain);
  assign rewriter_hold = |(queue_valid & queue_hold) || (template_valid && template_hold);

  assign busy = template_valid || !queue_empty || out_valid;

endmodule
