# Wake every slice for the whole of a register access

# Take the register core's busy level in true polarity
gate core_busy inv A=pin:u_reg_core.busy_q$_DFFE_PP_/QN Y=eco_core_busy

# Add it to each slice's wake
gate wake0 or2 A=pin:u_slice0/wake B=eco_core_busy Y=eco_slice_wake0
cut u_slice0/wake
connect u_slice0/wake eco_slice_wake0

gate wake1 or2 A=pin:u_slice1/wake B=eco_core_busy Y=eco_slice_wake1
cut u_slice1/wake
connect u_slice1/wake eco_slice_wake1

gate wake2 or2 A=pin:u_slice2/wake B=eco_core_busy Y=eco_slice_wake2
cut u_slice2/wake
connect u_slice2/wake eco_slice_wake2

gate wake3 or2 A=pin:u_slice3/wake B=eco_core_busy Y=eco_slice_wake3
cut u_slice3/wake
connect u_slice3/wake eco_slice_wake3
