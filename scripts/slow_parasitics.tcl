# ------------------------------------------------------------------
# slow_parasitics.tcl  Routed parasitics at the slow corner's RC
# ------------------------------------------------------------------

# Sign-off times the slow corner on the kit's nominal extraction with
# ground and coupling capacitance times 1.12 and resistance unchanged.
# The kit's max rules read about 18% above nominal and are not what it
# times, so they are not used here.
set slow_capacitance 1.12
set scale_script     [file join [file dirname [file normalize [info script]]] scale_spef.py]

# read_slow_parasitics SPEF ?EXTRACT_OPTIONS?: extract the loaded routed
# database, keep the slow-corner copy as SPEF and time with it
proc read_slow_parasitics {spef {extract_options {}}} {
    global platform

    # The platform's set_layer_rc gives each cut a tenth of the technology
    # LEF's resistance, and the databases keep that. Sign-off extracts with
    # the LEF's values, so they are put back before extraction.
    set file [open $platform/lef/sg13g2_tech.lef]
    set lef [read $file]
    close $file
    set cuts 0
    foreach {- name body} [regexp -all -inline {\n\s*LAYER\s+(\S+)\s*\n(.*?)\n\s*END\s+\1\M} $lef] {
        if {![regexp {\mTYPE\s+CUT\M} $body]} continue
        if {![regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
            error "slow parasitics: no resistance for cut layer $name in the technology LEF"
        }
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
        incr cuts
    }
    if {$cuts < 7} {
        error "slow parasitics: $cuts cut layers with a resistance in the technology LEF, 7 expected"
    }

    set nominal [file rootname $spef]_nominal.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
    write_spef $nominal
    puts [exec python3 $::scale_script $nominal $spef $::slow_capacitance]
    file delete $nominal
    read_spef $spef
}
