source flow/sindhu_tdoa/procs.tcl
set block [ord::get_db_block]

# CORE CLOCK INTO THE MUXES
# The muxes' core clock inputs, taken off before the tree was built, join
# the pad's net again, with repeaters on the long wires to them.
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
foreach term $shift_clock_inputs { $term connect $pad_net }
estimate_parasitics -placement
repair_clock_nets -max_wire_length [setting shift_clock_repeat_um]
detailed_placement

# CLOCK INTO THE READ CHANNEL
# The channel between the report SRAMs holds the head registers and the
# high SRAM's clock pin. It opens only at its east end: the SRAMs sit
# flush with the core's west and north edges, and nothing crosses an SRAM
# upright. The tree builder clusters by distance as if the SRAMs were not
# there. In r37 it drove the channel's western leaves from branch buffers
# below the low SRAM; routed round the SRAM's east end (2,208 um of wire
# for a pin box of 393 um), the far leaf took 0.601 ns and its registers
# came 0.2 ns after every other core clock register, 0.678 ns of skew over
# both levels. A repeater at the mouth in series with those nets was 0.03
# ns worse (r37, attempt 1). Here the loads inside the channel of every
# tree net whose driver lies outside it and west of its mouth go to new
# branch buffers inside the channel, at most the cluster size each, which
# take the driver's place in the tree: their input joins the tree net of
# the driver's own input level whose driver lies nearest the mouth, so the
# wire runs along the open channel and the depth in the tree stays.
proc tree_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}]
}

# Buffers from a net's driver up to the first driver that is no tree
# buffer, and that driver's net
proc tree_depth {net} {
    set depth 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} { return [list $depth $net] }
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc channel_loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr count }
    }
    return $count
}

set cluster [setting cts_cluster_size]
set dbu [$block getDbUnitsPerMicron]
lassign [report_srams] lower upper
set channel_x0 [[$upper getBBox] xMin]
set channel_x1 [[$upper getBBox] xMax]
set channel_y0 [[$lower getBBox] yMax]
set channel_y1 [[$upper getBBox] yMin]
set mouth [list $channel_x1 [expr {($channel_y0 + $channel_y1) / 2}]]
proc in_channel {point} {
    lassign $point x y
    return [expr {$x >= $::channel_x0 && $x <= $::channel_x1 && $y >= $::channel_y0 && $y <= $::channel_y1}]
}

# Stranded loads, by the depth and root of the net that drives them
set stranded {}
set stranded_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} continue
    set origin [pin_center $driver]
    if {[in_channel $origin] || [lindex $origin 0] > $channel_x1} continue
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set location [pin_center $term]
        if {[in_channel $location]} { lappend loads [list $term {*}$location] }
    }
    if {![llength $loads]} continue
    lassign [tree_depth $net] depth root
    dict lappend stranded [list $depth [$root getName] [[$driver getInst] getMaster]] {*}$loads
    lappend stranded_nets [$net getName]
    puts [format "read channel: %s from %s at (%.0f, %.0f) um drives %d loads in the channel" [$net getName] \
        [[$driver getInst] getName] {*}[lmap value $origin { expr {$value / double($dbu)} }] [llength $loads]]
}

set channel_buffers 0
dict for {key loads} $stranded {
    lassign $key depth root_name master
    # Feeds: tree nets one level up on the same root, nearest the mouth first
    set feeds {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} continue
        lassign [tree_depth $net] feed_depth feed_root
        if {$feed_depth != $depth - 1 || [$feed_root getName] ne $root_name} continue
        set origin [pin_center $driver]
        if {[lindex $origin 0] < $channel_x1 && ![in_channel $origin]} continue
        lappend feeds [list $net [expr {abs([lindex $origin 0] - [lindex $mouth 0]) + abs([lindex $origin 1] - [lindex $mouth 1])}]]
    }
    if {![llength $feeds]} { error "read channel: no tree net at depth [expr {$depth - 1}] of $root_name reaches the mouth" }
    set feeds [lsort -integer -index 1 $feeds]

    # Groups of at most the cluster size, equal in count, cut along the channel
    set loads [lsort -integer -index 1 $loads]
    set count [expr {int(ceil([llength $loads] / double($cluster)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        set feed NULL
        foreach item $feeds {
            if {[channel_loads [lindex $item 0]] < $cluster} {
                set feed [lindex $item 0]
                break
            }
        }
        if {$feed eq "NULL"} { error "read channel: no feed net with room under the cluster size" }
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set index [incr channel_buffers]
        set buffer [odb::dbInst_create $block $master clkbuf_channel_$index]
        set net [odb::dbNet_create $block clknet_channel_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        foreach load $group {
            set term [lindex $load 0]
            $term disconnect
            $term connect $net
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        puts "read channel: clkbuf_channel_$index takes [llength $group] loads from [$feed getName]"
    }
}

# Drivers left with no load go, up to the first buffer that still has one
foreach name $stranded_nets {
    set net [$block findNet $name]
    while {$net ne "NULL" && [channel_loads $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} break
        set upstream [[[$driver getInst] findITerm A] getNet]
        puts "read channel: [[$driver getInst] getName] has no load left and goes"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $upstream
    }
}
puts "read channel: $channel_buffers branch buffers added"
detailed_placement

# LATE CORE CLOCK SINKS
# The lockup latches ahead of the partition's scan_in pins sit at the pins,
# far from the top's registers, and the tree builder gave them a branch of
# their own that arrives well after every register. Each core clock sink
# that late joins the nearest leaf of the register tree with room under
# the cluster size. Where that leaf lies farther than far_sink_um, the sink
# gets a copy of the nearest leaf's buffer at its pin, on the same input
# net, instead: in r37 a lockup latch above the partition joined a leaf in
# the read channel 1,500 um away, whose seven head registers then came
# 0.05 ns after the channel's others (global route estimate).
set cluster [setting cts_cluster_size]
set far [expr {round([setting far_sink_um] * [$block getDbUnitsPerMicron])}]
estimate_parasitics -placement
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} continue
    lappend sinks [list $term [get_property $pin arrival_max_rise]]
}
set arrivals [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
set limit [expr {[lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]] + [setting late_sink_margin]}]
set latest {}
foreach sink $sinks {
    lassign $sink term arrival
    set name [[$term getNet] getName]
    if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} { dict set latest $name $arrival }
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    if {![dict exists $latest [$net getName]] || [dict get $latest [$net getName]] > $limit} continue
    lappend leaves $net
}
proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr count }
    }
    return $count
}

set moved 0
set late_copies 0
foreach sink $sinks {
    lassign $sink term arrival
    if {$arrival <= $limit} continue
    set box [[$term getInst] getBBox]
    set best NULL
    set nearest NULL
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        set distance [expr {abs([[$driver getBBox] xMin] - [$box xMin]) + abs([[$driver getBBox] yMin] - [$box yMin])}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        if {[load_count $net] >= $cluster} continue
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL" && $nearest eq "NULL"} continue
    if {$best eq "NULL" || $best_distance > $far} {
        set driver [[$nearest getFirstOutput] getInst]
        set input [[$driver findITerm A] getNet]
        if {[load_count $input] < $cluster} {
            set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_late_[incr late_copies]]
            set best [odb::dbNet_create $block clknet_late_$late_copies]
            $best setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $best
            $copy setLocation [$box xMin] [$box yMin]
            $copy setPlacementStatus PLACED
            lappend leaves $best
            puts "late core clock sink [[$term getInst] getName]: a copy of [$driver getName] at its pin"
        } elseif {$best eq "NULL"} {
            continue
        }
    }
    set net [$term getNet]
    $term disconnect
    $term connect $best
    incr moved

    # Buffers left with no load go, up to the first one that still has one
    while {[load_count $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
        set upstream [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $upstream
    }
}
puts "late core clock sinks moved to register leaves: $moved, $late_copies of them on copies of the nearest leaf buffer"
estimate_parasitics -placement
buffer_far_clock_sinks far_sink_buffer
detailed_placement

# PARTITION LATENCY
# The skew limit holds over every core clock register of both levels. The
# partition's registers see its pin's arrival plus the tree inside it,
# which the slow view gives as the clock tree paths of core_clk, measured
# on the routed partition. The branch that arrives early gets delay
# buffers at its first buffer, until the middle of the partition's range
# meets the middle of the top's.
set partition NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting partition_master]} { set partition $inst }
}
set clock_pin [get_pins [$partition getName]/core_clk]

set view [macro_view [setting partition_master] lib slow]
set file [open $view]
set text [read $file]
close $file
set inside {}
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
        error "$view gives no $kind clock tree path"
    }
    lappend inside $value
}
lassign $inside inside_min inside_max

# The view is written underated, so the balance is made without derates.
# Clock wires are estimated as Metal4 for the balance alone. The default
# clock wire of 2.5 ohm/um put the top's registers 0.27 ns late against
# the routed chip of r18, and the partition's pin 0.1 ns late, which moved
# the balance by four delay buffers the wrong way.
unset_timing_derate
set_wire_rc -clock -layer [setting cts_balance_wire_layer]

# Arrival at the slow corner, and the nets from a pin back to the pad
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc nets_to_root {term} {
    set nets {}
    set net [$term getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

# Edge-triggered registers and SRAMs of the top on core_clk, as the
# project's clock check counts them
proc top_registers {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] eq [$::partition getName]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
        lappend pins $pin
    }
    return $pins
}

# The top's range is taken between its 2nd and 98th percentiles. A few far
# sinks get a buffer of their own later, and the placement estimate put
# the latest of them 0.5 ns after the routed arrival in r18.
proc spread {} {
    set values [lsort -real [lmap pin [top_registers] { arrival $pin }]]
    set count [llength $values]
    set top_low [lindex $values [expr {int(0.02 * ($count - 1))}]]
    set top_high [lindex $values [expr {int(0.98 * ($count - 1))}]]
    set pin_arrival [arrival $::clock_pin]
    set partition_min [expr {$pin_arrival + $::inside_min}]
    set partition_max [expr {$pin_arrival + $::inside_max}]
    set offset [expr {($top_low + $top_high - $partition_min - $partition_max) / 2.0}]
    return [list $offset $top_low $top_high $partition_min $partition_max [lindex $values 0] [lindex $values end] $pin_arrival]
}

proc spread_line {label figures} {
    lassign $figures offset top_low top_high partition_min partition_max top_min top_max pin_arrival
    return [format "%s: pin %.3f ns, top registers %.3f to %.3f ns (all %.3f to %.3f), partition registers %.3f to %.3f ns, offset %+.3f ns" \
        $label $pin_arrival $top_low $top_high $top_min $top_max $partition_min $partition_max $offset]
}

estimate_parasitics -placement
set partition_term [$partition findITerm core_clk]
set partition_nets [nets_to_root $partition_term]
set register_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set nets [nets_to_root [$inst findITerm CLK]]
    if {[lindex $nets end] eq [lindex $partition_nets end]} {
        set register_nets $nets
        break
    }
}
set common NULL
foreach net $partition_nets {
    if {[lsearch -exact $register_nets $net] >= 0} {
        set common $net
        break
    }
}
if {$common eq "NULL"} { error "the partition's clock pin and the top's registers share no clock net" }

# First pin of each branch below the common net
proc branch_pin {nets common} {
    set index [lsearch -exact $nets $common]
    if {$index == 0} { return NULL }
    set below [lindex $nets [expr {$index - 1}]]
    return [[[$below getFirstOutput] getInst] findITerm A]
}
set partition_branch [expr {[lindex $partition_nets 0] eq $common ? $partition_term : [branch_pin $partition_nets $common]}]
set register_branch [branch_pin $register_nets $common]

set delay_buffer [setting partition_delay_buffer]
set step [setting partition_delay_step]
set report [open $build/reports/cts_partition_latency.txt w]
set figures [spread]
set offset [lindex $figures 0]
puts $report [format "partition view (slow): tree inside %.3f to %.3f ns" $inside_min $inside_max]
puts $report "underated, clock wires as [setting cts_balance_wire_layer]"
puts $report [spread_line before $figures]
set delays {partition 0 register 0}
set added 0
while {abs($offset) > $step / 2.0 && $added < [setting partition_delay_limit]} {
    set side [expr {$offset > 0 ? "partition" : "register"}]
    set branch [expr {$side eq "partition" ? $partition_branch : $register_branch}]
    if {$branch eq "NULL"} { error "no branch pin to delay" }
    set name "[[$branch getInst] getName]/[[$branch getMTerm] getName]"
    set dbu [$block getDbUnitsPerMicron]
    set location [lmap value [[$branch getInst] getLocation] { expr {$value / double($dbu)} }]
    dict incr delays $side
    set buffer partition_latency_[incr added]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name] -location $location \
        -buffer_name $buffer -net_name ${buffer}_clock
    # insert_buffer may append a number to the names that it is given
    set cell NULL
    foreach candidate [$block getInsts] {
        if {[string match ${buffer}* [$candidate getName]]} { set cell $candidate }
    }
    if {$cell eq "NULL"} { error "insert_buffer left no $buffer" }
    [[$cell findITerm X] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set figures [spread]
    set offset [lindex $figures 0]
}
puts $report [spread_line [format "after %d delay buffers on the partition branch and %d on the register branch" \
    [dict get $delays partition] [dict get $delays register]] $figures]
lassign $figures offset top_low top_high partition_min partition_max top_min top_max
set low [expr {min($top_min, $partition_min)}]
set high [expr {max($top_max, $partition_max)}]
puts $report [format "core clock over both levels, underated: insertion %.3f ns, spread %.3f ns" $high [expr {$high - $low}]]
close $report
puts [exec cat $build/reports/cts_partition_latency.txt]

# Derates and the default wire estimate back for the repairs
set_layer_parasitics
read_constraints func
estimate_parasitics -placement

# BOARD OUTPUT REGISTERS
# The tree reaches the registers of irq and the strobes, beside their pads,
# through the die's centre and back: their clocks came 3.06 to 3.13 ns after
# the port in r46, their output slack fell under release 1.0's, and the
# strobe_pd leaf net's long wire took its clock edge past the 150 ps limit
# (r47). They get a buffer of their own on the tree net board_output_tap_levels
# above their leaves, which ends the branch that served only them.
proc board_output_register {port} {
    set pad NULL
    foreach term [[[$::block findBTerm $port] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isPad]} { set pad [$term getInst] }
    }
    if {$pad eq "NULL"} { error "no pad cell on $port" }
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        error "no scan flop drives the pad of $port"
    }
    return [$driver getInst]
}

proc tree_tap {term levels} {
    set net [$term getNet]
    set counted 0
    while {$counted < $levels} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            error "[[$term getInst] getName]: the tree ends [expr {$levels - $counted}] levels below its tap"
        }
        if {[tree_buffer [$driver getInst]]} { incr counted }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set board_terms {}
set tap NULL
foreach port [setting board_outputs] {
    set term [[board_output_register $port] findITerm CLK]
    set net [tree_tap $term [setting board_output_tap_levels]]
    if {$tap ne "NULL" && $net ne $tap} { error "board output $port: its tap [$net getName] is not [$tap getName]" }
    set tap $net
    lappend board_terms $term
}
set before [lmap term $board_terms { get_property [sta::find_pin [[$term getInst] getName]/CLK] arrival_max_rise }]
set driver [[$tap getFirstOutput] getInst]
set board_buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_board_outputs]
set board_net [odb::dbNet_create $block clknet_board_outputs]
$board_net setSigType CLOCK
[$board_buffer findITerm A] connect $tap
[$board_buffer findITerm X] connect $board_net
$board_buffer setLocation {*}[$driver getLocation]
$board_buffer setPlacementStatus PLACED
foreach term $board_terms {
    set net [$term getNet]
    $term disconnect
    $term connect $board_net
    while {[load_count $net] == 0} {
        set up [$net getFirstOutput]
        if {$up eq "NULL" || ![regexp {^sg13g2_buf_} [[[$up getInst] getMaster] getName]]} break
        set upstream [[[$up getInst] findITerm A] getNet]
        odb::dbInst_destroy [$up getInst]
        odb::dbNet_destroy $net
        set net $upstream
    }
}
detailed_placement
estimate_parasitics -placement
set after [lmap term $board_terms { get_property [sta::find_pin [[$term getInst] getName]/CLK] arrival_max_rise }]
set figures [spread]
set file [open $build/reports/cts_board_outputs.txt w]
puts $file [format "board output registers on [$tap getName] through [$board_buffer getName]: clock %s ns before, %s ns after (placement estimate)" \
    [join [lmap value $before { format %.3f $value }] " "] [join [lmap value $after { format %.3f $value }] " "]]
puts $file [format "top registers %.3f to %.3f ns, partition registers %.3f to %.3f ns" {*}[lrange $figures 5 6] {*}[lrange $figures 3 4]]
close $file
puts [exec cat $build/reports/cts_board_outputs.txt]

# REPAIR AFTER THE BALANCE
# The channel's new buffers moved clock arrivals too
if {$added || $channel_buffers || [llength $board_terms]} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin [setting cts_setup_margin] -repair_tns 100
    repair_timing -hold -hold_margin [setting cts_hold_margin]
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    set summary [format "after the balance: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary
    set file [open $build/reports/cts_summary.txt a]
    puts $file $summary
    close $file
}

# SHIFT HOLD
# In shift every register runs on the core clock, through the clock muxes,
# so the paths between the domains' trees get a hold check that the
# functional constraints drop. The shift constraints are read over the
# functional ones for this repair, which ends the stage.
read_sdc constraints/sindhu_tdoa/shift.sdc
estimate_parasitics -placement
puts [format "shift hold WNS before repair %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin [setting cts_hold_margin]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set summary [format "shift hold WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set file [open $build/reports/cts_summary.txt a]
puts $file $summary
close $file
