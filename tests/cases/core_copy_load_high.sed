# Tie the load of every handshake sink high, so that the core copy follows the held copy
s/assign load = (request_sync != request_seen) & ~rst;/assign load = 1'b1;/
