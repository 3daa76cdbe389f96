# FAR CLOCK SINKS
# Register leaves that reach sinks far from their buffer, as the lockup
# latches at the partition's pins and the SRAMs' clock pins, get a buffer
# at those sinks, because the long wire broke the clock slew limit. They
# are added after the clock tree, so that the partition balance and the
# hold repair see their delay; r18 found a buffer added at the ECO's last
# round 0.09 ns late on a report SRAM's clock, after hold was repaired.
# Distances and the buffer's place are taken at the sinks' pins: a report
# SRAM is 785 um wide with its clock pin in the middle of its lower edge,
# and its origin had put a buffer 386 um from that pin, 0.2 ns late (r32).
proc pin_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_far_clock_sinks {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far [expr {round([setting far_sink_um] * $dbu)}]
    set added 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
        set origin [pin_center $driver]
        set pins {}
        set x 0
        set y 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            # A buffer that an earlier call put at far sinks is no sink, nor
            # is an antenna diode that routing put on the leaf's long wire
            # (r37: the ECO's call gave two such diodes a buffer of their
            # own, the leaf's tenth pin, against the fanout limit of 8)
            set master [[[$term getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || $master eq [setting antenna_diode]} continue
            set location [pin_center $term]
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

# READ REGISTER FENCE
# Nothing crosses an SRAM upright: the macros block Metal1 to Metal4, and
# Metal5 runs across. The high report SRAM's pins face the channel above
# the low one, so a wire from them to the logic below goes round the low
# SRAM's east end. In r29 the read data took that way before the head
# register, 1.5 mm for a gap of 170 um (-0.396 ns into u_host.head[92]).
# The registers that take the upper SRAM's read data, and the gates
# between, are fenced into the channel for global placement. The read path
# then stays beside the macro, as the report queue's plan has it, and the
# long way comes after the register, with a whole cycle.
proc report_srams {} {
    set block [ord::get_db_block]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [setting report_master]} { lappend srams $inst }
    }
    if {[llength $srams] != 2} { error "expected two report SRAMs, found [llength $srams]" }
    # lowest first
    return [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $srams]
}

# Registers and gates on the paths from an instance's outputs to the
# first registers, at most four gates deep
proc read_cone {inst} {
    set flops {}
    set gates {}
    set front {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend front [list [$term getNet] 0] }
    }
    set seen {}
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net depth
        if {[dict exists $seen [$net getName]] || $depth > 4} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            set master [$load getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set flops [$load getName] $load
                continue
            }
            if {[dict exists $gates [$load getName]]} continue
            dict set gates [$load getName] $load
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [list [$out getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return [list [dict values $flops] [dict values $gates]]
}

proc add_read_fence {} {
    set block [ord::get_db_block]
    set halo [expr {round([setting macro_halo] * [$block getDbUnitsPerMicron])}]
    lassign [report_srams] lower upper
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    if {[$top yMin] <= [$bottom yMax]} { error "the report SRAMs are not stacked" }
    set outputs 0
    foreach term [$upper getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { incr outputs }
    }
    lassign [read_cone $upper] flops gates
    if {[llength $flops] < $outputs} { error "[$upper getName]: $outputs read data pins reach only [llength $flops] registers" }
    set region [odb::dbRegion_create $block read_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$top xMin] [expr {[$bottom yMax] + $halo}] [$top xMax] [expr {[$top yMin] - $halo}]
    set group [odb::dbGroup_create $region read_group]
    foreach inst [concat $flops $gates] { $group addInst $inst }
    puts "read fence: [llength $flops] registers and [llength $gates] gates of [$upper getName] in the channel"
}

proc remove_read_fence {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[$group getName] eq "read_group"} { odb::dbGroup_destroy $group }
    }
    foreach region [$block getRegions] {
        if {[$region getName] eq "read_fence"} { odb::dbRegion_destroy $region }
    }
}
