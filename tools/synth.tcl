# Synthesis at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out
set_thread_count $threads
puts "synth: $top into $out on $threads threads"

# Read the slow libraries of three thresholds, the SRAMs last
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}] {
  read_liberty $view
}

# Read the wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar flops and latches without a scan twin, the platform's small cells and all clock gates but one
# The asynchronous DFFASRHQN stays free for the reset synchronisers, which are kept out of the chains.
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Keep registers by name, for the RTL check at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clocks of wide enabled registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
  set_clock_gating -except $::env(SYNTH_UNGATED)
}

# Read the design and its functional constraints
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : {}}]
read_rtl -top $top -include rtl {*}[concat {*}[lmap box $blackboxes {list -blackbox $box}]] {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, and write the netlist with the hints that equivalence checking needs
# The inner stages go into the hints too, because without them eqcheck finds no register relation for the
# slice within its budget. They leave the netlist as it is.
puts "synth: mapping"
synthesize -effort medium -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
report_results > $out/synth.results.rpt
report_cell_usage -flat > $out/synth.cells.rpt
report_checks -path_count 20 > $out/synth.paths.rpt
puts "synth: wrote $out/synth.v"
