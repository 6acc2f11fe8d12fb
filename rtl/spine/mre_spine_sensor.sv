// Sensor controller

module mre_spine_sensor (
  input  logic        clk,
  input  logic        rst_n,
  output logic        divided_clock,
  input  logic        sns_clk,
  output logic        ready,

  input  logic        conversion_request,
  input  logic        alarm_clear,
  output logic [15:0] status,

  output logic        sensor_req,
  input  logic [11:0] sensor_data,
  input  logic        sensor_done,
  input  logic        sensor_alarm
);

  logic [2:0]  divider_count;
  logic        divider_clock;
  logic        sensor_rst_n;
  logic        divider_rose;
  logic        sensor_enable;
  logic        request_q;
  logic        converting_q;
  logic [11:0] reading_q;
  logic        ready_q;
  logic        start_level;
  logic        start_copy;
  logic        active;
  logic        active_q;
  logic        reading_valid;
  logic        in_progress;
  logic        alarm_now;
  logic        alarm_seen;

  // Divide clk by 16, held in core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_count <= 3'd0;
      divider_clock <= 1'b0;
    end else begin
      divider_count <= divider_count + 3'd1;
      if (divider_count == 3'd7) begin
        divider_clock <= !divider_clock;
      end
    end
  end

  assign divided_clock = divider_clock;

  // Release the sensor side two sns_clk edges after the divider starts
  mre_reset_sync u_sensor_reset_sync (
    .clk       (sns_clk),
    .rst_n     (rst_n),
    .rst_n_sync(sensor_rst_n)
  );

  // Hold the sensor side in reset until after the first falling edge of sns_clk
  // sns_clk is stopped in reset, so this covers a synchroniser that powered up released without a reset edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_rose <= 1'b0;
      sensor_enable <= 1'b0;
    end else begin
      if (divider_clock) begin
        divider_rose <= 1'b1;
      end
      if (divider_rose && !divider_clock && divider_count == 3'd3) begin
        sensor_enable <= 1'b1;
      end
    end
  end

  // Launch REQ and capture DATA and DONE on the falling edge of sns_clk
  always_ff @(negedge sns_clk) begin
    if (!sensor_rst_n || !sensor_enable) begin
      request_q <= 1'b0;
      converting_q <= 1'b0;
    end else begin
      request_q <= start_copy && !request_q && !converting_q;
      if (request_q) begin
        converting_q <= 1'b1;
      end else if (sensor_done) begin
        converting_q <= 1'b0;
      end
    end
  end

  always_ff @(negedge sns_clk) begin
    if (!sensor_rst_n || !sensor_enable) begin
      reading_q <= 12'd0;
    end else if (converting_q && sensor_done) begin
      reading_q <= sensor_data;
    end
  end

  // Drop REQ as soon as the core reset asserts, since the divider then stops with request_q frozen
  // and the sensor would start a conversion at the first edge after the restart.
  assign sensor_req = request_q && sensor_rst_n;
  assign active = request_q || converting_q;

  // Read the sensor side in clk (related clocks) after its reset has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= sensor_rst_n && sensor_enable;
    end
  end

  // A conversion stays in progress until its reading is valid: reading_valid rises one clk edge after the sensor side
  // goes idle, at the edge at which active_q falls.
  assign in_progress = start_level || active || active_q;

  // Copy the start level for the sensor side, never at an edge where sns_clk falls
  // The sensor side then reads a stable value, so simulation and the cells agree.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_q) begin
      start_copy <= 1'b0;
    end else if (divider_count != 3'd7) begin
      start_copy <= start_level;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ready_q) begin
      start_level <= 1'b0;
      active_q <= 1'b0;
      reading_valid <= 1'b0;
    end else begin
      active_q <= active;
      if (conversion_request && !in_progress) begin
        start_level <= 1'b1;
      end else if (request_q) begin
        start_level <= 1'b0;
      end
      if (conversion_request && !in_progress) begin
        reading_valid <= 1'b0;
      end else if (active_q && !active && !start_level) begin
        reading_valid <= 1'b1;
      end
    end
  end

  // Synchronise the alarm
  mre_sync #(
    .WIDTH(1)
  ) u_alarm_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (sensor_alarm),
    .q    (alarm_now)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_seen <= 1'b0;
    end else if (alarm_now) begin
      alarm_seen <= 1'b1;
    end else if (alarm_clear) begin
      alarm_seen <= 1'b0;
    end
  end

  assign status = {alarm_seen, alarm_now, in_progress, reading_valid, reading_q};
  assign ready = ready_q;

endmodule
