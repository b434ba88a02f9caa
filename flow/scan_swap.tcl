# Scan flop swap

source flow/setup.tcl
read_db $build/floorplan.odb

# Swap each flop for its scan twin
# The reset synchronizers keep their plain flops, because test_mode passes the pin around them.
set db [ord::get_db]
set db_block [ord::get_db_block]
set scan_enable [$db_block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
set kept 0
foreach inst [$db_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} continue
    if {[regexp {reset_sync\.} [$inst getName]]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} { error "no scan twin for $name" }
    # Rebuild the instance, because the twin has more pins than the flop
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $db_block $twin $inst_name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $inst }
    incr swapped
}
puts "Swapped $swapped flops for scan flops, kept $kept synchronizer flops"
if {$kept == 0} { error "no reset synchronizer flop found by name" }

# Fail on any flop left without a twin
foreach inst [$db_block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name] && ![regexp {reset_sync\.} [$inst getName]]} {
        error "[$inst getName] ($name) has no scan twin"
    }
}

# Save
write_db $build/scan_swap.odb
write_def $build/scan_swap.def
