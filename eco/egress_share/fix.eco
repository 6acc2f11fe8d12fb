# Keep port 0 off the slice of its own output register while the merge is crowded and port 1 has room

# Find the slices that stay loaded at the next edge whatever this edge pops: a copy arrives or two are held
# The gates give the complement, a slice that may run empty.
gate held_0 nand2 A=pin:u_return.g_buffer[0].count[2]$_DFF_P_/QN B=pin:u_return.g_buffer[0].count[1]$_DFF_P_/QN Y=eco_held_0
gate unsure_0 nor2 A=pin:u_slice0/out_valid B=eco_held_0 Y=eco_unsure_0
gate held_1 nand2 A=pin:u_return.g_buffer[1].count[2]$_DFF_P_/QN B=pin:u_return.g_buffer[1].count[1]$_DFF_P_/QN Y=eco_held_1
gate unsure_1 nor2 A=pin:u_slice1/out_valid B=eco_held_1 Y=eco_unsure_1
gate held_2 nand2 A=pin:u_return.g_buffer[2].count[2]$_DFF_P_/QN B=pin:u_return.g_buffer[2].count[1]$_DFF_P_/QN Y=eco_held_2
gate unsure_2 nor2 A=pin:u_slice2/out_valid B=eco_held_2 Y=eco_unsure_2
gate held_3 nand2 A=pin:u_return.g_buffer[3].count[2]$_DFF_P_/QN B=pin:u_return.g_buffer[3].count[1]$_DFF_P_/QN Y=eco_held_3
gate unsure_3 nor2 A=pin:u_slice3/out_valid B=eco_held_3 Y=eco_unsure_3

# Count three or more such slices: no two unsure
gate pair_low_n nand2 A=eco_unsure_0 B=eco_unsure_1 Y=eco_pair_low_n
gate pair_high_n nand2 A=eco_unsure_2 B=eco_unsure_3 Y=eco_pair_high_n
gate unsure_low or2 A=eco_unsure_0 B=eco_unsure_1 Y=eco_unsure_low
gate unsure_high or2 A=eco_unsure_2 B=eco_unsure_3 Y=eco_unsure_high
gate cross_n nand2 A=eco_unsure_low B=eco_unsure_high Y=eco_cross_n
gate no_pair and2 A=eco_pair_low_n B=eco_pair_high_n Y=eco_no_pair
gate crowded_n nand2 A=eco_no_pair B=eco_cross_n Y=eco_crowded_n

# Form retake_q = !(crowded & space1_next), where space1_next is the complement of the D input of port 1's skid_valid flop
# Each flop holds retake_q, so that its output is the bar itself.
# Four copies on the arbiter's clock leaf, off the scan chains, share the load of the five gates below, because each
# gate lies on the arbiter's longest paths, which the flop must start no later than the flags that they replace.
gate retake_d or2 A=eco_crowded_n B=pin:u_egress.u_port1.skid_valid$_SDFFE_PP0P_/D Y=eco_retake_d
gate retake_q_a dff D=eco_retake_d CLK=pin:u_egress.pointer0[0]$_DFFE_PP_/CLK QN=eco_bar_a
gate retake_q_b dff D=eco_retake_d CLK=pin:u_egress.pointer0[0]$_DFFE_PP_/CLK QN=eco_bar_b
gate retake_q_c dff D=eco_retake_d CLK=pin:u_egress.pointer0[0]$_DFFE_PP_/CLK QN=eco_bar_c
gate retake_q_d dff D=eco_retake_d CLK=pin:u_egress.pointer0[0]$_DFFE_PP_/CLK QN=eco_bar_d

# Fold barred0 = main0 & !retake_q into the skid slices of port 1 that eligible0 masks with
# Where the mask is read in true polarity, the gate gives skid1 | barred0, and elsewhere its complement.
gate open0 aoi21 A1=pin:_14112_/Y A2=eco_bar_d B=pin:_14132_/Y Y=eco_open0
gate shut0 ao22 A1=pin:_14112_/Y A2=eco_bar_a B1=pin:_14132_/Y B2=pin:_14132_/Y Y=eco_shut0
gate shut2 ao22 A1=pin:_14124_/Y A2=eco_bar_d B1=pin:_14106_/Y B2=pin:_14106_/Y Y=eco_shut2
gate open1 aoi22 A1=pin:_14142_/Y A2=eco_bar_b B1=pin:_14238_/Y B2=pin:_14238_/Y Y=eco_open1
gate main0_3 inv A=pin:u_egress.u_port0.main_slice[3]$_DFFE_PP_/QN Y=eco_main0_3
gate open3 oai22 A1=pin:_19840_/Y A2=eco_main0_3 B1=pin:_19840_/Y B2=eco_bar_c Y=eco_open3

# Move the eligible0 terms of port 1's skid slices onto the masked ones
cut _14101_/B
connect _14101_/B eco_open0
cut _14134_/A
connect _14134_/A eco_shut0
cut _14138_/A
connect _14138_/A eco_open1
cut remap3423/B
connect remap3423/B eco_open1
cut _14107_/C
connect _14107_/C eco_shut2
cut _14175_/B
connect _14175_/B eco_open3
cut remap3425/B
connect remap3425/B eco_open3
