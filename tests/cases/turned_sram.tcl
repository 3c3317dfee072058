# ------------------------------------------------------------------
# turned_sram.tcl  Placed DEF with one replay SRAM turned
# ------------------------------------------------------------------

# Bad input for the floorplan check: replay A stands MX (pins north,
# away from the logic) instead of R0, at the same place.
lassign $argv source target
set input [open $source]
set text [read $input]
close $input

set turned 0
set lines {}
foreach line [split $text "\n"] {
    if {!$turned && [regexp {u_link_a\S*u_replay\S*u_macro\s} $line] && [regsub { N } $line { FS } line]} {
        set turned 1
    }
    lappend lines $line
}
if {!$turned} {
    error "no replay SRAM of link A in R0 found in $source"
}

set output [open $target w]
puts -nonewline $output [join $lines "\n"]
close $output
