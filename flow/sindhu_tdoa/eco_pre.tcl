set_thread_count [setting threads]

# REBUFFER CHAINS
# The chip keeps its rebuffer chains through global route, where
# remove_buffers crashed the router's callback (grt_pre.tcl). They are
# removed here, on the routed database, before the ECO prepares its routes:
# r31 found 23 in a row on the chip's worst path, 2.4 ns within 10 um.
# Each chain cell's nets lose their wires first, so that the nets which
# remove_buffers joins are routed again.
proc remove_routed_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chain {}
    foreach inst [get_cells -quiet rebuffer*] {
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set after_rebuffer [expr {[llength $driver] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $driver]]]}]
        set before_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]}]
        if {$after_rebuffer || $before_rebuffer} { lappend chain [get_name $inst] }
    }
    foreach name $chain {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    puts "eco: rebuffer chains hold [llength $chain] cells"
    if {[llength $chain]} { remove_buffers {*}$chain }
    return [llength $chain]
}
remove_routed_rebuffer_chains

