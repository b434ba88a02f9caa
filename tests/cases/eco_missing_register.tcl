# Release layout without the tracker's counted_10 register

source flow/setup.tcl
read_db $build/final.odb
set inst [[ord::get_db_block] findInst {u_kalman_tracker.counted_10$_DFF_P_}]
if {$inst eq "NULL"} {
    puts "case: counted_10 is already missing from $build/final.odb"
    exit 1
}
odb::dbInst_destroy $inst
write_db $::env(CASE_DB)
puts "case: wrote $::env(CASE_DB) without u_kalman_tracker.counted_10"
