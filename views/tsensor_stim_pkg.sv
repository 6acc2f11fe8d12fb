// Sensor model stimulus

package tsensor_stim_pkg;

  // Reading that the next conversion returns
  logic [11:0] reading = 12'h3a5;

  // Over-temperature alarm level
  logic alarm = 1'b0;

  // Delay of DATA, DONE and ALARM after their cause, at most 2.5 ns
  realtime output_delay = 2.0ns;

  // Conversions started since time 0
  int conversions = 0;

endpackage
