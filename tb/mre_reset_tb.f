rtl/mre_pkg.sv
rtl/slice/mre_slice_pkg.sv
rtl/lib/mre_clock_gate.sv
rtl/lib/mre_clock_mux.sv
rtl/lib/mre_reset_sync.sv
rtl/lib/mre_sync.sv
rtl/lib/mre_sram_256x32.sv
rtl/lib/mre_sram_256x64.sv
rtl/lib/mre_sram_256x128.sv
rtl/slice/mre_slice_ingress.sv
rtl/slice/mre_slice_lookup.sv
rtl/slice/mre_slice_window_check.sv
rtl/slice/mre_slice_walker.sv
rtl/slice/mre_slice_rewriter.sv
rtl/slice/mre_slice_registers.sv
rtl/slice/mre_slice.sv
rtl/spine/mre_spine_reset.sv
rtl/spine/mre_spine_ingress.sv
rtl/spine/mre_spine_return.sv
rtl/spine/mre_spine_egress_port.sv
rtl/spine/mre_spine_egress.sv
rtl/spine/mre_spine_reg_front.sv
rtl/spine/mre_spine_reg_core.sv
rtl/spine/mre_spine_sensor.sv
rtl/mre_top.sv
views/fakeram7_256x32.sv
views/fakeram_256x64.sv
views/fakeram_256x128.sv
views/tsensor_stim_pkg.sv
views/tsensor.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/mre_reset_tb.sv
