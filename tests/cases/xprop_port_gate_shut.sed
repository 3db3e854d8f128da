# Carrier 0's output port gate shut for good: its port registers then keep the x of power-up
/u_out_xbar\.g_port\[0\]\.u_port_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b0)/
