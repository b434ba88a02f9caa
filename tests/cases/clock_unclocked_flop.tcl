# Functional flop without a clock

# Disconnect the clock pin of the second stage of the core reset synchronizer, in memory only.
# The flop then belongs to no clock's sinks and must be reported, while every other sink still passes.
set flop [get_cells {u_core_reset.u_reset_sync.second_stage$_DFF_P_}]
if {[llength $flop] != 1} { error "no reset synchronizer flop to disconnect" }
[[sta::sta_to_db_inst $flop] findITerm CLK] disconnect
puts "disconnected the clock pin of [get_full_name $flop]"
