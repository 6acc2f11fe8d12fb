rtl/mre_pkg.sv
rtl/slice/mre_slice_pkg.sv
rtl/lib/mre_clock_gate.sv
rtl/lib/mre_sram_256x32.sv
rtl/lib/mre_sram_256x64.sv
rtl/lib/mre_sram_256x128.sv
views/fakeram7_256x32.sv
views/fakeram_256x64.sv
views/fakeram_256x128.sv
rtl/slice/mre_slice_ingress.sv
rtl/slice/mre_slice_window_check.sv
rtl/slice/mre_slice_lookup.sv
rtl/slice/mre_slice_walker.sv
rtl/slice/mre_slice_rewriter.sv
rtl/slice/mre_slice_registers.sv
rtl/slice/mre_slice.sv
