# FAR CLOCK SINKS
# Register leaves that reach sinks far from their buffer, as the lockup
# latches at the partition's pins and the SRAMs' clock pins, get a buffer
# at those sinks, because the long wire broke the clock slew limit. They
# are added after the clock tree, so that the partition balance and the
# hold repair see their delay; r18 found a buffer added at the ECO's last
# round 0.09 ns late on a report SRAM's clock, after hold was repaired.
proc buffer_far_clock_sinks {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far [expr {round([setting far_sink_um] * $dbu)}]
    set added 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
        set origin [[$driver getInst] getLocation]
        set pins {}
        set x 0
        set y 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            # A buffer that an earlier call put at far sinks is no sink
            if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} continue
            set location [[$term getInst] getLocation]
            if {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1]) < $far} continue
            lappend pins [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        if {![llength $pins]} continue
        insert_buffer -buffer_cell [setting far_sink_buffer] -load_pins $pins \
            -location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]] \
            -buffer_name ${prefix}_[incr added]
    }
    puts "$added buffers at far clock sinks"
    return $added
}
