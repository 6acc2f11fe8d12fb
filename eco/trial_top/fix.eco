# Wake every slice for the whole of a register access

# Repeat the next state of busy_q beside its weak driver, for the wires up and down the spine
gate busy_next buf A=pin:u_reg_core.busy_q$_DFFE_PP_/D Y=eco_busy_next near=u_reg_core.busy_q$_DFFE_PP_/D

# Add the busy level at each slice's wake driver, from a copy of busy_q beside that driver
# A copy takes the next state of busy_q, so it holds the same level in the same cycle. Its term enters on the side
# of the driver whose register stands near it, the ingress's for the lower slices and the register core's for
# the upper ones, because that side has slack for one gate and the far side is what the slice's wake budget binds.
gate wake0 and2 A=pin:u_ingress.wake_q[0]$_DFF_P_/QN>u_slice0/wake B=eco_busy_n0 Y=eco_wake_n0
gate busy0 dff D=eco_busy_next CLK=pin:u_ingress.wake_q[0]$_DFF_P_/CLK QN=eco_busy_n0
cut u_ingress.wake_q[0]$_DFF_P_/QN>u_slice0/wake
connect u_ingress.wake_q[0]$_DFF_P_/QN>u_slice0/wake eco_wake_n0

gate wake1 and2 A=pin:u_reg_core.wake_q[1]$_DFFE_PP_/QN>u_slice1/wake B=eco_busy_n1 Y=eco_wake_n1
gate busy1 dff D=eco_busy_next CLK=pin:u_reg_core.wake_q[1]$_DFFE_PP_/CLK QN=eco_busy_n1
cut u_reg_core.wake_q[1]$_DFFE_PP_/QN>u_slice1/wake
connect u_reg_core.wake_q[1]$_DFFE_PP_/QN>u_slice1/wake eco_wake_n1

gate wake2 and2 A=pin:u_ingress.wake_q[2]$_DFF_P_/QN>u_slice2/wake B=eco_busy_n2 Y=eco_wake_n2
gate busy2 dff D=eco_busy_next CLK=pin:u_ingress.wake_q[2]$_DFF_P_/CLK QN=eco_busy_n2
cut u_ingress.wake_q[2]$_DFF_P_/QN>u_slice2/wake
connect u_ingress.wake_q[2]$_DFF_P_/QN>u_slice2/wake eco_wake_n2

gate wake3 and2 A=pin:u_reg_core.wake_q[3]$_DFFE_PP_/QN>u_slice3/wake B=eco_busy_n3 Y=eco_wake_n3
gate busy3 dff D=eco_busy_next CLK=pin:u_reg_core.wake_q[3]$_DFFE_PP_/CLK QN=eco_busy_n3
cut u_reg_core.wake_q[3]$_DFFE_PP_/QN>u_slice3/wake
connect u_reg_core.wake_q[3]$_DFFE_PP_/QN>u_slice3/wake eco_wake_n3
