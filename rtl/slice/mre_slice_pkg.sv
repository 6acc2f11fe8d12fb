// Slice constants

package mre_slice_pkg;

  import mre_pkg::*;

  // Lists that passed the window check and wait for a context
  localparam int PENDING_DEPTH = 4;

  // Built copies waiting for an output credit
  localparam int OUTPUT_DEPTH = 6;

  // Context numbers and the admission order count
  localparam int CONTEXT_BITS = (ACTIVE_LISTS > 4) ? 3 : (ACTIVE_LISTS > 2) ? 2 : 1;
  localparam int ORDER_BITS = 3;

  // Register reset values
  localparam logic [7:0] QUOTA_RESET = 8'd8;

endpackage
