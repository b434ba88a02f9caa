# Netlist copy without scan outputs

source flow/setup.tcl
read_db $build/scan_stitch.odb

# Remove the scan_out ports, which the reference leaves out too
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog $build/scan_stitch_eq.v
