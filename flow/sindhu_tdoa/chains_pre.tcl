# The chip stitches its own chains and ends the stage here. Each chain
# runs from its scan_in pad through a top segment into the partition, whose
# segment leads on to the scan_out pad, so the top segments are sized
# against the partition's and change clock tree through lockup latches.
set_thread_count [setting threads]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [setting chain_count]
set sync_first_stage [setting chain_sync_first_stage]
set lockup_master [[ord::get_db] findMaster [setting chain_lockup_cell]]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# PARTITION SEGMENTS
set partition_report build/rx_core/reports/scan_chains.txt
if {![file exists $partition_report]} { error "$partition_report is missing: stitch the partition's chains first" }
set partition_lengths {}
set file [open $partition_report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s} $line -> chain flops lockups]} { dict set partition_lengths $chain $flops }
}
close $file
if {[dict size $partition_lengths] != $chain_count} {
    error "$partition_report lists [dict size $partition_lengths] segments, expected $chain_count"
}

set partition NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting partition_master]} { set partition $inst }
}
if {$partition eq "NULL"} { error "no [setting partition_master] instance" }

# CLOCK ROOTS
# A flop's root is the net reached by walking its clock back through
# buffers and inverters, together with the parity of the inversions. The
# core clock pad and the two clock muxes give the roots, and the MISO flop
# is the one falling-edge flop.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        if {[string match sg13g2_inv_* $master]} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net [expr {$inversions % 2}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set core_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]

# UNITS
# A synchronizer's first stage travels with its second, so that in shift
# too its output feeds that flop alone. A unit is
# {flops root falling x_in y_in x_out y_out stages}.
set units {}
set paired {}
foreach inst [$block getInsts] {
    if {![string match $sync_first_stage [$inst getName]] || ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set second NULL
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$term getMTerm] getName] eq "D" && [regexp {^sg13g2_sdf} [[[$term getInst] getMaster] getName]]} {
            set second [$term getInst]
        }
    }
    if {$second eq "NULL"} { error "synchronizer stage [$inst getName] drives no second stage" }
    if {[clock_root $inst] ne [clock_root $second]} { error "synchronizer stages [$inst getName] and [$second getName] are on different clocks" }
    lassign [clock_root $inst] root falling
    lappend units [list [list $inst $second] $root $falling {*}[centre $inst] {*}[centre $second] 2]
    dict set paired [$inst getName] 1
    dict set paired [$second getName] 1
}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] || [dict exists $paired [$inst getName]]} continue
    lassign [clock_root $inst] root falling
    # A falling-edge flop adds no shift cycle. It takes at the falling edge
    # the bit that the next rising flop takes half a cycle later.
    lappend units [list [list $inst] $root $falling {*}[centre $inst] {*}[centre $inst] [expr {$falling ? 0 : 1}]]
}

# SEQUENCE
# The other clocks' flops come as blocks, each root's rising flops ahead of
# its falling ones. Blocks north of the core's middle lead the sequence and
# the rest close it, with the core clock's flops between them from north to
# south. Chains are cut from the sequence in turn, so chain 0 takes the SPI
# block in the northwest and the last chain the ADC capture in the south.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set blocks {}
set core_units {}
foreach unit $units {
    lassign $unit flops root falling x y
    if {$root eq $core_root && !$falling} {
        lappend core_units $unit
    } else {
        dict lappend blocks [list [$root getName] $falling] $unit
    }
}
set mean_y {}
dict for {key members} $blocks {
    set root [lindex $key 0]
    foreach unit $members { dict lappend mean_y $root [lindex $unit 4] }
}
set keyed {}
dict for {key members} $blocks {
    lassign $key root falling
    set values [dict get $mean_y $root]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $falling $members]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -real -decreasing -index 0 $keyed]
set head {}
set tail {}
foreach item $keyed {
    lassign $item y falling members
    if {$y >= $middle} { lappend head {*}$members } else { lappend tail {*}$members }
}
set sequence [concat $head [lsort -real -decreasing -index 4 $core_units] $tail]

# LENGTHS
# Every chain gets the same number of shift cycles, top and partition
# segments together.
set top_stages 0
foreach unit $sequence { incr top_stages [lindex $unit 7] }
set total [expr {$top_stages + [tcl::mathop::+ {*}[dict values $partition_lengths]]}]
set budgets {}
for {set i 0} {$i < $chain_count} {incr i} {
    set length [expr {$total / $chain_count + ($i < $total % $chain_count)}]
    set budget [expr {$length - [dict get $partition_lengths $i]}]
    if {$budget < 0} { error "partition segment $i is longer than a balanced chain" }
    lappend budgets $budget
}

# CUT
# A pair that would overrun a budget by one swaps places with the next
# single flop.
set segments {}
set position 0
for {set i 0} {$i < $chain_count} {incr i} {
    set budget [lindex $budgets $i]
    set segment {}
    while {$budget > 0 || ($position < [llength $sequence] && [lindex $sequence $position 7] == 0)} {
        if {$position >= [llength $sequence]} { error "sequence ended before chain $i was full" }
        set unit [lindex $sequence $position]
        if {[lindex $unit 7] > $budget} {
            for {set k [expr {$position + 1}]} {$k < [llength $sequence]} {incr k} {
                if {[lindex $sequence $k 7] == 1} break
            }
            if {$k >= [llength $sequence]} { error "no single flop to close chain $i" }
            set single [lindex $sequence $k]
            set sequence [lreplace $sequence $k $k]
            set sequence [linsert $sequence $position $single]
            set unit $single
        }
        lappend segment $unit
        incr budget -[lindex $unit 7]
        incr position
    }
    lappend segments $segment
}
if {$position != [llength $sequence]} { error "[expr {[llength $sequence] - $position}] flops were left out of the chains" }

# ORDER
# Inside a segment each run of one clock is walked from its nearest unit
# onward, starting at the scan_in pad.
proc nearest_walk {run x y} {
    set order {}
    while {[llength $run]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $run {
            set distance [expr {abs([lindex $unit 3] - $x) + abs([lindex $unit 4] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $run $best]
        set run [lreplace $run $best $best]
        lappend order $unit
        set x [lindex $unit 5]
        set y [lindex $unit 6]
    }
    return $order
}

set orders {}
for {set i 0} {$i < $chain_count} {incr i} {
    # The pad, through any buffers that placement put on its net
    set pad NULL
    set net [[$partition findITerm "scan_in\[$i\]"] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match sg13g2_IOPad* [[$cell getMaster] getName]]} {
            set pad $cell
            break
        }
        if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} break
        set net [[$cell findITerm A] getNet]
    }
    if {$pad eq "NULL"} { error "scan_in\[$i\] of the partition is not driven by its pad" }
    lassign [centre $pad] x y

    # The core clock's flops close every segment, so that the latch at the
    # partition's pin runs on the core clock as the partition does
    set segment {}
    set closing {}
    foreach unit [lindex $segments $i] {
        if {[lindex $unit 1] eq $core_root && ![lindex $unit 2]} { lappend closing $unit } else { lappend segment $unit }
    }
    set order {}
    set run {}
    set run_key {}
    foreach unit [concat $segment $closing [list {}]] {
        set key [lrange $unit 1 2]
        if {$run ne {} && $key ne $run_key} {
            set walked [nearest_walk $run $x $y]
            lappend order {*}$walked
            set x [lindex $walked end 5]
            set y [lindex $walked end 6]
            set run {}
        }
        if {$unit ne {}} {
            lappend run $unit
            set run_key $key
        }
    }
    lappend orders $order
}

# STITCH
# Where the clock changes, a latch that holds the bit through the other
# clock's edge sits between the two flops. Its enable is the launching
# clock, open while that clock is low, except around the falling-edge
# flop: the latch ahead of it is open while its own clock is low, and the
# one after it while the rising clock is low.
proc q_net {inst} {
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
        $term connect $net
    }
    return $net
}

proc lockup {chain data enable location} {
    global block lockup_master tie_master lockups
    incr lockups
    set name scan_lockup_${chain}_$lockups
    set latch [odb::dbInst_create $block $lockup_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    set output [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $enable
    [$latch findITerm Q] connect $output
    foreach cell [list $latch $tie] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
    }
    return [list $latch $output]
}

# A point just outside the partition's edge at one of its pins
proc pin_side {term} {
    global partition dbu
    set box [$term getBBox]
    set edge [$partition getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gap [expr {round(4.0 * $dbu)}]
    if {[$edge yMax] - $y < $gap} { return [list $x [expr {[$edge yMax] + $gap}]] }
    if {$y - [$edge yMin] < $gap} { return [list $x [expr {[$edge yMin] - 2 * $gap}]] }
    if {$x - [$edge xMin] < $gap} { return [list [expr {[$edge xMin] - 4 * $gap}] $y] }
    return [list [expr {[$edge xMax] + $gap}] $y]
}

set new_nets 0
set lockups 0
set listing {}
for {set i 0} {$i < $chain_count} {incr i} {
    set target [$partition findITerm "scan_in\[$i\]"]
    set previous [$target getNet]
    set previous_unit {}
    set entries {}
    foreach unit [concat [lindex $orders $i] [list {}]] {
        if {$previous_unit ne {} && ($unit eq {} || [lrange $unit 1 2] ne [lrange $previous_unit 1 2])} {
            set launch [lindex $previous_unit 0 end]
            lassign [lrange $previous_unit 1 2] launch_root launch_falling
            if {$unit ne {} && [lindex $unit 2]} {
                set enable [[[lindex $unit 0 0] findITerm CLK] getNet]
            } elseif {$launch_falling} {
                set enable $launch_root
            } else {
                set enable [[$launch findITerm CLK] getNet]
            }
            # The latch ahead of the partition sits at its pin, because its
            # output has only the half cycle after the latch opens.
            if {$unit eq {}} {
                set location [pin_side $target]
            } else {
                set location [list [[$launch getBBox] xMin] [[$launch getBBox] yMin]]
            }
            lassign [lockup $i $previous $enable $location] latch previous
            lappend entries [list lockup $latch [$enable getName]]
        }
        if {$unit eq {}} break
        foreach flop [lindex $unit 0] {
            set data [$flop findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [q_net $flop]
            lappend entries [list [expr {[lindex $unit 2] ? "fall" : "rise"}] $flop [[[$flop findITerm CLK] getNet] getName]]
        }
        set previous_unit $unit
    }
    $target disconnect
    $target connect $previous
    lappend listing $entries
}

# UNUSED TIES
# The ties that held the scan data inputs low drive nothing now
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
puts "removed $removed unused tie cells, added $lockups lockup latches"

# SCAN PAD BUFFERS
# Each scan pad meets a buffer on its core side, whether it drives the
# first cell of a chain or takes the partition's scan_out.
set port_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {scan_(in|out|en)} [$inst getName]] || ![regexp {^sg13g2_IOPad(In|Out)} [[$inst getMaster] getName] -> kind]} continue
    if {[regexp {scan_(in|out)\W*(\d+)} [$inst getName] -> direction bit]} {
        set port "scan_$direction\[$bit\]"
    } else {
        set port scan_en
    }
    set anchor [$inst findITerm [expr {$kind eq "In" ? "p2c" : "c2p"}]]
    lappend port_buffers [list $anchor $port {*}[buffer_port $anchor $port]]
}
if {[llength $port_buffers] != 2 * $chain_count + 1} { error "found [llength $port_buffers] scan pads, expected [expr {2 * $chain_count + 1}]" }
puts "scan pad buffers: [lmap entry $port_buffers { lrange $entry 1 end }]"

# BOARD OUTPUT SCAN BRANCHES
# A board output's register also drives the scan input of the next chain
# stage, which can lie far away (800 um for irq once), and that wire slows
# the pad's input. A buffer beside the register takes the scan loads.
set branch_master [[ord::get_db] findMaster [setting board_output_scan_buffer]]
foreach port [setting board_outputs] {
    set pad NULL
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isPad]} { set pad [$term getInst] }
    }
    if {$pad eq "NULL"} { error "no pad cell on $port" }
    set data [[$pad findITerm c2p] getNet]
    set driver [$data getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        error "no scan flop drives the pad of $port"
    }
    set register [$driver getInst]
    set loads {}
    foreach term [$data getITerms] {
        if {$term eq $driver || [$term getInst] eq $pad} continue
        set pin [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if {!($pin eq "SCD" && [string match sg13g2_sdf* $master]) && !($pin eq "D" && [string match sg13g2_dl* $master])} {
            error "[$data getName] drives [[$term getInst] getName]/$pin, which is not a scan input"
        }
        lappend loads $term
    }
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block $branch_master scan_branch_buffer_$port]
    set branch [odb::dbNet_create $block scan_branch_$port]
    foreach term $loads { $term connect $branch }
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    puts "$port: scan branch of [$register getName] to [llength $loads] loads behind [$buffer getName]"
}

# REPAIR AND LEGALIZE
global_connect
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# REPORT
# Stage numbers count shift cycles from scan_in[i]. A falling-edge flop
# carries the stage of the rising flop after it, and a lockup latch none.
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-7s %-10s %-16s %-8s %-8s" chain stages top_flops partition_flops lockups wire_um]
for {set i 0} {$i < $chain_count} {incr i} {
    set flops 0
    set latches 0
    set wire 0.0
    set last {}
    foreach entry [lindex $listing $i] {
        lassign $entry kind inst
        if {$kind eq "lockup"} { incr latches } else { incr flops }
        set here [centre $inst]
        if {$last ne {}} { set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}] }
        set last $here
    }
    set stages [expr {[lindex $budgets $i] + [dict get $partition_lengths $i]}]
    puts $report [format "%-6d %-7d %-10d %-16d %-8d %-8.0f" $i $stages $flops [dict get $partition_lengths $i] $latches $wire]
}
puts $report ""
puts $report [format "%-12s %-28s %-8s %s" pad buffer action "next cell after repair"]
foreach entry $port_buffers {
    lassign $entry anchor port buffer action
    puts $report [format "%-12s %-28s %-8s %s" $port $buffer $action [join [port_neighbour $anchor] {, }]]
}
for {set i 0} {$i < $chain_count} {incr i} {
    puts $report ""
    puts $report "chain $i: scan_in\[$i\] pad"
    puts $report [format "%6s %-7s %9s %9s %-60s %s" stage kind x y instance clock_net]
    set stage 0
    foreach entry [lindex $listing $i] {
        lassign $entry kind inst clock
        lassign [centre $inst] x y
        switch $kind {
            rise { set shown [incr stage] }
            fall { set shown [expr {$stage + 1}] }
            default { set shown - }
        }
        puts $report [format "%6s %-7s %9.2f %9.2f %-60s %s" $shown $kind $x $y [$inst getName] $clock]
    }
    set first [expr {$stage + 1}]
    set last [expr {$stage + [dict get $partition_lengths $i]}]
    puts $report [format "%6s %-7s %s" "$first-$last" segment "[$partition getName] scan_in\[$i\] to scan_out\[$i\], in the order of $partition_report"]
    puts $report "chain $i: scan_out\[$i\] pad"
}
close $report

set lengths [lmap budget $budgets i [dict keys $partition_lengths] { expr {$budget + [dict get $partition_lengths $i]} }]
puts "chain stages $lengths, top segments $budgets, lockup latches $lockups"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "chains are unbalanced: $lengths" }

save_stage 6_chains
exit
