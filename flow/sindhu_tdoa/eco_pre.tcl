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

    # Removing a chain joins the loads of its last cell to the net ahead of
    # its first. In r38 a chain of two rebuffers ahead of eight gates left
    # place6136 with nine loads against the kit's fanout limit of 8, which
    # sign-off's electrical check failed. Where the joined net would pass
    # eco_max_fanout, the chain's last cell stays.
    set in_chain {}
    foreach name $chain { dict set in_chain $name 1 }
    set kept {}
    foreach name $chain {
        set inst [$block findInst $name]
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $in_chain [[$driver getInst] getName]]} continue
        # The chain's first cell: follow it down to its last
        set head [[$inst findITerm A] getNet]
        set last $inst
        while {1} {
            set loads {}
            foreach term [[[$last findITerm X] getNet] getITerms] {
                if {[$term isInputSignal]} { lappend loads $term }
            }
            if {[llength $loads] != 1 || ![dict exists $in_chain [[[lindex $loads 0] getInst] getName]]} break
            set last [[lindex $loads 0] getInst]
        }
        set joined [expr {[llength $loads] - 1}]
        foreach term [$head getITerms] {
            if {[$term isInputSignal]} { incr joined }
        }
        if {$joined > [setting eco_max_fanout]} {
            dict set kept [$last getName] 1
            puts "eco: [$last getName] stays, its chain would leave [$head getName] with $joined loads"
        }
    }
    set removed {}
    foreach name $chain {
        if {![dict exists $kept $name]} { lappend removed $name }
    }
    set chain $removed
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

