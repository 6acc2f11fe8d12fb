# Serve a register request that arrives without wake

# Open the slice clock gate in the cycle of cfg_req too
# The gate ORs its enable with its test enable. The request takes the test enable alone, through two inverters from
# its port, because the gate's latch closes on the root's early clock and the port must meet an inverter first.
# scan_en moves onto the enable through an or2, on the paths from rst_n and wake, which have the slack for it.
gate enable or2 A=pin:u_clock_gate.u_cell/ENA B=pin:u_clock_gate.u_cell/SE Y=eco_enable
gate request inv A=eco_request_n Y=eco_request
gate request_n inv A=port:cfg_req Y=eco_request_n
cut u_clock_gate.u_cell/ENA
cut u_clock_gate.u_cell/SE
connect u_clock_gate.u_cell/ENA eco_enable
connect u_clock_gate.u_cell/SE eco_request
