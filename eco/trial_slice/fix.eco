# Serve a register request that arrives without wake

# Open the slice clock gate in the cycle of cfg_req too, through its test enable
# The gate ORs its test enable with its enable, so the enable's own paths from rst_n and wake keep their slack.
# cfg_req is taken from the port ahead of its buffer, because the gate's latch closes on the root's early clock.
# The port must see an inverter first, and the request takes the NAND's faster input. scan_en is 0 in functional mode.
gate test_enable nand2 A=eco_scan_enable_n B=eco_request_n Y=eco_test_enable
gate request_n inv A=port:cfg_req Y=eco_request_n
gate scan_enable_n inv A=pin:u_clock_gate.u_cell/SE Y=eco_scan_enable_n
cut u_clock_gate.u_cell/SE
connect u_clock_gate.u_cell/SE eco_test_enable
