# ------------------------------------------------------------------
# idle_power.tcl  Typical-corner power of the idle-link window
# ------------------------------------------------------------------

set platform    $::env(PLATFORM_DIR)
set netlist     $::env(IDLE_NETLIST)
set parasitics  $::env(IDLE_SPEF)
set activity    $::env(IDLE_VCD)
set scope       $::env(IDLE_SCOPE)
set constraints $::env(SDC_FILE)
set unannotated $::env(IDLE_UNANNOTATED)
set least_share $::env(IDLE_ANNOTATED_MIN)
set sram        RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail {text} {
    puts "FAIL  idle power: $text"
    exit 1
}

# ==================================================================
# Design at the typical corner
# ==================================================================

set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram}_typ_1p20V_25C.lib]
foreach file [concat $libraries [list $netlist $parasitics $activity $constraints]] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "no file $file"
    }
}

foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "Liberty $library: $message"
    }
}
if {[catch {read_verilog $netlist} message] || ![link_design fsw]} {
    fail "the netlist $netlist does not read or link"
}
if {[catch {read_spef $parasitics} message]} {
    fail "parasitics $parasitics: $message"
}

# Open outputs of the spare cells have no wire, so a few drivers stay
# without parasitics. Parasitics of another layout leave most of them so.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
    fail "no count of drivers without parasitics:\n$text"
}
set nets [llength [get_nets *]]
puts "INFO  $bare drivers of $nets nets without parasitics from $parasitics"
if {$bare > 0.05 * $nets} {
    fail "$bare drivers of $nets nets have no parasitics in $parasitics"
}

# Clocks are propagated, so that the clock pins take the slews of the
# routed tree rather than an ideal clock's.
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
    fail "constraints $constraints: $message"
}

# ==================================================================
# Activity of the window
# ==================================================================

if {[catch {read_vcd -scope $scope $activity} message]} {
    fail "VCD $activity: $message"
}

# A scope that matches nothing leaves the pins at the default activity,
# which would still give a plausible total, so the share annotated from
# the VCD must be nearly all of them.
with_output_to_variable text { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)$} $text -> from_vcd]} {
    set from_vcd 0
}
if {![regexp -line {^unannotated\s+(\d+)$} $text -> missing]} {
    fail "no count of unannotated pins in the annotation report:\n$text"
}
set pins [expr {$from_vcd + $missing}]
if {$pins == 0} {
    fail "the annotation report counts no pins"
}
set share [expr {100.0 * $from_vcd / $pins}]
with_output_to_variable listing { report_activity_annotation -report_unannotated }
set file [open $unannotated w]
puts $file $listing
close $file
puts [format "FIGURE idle_annotated_pct %.2f" $share]
puts "INFO  $from_vcd of $pins pins annotated from $activity (scope $scope), the rest listed in $unannotated"
if {$share < $least_share} {
    fail [format "%.2f%% of %d pins annotated from the VCD with scope %s, at least %s%% needed" $share $pins $scope $least_share]
}

# The window must be the file's whole span: the densest core_clk sink
# annotated from the VCD toggles twice a period, or the file holds time
# outside the window.
set period    [get_property [get_clocks core_clk] period]
set expected  [expr {2.0 / ($period * 1e-9)}]
set densest   0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd" && $density > $densest} {
        set densest $density
    }
}
set ratio [expr {$densest / $expected}]
puts [format "INFO  densest core_clk sink %.4g toggles a second from the VCD, %.4f of two a period" $densest $ratio]
if {abs($ratio - 1.0) > 0.01} {
    fail [format "core_clk sinks toggle %.4f times as often as the clock in the VCD window" $ratio]
}

# ==================================================================
# Power by group
# ==================================================================

with_output_to_variable report { report_power -digits 6 }
puts $report

set groups {Sequential sequential Combinational combinational Clock clock Macro macro Pad pad Total total}
set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
dict for {group key} $groups {
    set pattern "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s"
    if {![regexp -line $pattern $report -> internal switching leakage total]} {
        fail "no line for the group $group in the power report"
    }
    set watts($key) $total
}
set sum [expr {$watts(sequential) + $watts(combinational) + $watts(clock) + $watts(macro) + $watts(pad)}]
if {$watts(total) <= 0.0 || abs($sum - $watts(total)) > 1e-3 * $watts(total)} {
    fail "the groups add up to $sum W against a total of $watts(total) W"
}

foreach key {sequential combinational clock macro} {
    puts [format "FIGURE idle_%s_power_mw %.3f" $key [expr {$watts($key) * 1e3}]]
}
puts [format "FIGURE idle_power_mw %.3f" [expr {$watts(total) * 1e3}]]
puts [format "PASS  idle power: %.3f mW at the typical corner, %.2f%% of the pins annotated" \
          [expr {$watts(total) * 1e3}] $share]
