# Abstract four sites narrower than the die

set file [open $lef_file]
set text [read $file]
close $file
if {![regexp {SIZE ([0-9.]+) BY} $text -> width]} { error "no SIZE in $lef_file" }
regsub {SIZE [0-9.]+ BY} $text "SIZE [format %.3f [expr {$width - 0.216}]] BY" text
set lef_file $checks/case_wrong_size.lef
set file [open $lef_file w]
puts -nonewline $file $text
close $file
