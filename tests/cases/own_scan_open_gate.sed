# Scan out gate held open
# Ties the scan_en input of the scan_out[3] gate high, so the gate passes the chain with scan_en low.
s/ scan_out_gate_3 (.A(scan_en),/ scan_out_gate_3 (.A(1'b1),/
