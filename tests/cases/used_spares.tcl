# ------------------------------------------------------------------
# used_spares.tcl  Layout with one spare gate and flop wired in
# ------------------------------------------------------------------

# Stand-in for a metal-only ECO, for the used-spare rules of the spare
# check. In group USED_GROUP the flop dff0 goes into the nearest chain
# link between core_clk flops and takes the nearest core_clk leaf, core
# reset and scan enable nets with room for a load. The gate nand0 takes
# the flop's output and the next flop's data net and drives the load of a
# two-pin net, whose gate is then left without a load. Writes
# USED_DEF_OUT and the list USED_LIST_OUT.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(USED_DEF_IN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set group $::env(USED_GROUP)
set flop  [$block findInst spare_${group}_dff0]
set gate  [$block findInst spare_${group}_nand0]
if {$flop eq "NULL" || $gate eq "NULL"} {
    error "used_spares: group $group has no dff0 or nand0"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The cell behind a net, through buffers, inverters and clock gates
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $inst
        }
    }
    return ""
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {hypot($ax - $bx, $ay - $by)}
}

proc nearest {insts anchor} {
    set ranked {}
    foreach inst $insts {
        lappend ranked [list [distance $inst $anchor] $inst]
    }
    set result {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend result [lindex $entry 1]
    }
    return $result
}

# ------------------------------------------------------------------
# Chain link, core_clk leaf, core reset and scan enable
# ------------------------------------------------------------------

# Nets at the fanout limit of 8 are passed over, since the scan enable
# check and the sign-off would fail on the ninth load.
proc roomy {net} {
    expr {$net ne "NULL" && [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] < 8}
}

set core_mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
# The reset root is the first gate behind the synchronizer's second
# stage, past any buffers that timing repair put in front of it.
set reset_gate {}
set reset_nets [list [$block findNet u_rst_core.stage2]]
while {$reset_gate eq "" && [llength $reset_nets]} {
    set next_nets {}
    foreach net $reset_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_} $master]} {
                set output [[$iterm getInst] findITerm X]
                if {$output eq "NULL"} {
                    set output [[$iterm getInst] findITerm Y]
                }
                lappend next_nets [$output getNet]
            } elseif {![regexp {df} $master]} {
                set reset_gate [$iterm getInst]
            }
        }
    }
    set reset_nets $next_nets
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
    }
}
set second {}
set source(CLK) {}
set source(RESET_B) {}
set source(SCE) {}
foreach inst [nearest $flops $flop] {
    set scan [[$inst findITerm SCD] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$second eq "" && $scan ne "NULL" && [source_of $clock] eq $core_mux} {
        set driver [driver_of $scan]
        if {$driver ne "" && [[$driver getMTerm] getName] eq "Q" &&
            [source_of [[[$driver getInst] findITerm CLK] getNet]] eq $core_mux} {
            set first [$driver getInst]
            set second $inst
        }
    }
    if {$source(CLK) eq "" && [roomy $clock] && [source_of $clock] eq $core_mux} {
        set source(CLK) $clock
    }
    set reset [$inst findITerm RESET_B]
    if {$source(RESET_B) eq "" && $reset ne "NULL" && [roomy [$reset getNet]] &&
        [source_of [$reset getNet]] eq $reset_gate} {
        set source(RESET_B) [$reset getNet]
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$source(SCE) eq "" && [roomy $enable]} {
        set source(SCE) $enable
    }
}
if {$second eq "" || $source(CLK) eq "" || $source(RESET_B) eq "" || $source(SCE) eq ""} {
    error "used_spares: no chain link, core_clk leaf, core reset or scan enable net with room"
}
set source(D)   [[$second findITerm D] getNet]
set source(SCD) [[$second findITerm SCD] getNet]

# ------------------------------------------------------------------
# Flop into the chain
# ------------------------------------------------------------------

foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
foreach pin {CLK RESET_B SCE D SCD} {
    [$flop findITerm $pin] connect $source($pin)
}
set scan_in [$second findITerm SCD]
$scan_in disconnect
set flop_out [odb::dbNet_create $block used_spare_${group}_q]
[$flop findITerm Q] connect $flop_out
$scan_in connect $flop_out

# ------------------------------------------------------------------
# Gate onto the load of a two-pin net
# ------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(nand|nor|and|or|a2|o2|xor|xnor)} $master] && ![string match spare_* [$inst getName]]} {
        lappend gates $inst
    }
}
set target {}
foreach inst [nearest $gates $gate] {
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [regexp {^sg13g2_(nand|nor|and|or|a2|o2|inv)} [[$load getMaster] getName]]} {
            set target $iterm
        }
    }
    if {$target ne ""} {
        set orphan $inst
        break
    }
}
if {$target eq ""} {
    error "used_spares: no two-pin net between gates"
}

foreach pin {A B} {
    [$gate findITerm $pin] disconnect
}
[$gate findITerm A] connect $flop_out
[$gate findITerm B] connect $source(D)
$target disconnect
set gate_out [odb::dbNet_create $block used_spare_${group}_y]
[$gate findITerm Y] connect $gate_out
$target connect $gate_out

write_def $::env(USED_DEF_OUT)

set list [open $::env(USED_LIST_OUT) w]
puts $list "# spares used by the stand-in ECO on [file tail $::env(USED_DEF_IN)]"
foreach inst [list $gate $flop] {
    lassign [$inst getLocation] x y
    puts $list [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $list
puts "used_spares: [$flop getName] between [$first getName] and [$second getName],\
    [$gate getName] drives [[$target getInst] getName]/[[$target getMTerm] getName],\
    [$orphan getName] left without a load"
