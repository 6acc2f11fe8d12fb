// Moundbuilder-MRE top

module mre_top
  import mre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic [DESC_WIDTH-1:0]     in_desc,
  output logic                      in_ready,

  output logic                      eg0_valid,
  output logic [COPY_WIDTH-1:0]     eg0_desc,
  input  logic                      eg0_ready,
  output logic                      eg1_valid,
  output logic [COPY_WIDTH-1:0]     eg1_desc,
  input  logic                      eg1_ready,

  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_WIDTH-1:0] reg_addr,
  input  logic [REG_DATA_WIDTH-1:0] reg_wdata,
  output logic                      reg_ack,
  output logic [REG_DATA_WIDTH-1:0] reg_rdata,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  logic                      core_rst_n;
  logic                      port_enable;
  logic                      ingress_rst_n;
  logic                      return_rst_n;
  logic                      egress_rst_n;
  logic [3:0]                slice_rst_n;
  logic                      slices_ready;
  logic                      register_rst_n;

  logic                      ingress_ready;
  logic                      accepted;
  logic [3:0]                in_credit;
  logic [3:0]                slice_in_valid;
  logic [SDESC_WIDTH-1:0]    slice_in_desc;
  logic [3:0]                ingress_wake;

  logic [3:0]                out_valid;
  logic [COPY_WIDTH-1:0]     out_desc [4];
  logic [3:0]                out_credit;
  logic [3:0]                return_pop;
  logic [3:0]                return_available;
  logic [3:0]                return_available_sure;
  logic [COPY_WIDTH-1:0]     return_head [4];
  logic                      port0_valid;
  logic                      port1_valid;
  logic [1:0]                transferred;

  logic                      request_level;
  logic                      hold_write;
  logic [REG_ADDR_WIDTH-1:0] hold_addr;
  logic [REG_DATA_WIDTH-1:0] hold_wdata;
  logic                      core_busy_level;
  logic                      core_done_level;
  logic [REG_DATA_WIDTH-1:0] core_rdata;
  logic                      front_ack;

  logic [3:0]                cfg_wake;
  logic [3:0]                cfg_req;
  logic                      cfg_write;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [REG_DATA_WIDTH-1:0] cfg_wdata;
  logic [3:0]                cfg_ack;
  logic [REG_DATA_WIDTH-1:0] cfg_rdata [4];
  logic [3:0]                slice_busy;
  logic [3:0]                slice_wake;
  logic [3:0]                wake_previous;
  logic [3:0]                wake_before_previous;
  logic                      wake_check_armed = 1'b0;

  logic                      sensor_ready;
  logic                      sensor_request;
  logic                      alarm_clear;
  logic [15:0]               sensor_status;
  logic                      divided_clock;
  logic                      sns_clk;
  logic                      sensor_req;
  logic [11:0]               sensor_data;
  logic                      sensor_done;
  logic                      sensor_alarm;
  logic [4*SLICE_CHAINS-1:0] slice_scan_in;
  logic [4*SLICE_CHAINS-1:0] slice_scan_out;

  // Resets
  mre_spine_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .port_enable  (port_enable),
    .ingress_rst_n(ingress_rst_n),
    .return_rst_n (return_rst_n),
    .egress_rst_n (egress_rst_n),
    .slice_rst_n  (slice_rst_n),
    .slices_ready (slices_ready)
  );

  mre_reset_sync u_register_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst_n_sync(register_rst_n)
  );

  // Ingress
  mre_spine_ingress u_ingress (
    .clk         (clk),
    .rst_n       (ingress_rst_n),
    .scan_en     (scan_en),
    .slices_ready(slices_ready),
    .in_valid    (in_valid),
    .in_desc     (in_desc[129:0]),
    .in_ready    (ingress_ready),
    .accepted    (accepted),
    .slice_credit(in_credit),
    .slice_valid (slice_in_valid),
    .slice_desc  (slice_in_desc),
    .wake        (ingress_wake)
  );

  // Drop the port flags as soon as the core reset is asserted
  assign in_ready = ingress_ready && port_enable;

  // Return and egress
  mre_spine_return u_return (
    .clk         (clk),
    .rst_n       (return_rst_n),
    .scan_en     (scan_en),
    .slice_valid (out_valid),
    .slice_desc  (out_desc),
    .slice_credit(out_credit),
    .pop         (return_pop),
    .available   (return_available),
    .available_sure(return_available_sure),
    .head        (return_head)
  );

  mre_spine_egress u_egress (
    .clk        (clk),
    .rst_n      (egress_rst_n),
    .scan_en    (scan_en),
    .available  (return_available),
    .available_sure(return_available_sure),
    .head       (return_head),
    .pop        (return_pop),
    .eg0_valid  (port0_valid),
    .eg0_desc   (eg0_desc),
    .eg0_ready  (eg0_ready),
    .eg1_valid  (port1_valid),
    .eg1_desc   (eg1_desc),
    .eg1_ready  (eg1_ready),
    .transferred(transferred)
  );

  assign eg0_valid = port0_valid && port_enable;
  assign eg1_valid = port1_valid && port_enable;

  // Register port
  mre_spine_reg_front u_reg_front (
    .reg_clk        (reg_clk),
    .rst_n          (register_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (front_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_busy_level(core_busy_level),
    .core_done_level(core_done_level),
    .core_rdata     (core_rdata)
  );

  assign reg_ack = front_ack && register_rst_n;

  mre_spine_reg_core u_reg_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .access_enable (slices_ready && sensor_ready),
    .request_level (request_level),
    .hold_write    (hold_write),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .busy_level    (core_busy_level),
    .done_level    (core_done_level),
    .rdata         (core_rdata),
    .cfg_wake      (cfg_wake),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .slice_busy    (slice_busy),
    .accepted      (accepted),
    .transferred   (transferred),
    .sensor_status (sensor_status),
    .sensor_request(sensor_request),
    .alarm_clear   (alarm_clear)
  );

  assign slice_wake = ingress_wake | cfg_wake;

  // Check that each slice is woken two cycles ahead of a transfer
  // The check starts from a power-up value, because only a reset seen at a clock edge gives known history.
  always_ff @(posedge clk) begin
    wake_previous <= slice_wake;
    wake_before_previous <= wake_previous;
    if (!core_rst_n) begin
      wake_check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wake_check_armed && slices_ready) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(slice_in_valid[s] || cfg_req[s]) || (slice_wake[s] && wake_previous[s] && wake_before_previous[s]));
      end
    end
  end

  // Sensor
  mre_spine_sensor u_sensor_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .divided_clock     (divided_clock),
    .sns_clk           (sns_clk),
    .ready             (sensor_ready),
    .conversion_request(sensor_request),
    .alarm_clear       (alarm_clear),
    .status            (sensor_status),
    .sensor_req        (sensor_req),
    .sensor_data       (sensor_data),
    .sensor_done       (sensor_done),
    .sensor_alarm      (sensor_alarm)
  );

  mre_clock_mux u_sensor_clock_mux (
    .clk_functional(divided_clock),
    .clk_test      (clk),
    .select_test   (test_mode),
    .clk_out       (sns_clk)
  );

  tsensor u_sensor (
    .CLK  (sns_clk),
    .REQ  (sensor_req),
    .DATA (sensor_data),
    .DONE (sensor_done),
    .ALARM(sensor_alarm),
    .VDD  (),
    .VSS  ()
  );

  // Slices
  mre_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .wake      (slice_wake[0]),
    .in_valid  (slice_in_valid[0]),
    .in_desc   (slice_in_desc),
    .in_credit (in_credit[0]),
    .out_valid (out_valid[0]),
    .out_desc  (out_desc[0]),
    .out_credit(out_credit[0]),
    .cfg_req   (cfg_req[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .busy      (slice_busy[0]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[7:0]),
    .scan_out  (slice_scan_out[7:0])
  );

  mre_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .wake      (slice_wake[1]),
    .in_valid  (slice_in_valid[1]),
    .in_desc   (slice_in_desc),
    .in_credit (in_credit[1]),
    .out_valid (out_valid[1]),
    .out_desc  (out_desc[1]),
    .out_credit(out_credit[1]),
    .cfg_req   (cfg_req[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .busy      (slice_busy[1]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[15:8]),
    .scan_out  (slice_scan_out[15:8])
  );

  mre_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .wake      (slice_wake[2]),
    .in_valid  (slice_in_valid[2]),
    .in_desc   (slice_in_desc),
    .in_credit (in_credit[2]),
    .out_valid (out_valid[2]),
    .out_desc  (out_desc[2]),
    .out_credit(out_credit[2]),
    .cfg_req   (cfg_req[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .busy      (slice_busy[2]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[23:16]),
    .scan_out  (slice_scan_out[23:16])
  );

  mre_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .wake      (slice_wake[3]),
    .in_valid  (slice_in_valid[3]),
    .in_desc   (slice_in_desc),
    .in_credit (in_credit[3]),
    .out_valid (out_valid[3]),
    .out_desc  (out_desc[3]),
    .out_credit(out_credit[3]),
    .cfg_req   (cfg_req[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .busy      (slice_busy[3]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[31:24]),
    .scan_out  (slice_scan_out[31:24])
  );

  // Gate the slice chains with the scan enable
  // In func no flop selects its scan input and no slice chain carries data that the chip reads, so the
  // timer then sees constants at both ends rather than paths at the core's port budgets.
  assign slice_scan_in = scan_in[4*SLICE_CHAINS-1:0] & {4*SLICE_CHAINS{scan_en}};
  assign scan_out[4*SLICE_CHAINS-1:0] = slice_scan_out & {4*SLICE_CHAINS{scan_en}};

  // Spine chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:4*SLICE_CHAINS] = '0;

endmodule
