# ------------------------------------------------------------------
# buffer_chain.tcl  ECO that puts a buffer chain before one pin
# ------------------------------------------------------------------

# Bad input for the timing reports, applied to the loaded database and
# never saved: CHAIN_PIN (instance/pin, the instance given as a glob)
# is fed through CHAIN_LENGTH buffers placed on top of its instance.
set chain_pin    $::env(CHAIN_PIN)
set chain_length $::env(CHAIN_LENGTH)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set pattern [file dirname $chain_pin]
set port    [file tail $chain_pin]

set target {}
foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "buffer_chain: no instance matches $pattern"
}
set iterm [$target findITerm $port]
set net [$iterm getNet]
if {$net eq "NULL"} {
    error "buffer_chain: [$target getName]/$port is not connected"
}
lassign [$target getLocation] x y

$iterm disconnect
for {set index 0} {$index < $chain_length} {incr index} {
    set buffer [odb::dbInst_create $block $master "eco_chain_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "eco_chain_net_$index"]
    [$buffer findITerm X] connect $net
}
$iterm connect $net
puts "buffer_chain: [$target getName]/$port behind $chain_length buffers"
