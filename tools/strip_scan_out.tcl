# Netlist copy without scan outputs

source flow/setup.tcl
if {[info exists ::env(EQ_NETLIST)]} {
    set source $::env(EQ_NETLIST)
    read_verilog $source
    link_design $top
} else {
    set stage [expr {[info exists ::env(EQ_STAGE)] ? $::env(EQ_STAGE) : "scan_stitch"}]
    set source $build/$stage.odb
    read_db $source
}

# Remove the scan_out ports, which the reference leaves out too
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog $::env(EQ_OUT)
puts "wrote $::env(EQ_OUT) from $source"
