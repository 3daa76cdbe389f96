source flow/setup.tcl
open_stage 6_chains {slow fast}
set ::scan_free 1
read_constraints func
set_layer_parasitics
hook cts pre

set block [ord::get_db_block]
set cluster_size [setting cts_cluster_size]

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own and clocks
# them well before the registers. They are taken off the clock net while
# the tree is built and hung on leaf nets of the register tree after it.
set register_clocks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
    dict set register_clocks [get_full_name $pin] 1
}
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match [setting_or cts_late_macros RM_IHPSG13_*] [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        set name "[$inst getName]/[[$term getMTerm] getName]"
        if {![dict exists $register_clocks $name] || [$term getNet] eq "NULL"} continue
        lappend detached [list $term [[$term getNet] getName]]
        $term disconnect
    }
}
puts "macro clock pins detached: [llength $detached]"

# TREE
# IHP's fanout limit of 8 holds on clock nets too, which sets the cluster
# size. The buffer distance keeps the trunk's slew inside the limit.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
clock_tree_synthesis \
    -buf_list [setting cts_buffers] \
    -root_buf [setting cts_root_buffer] \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter [setting cts_cluster_diameter] \
    -distance_between_buffers [setting cts_buffer_distance] \
    -balance_levels \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# MACRO CLOCK PINS BACK ON THE TREE
# Each pin joins the nearest leaf net that still has room under the
# cluster size and whose buffers lead back to the pin's own clock net
# without a clock gate.
proc clock_leaves {root_name} {
    set leaves {}
    foreach net [$::block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]] || ![string match clk* [$cell getName]]} continue
        if {[sink_count $net] == 0} continue
        set trace $net
        while {[$trace getName] ne $root_name} {
            set up [$trace getFirstOutput]
            if {$up eq "NULL" || ![regexp {^sg13g2_buf_} [[[$up getInst] getMaster] getName]]} break
            set trace [[[$up getInst] findITerm A] getNet]
        }
        if {[$trace getName] eq $root_name} { lappend leaves $net }
    }
    return $leaves
}

proc sink_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [regexp {^sg13g2_s?df} [[[$term getInst] getMaster] getName]]} { incr count }
    }
    return $count
}

proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr count }
    }
    return $count
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves_by_root {}
foreach item $detached {
    lassign $item term root_name
    if {![dict exists $leaves_by_root $root_name]} {
        dict set leaves_by_root $root_name [clock_leaves $root_name]
    }
    lassign [centre [$term getBBox]] x y
    set best NULL
    set best_distance 0
    foreach net [dict get $leaves_by_root $root_name] {
        if {[load_count $net] >= $cluster_size} continue
        lassign [centre [[[$net getFirstOutput] getInst] getBBox]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "no leaf net with room for [[$term getInst] getName]" }
    $term connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$term getInst] getName] [[$term getMTerm] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# TREE FANOUT
# The tree builder clusters no sinks below a gate with fewer than 200 of
# them, and where such a gate's H-tree is shorter than the buffer distance
# it puts no buffer at the branch points. The root buffer then drives every
# leaf buffer (16 on three lag gates). Each such buffer is copied onto its
# own input net, and every copy takes one group of at most the cluster
# size, cut across the loads' longer side.
proc cut_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set left [expr {$size * int(ceil([llength $items] / (2.0 * $size)))}]
    return [concat [cut_groups [lrange $items 0 [expr {$left - 1}]] $size] [cut_groups [lrange $items $left end] $size]]
}

set overloaded {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [load_count [[$inst findITerm X] getNet]] > $cluster_size} {
        lappend overloaded $inst
    }
}
set copies 0
foreach inst $overloaded {
    set input [[$inst findITerm A] getNet]
    set loads {}
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {[$term isInputSignal]} { lappend loads [list $term {*}[centre [[$term getInst] getBBox]]] }
    }
    set groups [cut_groups $loads $cluster_size]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_copy_[incr copies]]
        set net [odb::dbNet_create $block clknet_copy_$copies]
        $net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $net
        foreach load $group {
            set term [lindex $load 0]
            $term disconnect
            $term connect $net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
    }
    puts "[$inst getName]: [llength $loads] loads in [llength $groups] groups"
    if {[load_count $input] > $cluster_size} { error "[$input getName] has [load_count $input] loads after the copies" }
}
puts "tree buffers over the cluster size: [llength $overloaded], copies added: $copies"

# The tree's buffers are legalized before timing repair, so that the
# repair sees the clock arrivals that the routed tree will have.
detailed_placement

# SKEW
# The tree builder balances the gated branches against the free ones only
# coarsely. Register clock pins that see the clock early get a delay buffer
# ahead of them, net by net and round by round, until every net's
# registers lie within the skew window of the latest at the slow corner.
# Clock gates and buffers on such a net stay ahead of the delay, because
# what they drive would move with it.
proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        set name [get_full_name $net]
        if {![dict exists $arrivals $name] || $arrival > [dict get $arrivals $name arrival]} {
            dict set arrivals $name arrival $arrival
        }
        dict set arrivals $name net $net
        dict set arrivals $name pins [concat [expr {[dict exists $arrivals $name pins] ? [dict get $arrivals $name pins] : {}}] [list $pin]]
    }
    return $arrivals
}

set window [setting cts_skew_window]
set delay_buffer [setting cts_delay_buffer]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delays 0
for {set round 1} {$round <= [setting cts_skew_rounds]} {incr round} {
    set arrivals [register_arrivals]
    set values [lmap name [dict keys $arrivals] { dict get $arrivals $name arrival }]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts [format "skew round %d: register clock arrivals %.3f to %.3f ns" $round $earliest $latest]
    set early 0
    dict for {name entry} $arrivals {
        if {[dict get $entry arrival] >= $latest - $window} continue
        incr delays
        incr early
        insert_buffer -buffer_cell $delay_buffer -net [dict get $entry net] -load_pins [dict get $entry pins] \
            -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
    }
    if {$early == 0} break
    puts "skew round $round: $early nets delayed"
    detailed_placement
    estimate_parasitics -placement
}

# TIMING AFTER THE TREE
# The constraints are read again now that the clocks are propagated, so
# that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_latency -clocks [all_clocks] > $build/reports/cts_latency_before_repair.txt

repair_timing -setup -setup_margin [setting cts_setup_margin] -repair_tns 100
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin [setting cts_setup_margin] -repair_tns 100 -sequence "unbuffer,sizedown,sizeup,swap,clone,split"
}
repair_timing -hold -hold_margin [setting cts_hold_margin]

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_clock_latency -clocks [all_clocks] > $reports/cts_latency.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
utl::teeFileBegin $reports/cts_area.txt
report_design_area
utl::teeFileEnd
set summary [format "after the tree: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set file [open $reports/cts_summary.txt w]
puts $file $summary
close $file

hook cts post
save_stage 7_cts
