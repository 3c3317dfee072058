# ------------------------------------------------------------------
# pin_order.tcl  Writes the pin-order file from its description
# ------------------------------------------------------------------

lassign $argv source target

set groups {}
set input [open $source]
while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set pins {}
    foreach word [lrange $line 3 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$name\[$bit\]"
            }
        } else {
            lappend pins $word
        }
    }
    lappend groups [list {*}[lrange $line 0 2] $pins]
}
close $input

set output [open $target w]
puts $output "# ------------------------------------------------------------------"
puts $output "# [file tail $target]  Pin order of the frame switch by edge"
puts $output "# ------------------------------------------------------------------"
puts $output ""
puts $output "# Generated from [file tail $source] by scripts/pin_order.tcl."
puts $output "# Each group is {edge anchor offset pins}, pins west to east."
puts $output "set pin_groups {"
foreach group $groups {
    puts $output "    [list $group]"
}
puts $output "}"
close $output
