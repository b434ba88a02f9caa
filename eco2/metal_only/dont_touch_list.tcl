# List of the edited database's dont_touch cells and nets

foreach name {ECO_EDITED_ODB ECO_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(ECO_EDITED_ODB)
set block [ord::get_db_block]

# Write one line a marked object
# DEF carries no dont_touch, so the final database takes the marks from this list.
set file [open $::env(ECO_OUT)/dont_touch.txt w]
set count 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $file "inst [$inst getName]"; incr count }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $file "net [$net getName]"; incr count }
}
close $file
puts "listed $count dont_touch objects"
