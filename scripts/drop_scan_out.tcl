# ------------------------------------------------------------------
# drop_scan_out.tcl  Netlist copy without the scan output port
# ------------------------------------------------------------------

# The scan outputs did not exist in the RTL's function, so the proof
# compares a copy of the netlist in which they are inner wires.
lassign $argv source target
set input [open $source]
set text [read $input]
close $input

set header_end [string first ";" $text [string first "module fsw" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {\(\s*scan_out\s*,} $header "(" header
regsub {,\s*scan_out\s*,} $header "," header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput\s+\[7:0\]\s+scan_out\s*;} $body {wire [7:0] scan_out;} body]} {
    error "no scan_out port declaration in $source"
}

set output [open $target w]
puts -nonewline $output "$header$body"
close $output
