# Functional flop without a clock
# Ties the clock pin of the second stage of the core reset synchronizer to 0.
# The flop is on no chain, so only the watch of the clock pins can fail.
s/\(u_core_reset\.u_reset_sync\.second_stage\$_DFF_P_  *(\.CLK(\)[^)]*)/\11'b0)/
