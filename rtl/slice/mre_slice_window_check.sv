// Anti-replay window check

module mre_slice_window_check
  import mre_pkg::*;
(
  input  logic [SEQ_WIDTH-1:0]    sequence_number,
  input  logic [WINDOW_WIDTH-1:0] window,
  output logic                    fresh,
  output logic                    replayed,
  output logic                    stale,
  output logic [WINDOW_WIDTH-1:0] window_next
);

  logic [63:0] highest;
  logic [63:0] bitmap;
  logic        ahead;
  logic [63:0] advance;
  logic [63:0] behind;
  logic        far_ahead;
  logic        far_behind;
  logic [5:0]  advance_low;
  logic [5:0]  offset;
  logic [63:0] shifted;
  logic [63:0] marked;

  assign highest = window[WINDOW_HIGH_LSB +: 64];
  assign bitmap = window[WINDOW_BITMAP_LSB +: 64];

  // Compare against the highest accepted number
  assign ahead = sequence_number > highest;
  assign advance = sequence_number - highest;
  assign behind = highest - sequence_number;
  assign far_ahead = |advance[63:6];
  assign far_behind = |behind[63:6];

  // Take the low six bits apart so that the bitmap index does not wait for the wide carry
  assign advance_low = sequence_number[5:0] - highest[5:0];
  assign offset = highest[5:0] - sequence_number[5:0];
  assign shifted = bitmap << advance_low;
  assign marked = bitmap | (64'd1 << offset);

  // Classify
  assign fresh = ahead || (!far_behind && !bitmap[offset]);
  assign replayed = !ahead && !far_behind && bitmap[offset];
  assign stale = !ahead && far_behind;

  // Form the new window, which is only written for a fresh number
  always_comb begin
    if (ahead) begin
      window_next[WINDOW_HIGH_LSB +: 64] = sequence_number;
      window_next[WINDOW_BITMAP_LSB +: 64] = far_ahead ? 64'd1 : (shifted | 64'd1);
    end else begin
      window_next[WINDOW_HIGH_LSB +: 64] = highest;
      window_next[WINDOW_BITMAP_LSB +: 64] = marked;
    end
  end

endmodule
