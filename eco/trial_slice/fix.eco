# Serve a register request that arrives without wake

# Open the slice clock gate in the cycle of cfg_req too
gate request_enable or2 A=pin:u_clock_gate.u_cell/ENA B=cfg_req_port Y=request_enable
cut u_clock_gate.u_cell/ENA
connect u_clock_gate.u_cell/ENA request_enable
