# Final database of the changed-net routing

foreach name {ECO_FINAL_DEF ECO_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set out $::env(ECO_OUT)

# Read the spliced DEF into a fresh database
source flow/setup.tcl
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]

# Mark again what the edited database kept dont_touch
set file [open $out/dont_touch.txt]
set marked 0
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "dont_touch $kind $name is not in the final DEF" }
    $object setDoNotTouch 1
    incr marked
}
close $file
puts "marked $marked dont_touch objects"

# Write the database and read it back as DEF for the check
write_db $out/final.odb
write_def $out/final_readback.def
write_verilog $out/final.v
