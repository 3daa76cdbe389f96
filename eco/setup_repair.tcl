source flow/setup.tcl
source eco/lib014.tcl
set margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set skew_room $::env(SKEW_ROOM_NS)
set tag $::env(ECO_TAG)
set round $::env(ROUND)
set out $::env(OUT_DB)

read_db $::env(IN_DB)
define_corners slow fast
foreach corner {slow fast} {
    read_libraries $corner [used_macros] [list -corner $corner]
}
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
    read_spef -corner $corner $::env(IN_SPEF)/$corner.spef
}

# Each change is timed before it is kept. It must raise its endpoint's
# slack and keep the level's total negative slack, and hold must stay over
# HOLD_MARGIN in function mode and with test_mode set.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_masters [setting fill_cells]
# The round's log is opened for each line, so that no channel stays open
# across the router's runs
close [open $::env(OUT_LOG) w]
proc note {text} {
    set file [open $::env(OUT_LOG) a]
    puts $file $text
    close $file
}
proc say {text} {
    note $text
    puts "eco: $text"
}

proc setup_wns {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc setup_tns {} { sta::time_sta_ui [sta::total_negative_slack_cmd max] }
proc hold_wns {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

# Hold with test_mode set, as the shift mode's scan hops see it
proc with_test_mode {script} {
    set port [get_ports test_mode]
    unset_case_analysis $port
    set_case_analysis 1 $port
    set failed [catch {uplevel 1 $script} result options]
    unset_case_analysis $port
    set_case_analysis 0 $port
    if {$failed} { return -options $options $result }
    return $result
}
proc hold_both {} {
    return [expr {min([hold_wns], [with_test_mode { hold_wns }])}]
}

proc find_pin_named {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq "NULL"} { error "pin $name not found" }
    return $pin
}
proc endpoint_slack {name} { get_property [find_pin_named $name] slack_max }

# FAILING ENDPOINTS
# A lockup latch borrows what its path needs and reads 0 ns, which is met
proc failing_endpoints {} {
    set found {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::margin] {
        set slack [get_property $path slack]
        set endpoint [get_property $path endpoint]
        set master [get_property [get_cells -of_objects $endpoint] ref_name]
        if {$slack >= 0 && [string match sg13g2_dl* $master]} continue
        if {$slack < $::margin} { lappend found [list [get_full_name $endpoint] $slack] }
    }
    return [lsort -real -index 1 $found]
}

set start_setup [setup_wns]
set start_tns [setup_tns]
set start_hold [hold_both]
set failing [failing_endpoints]
set missing 0
foreach entry $failing { if {[lindex $entry 1] < 0} { incr missing } }
say [format "round %d: read %s; setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast, both modes); %d endpoints under %.3f ns, %d under 0" \
    $round $::env(IN_DB) $start_setup $start_tns $start_hold [llength $failing] $margin $missing]
foreach entry $failing { say [format "  failing %s %.3f ns" {*}$entry] }

# ROWS
# Each row's cells in x order, so that the sites beside a cell are found
# without a search of the whole block
proc row_key {inst} { return [[$inst getBBox] yMin] }
proc build_rows {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore]} continue
        dict lappend rows [row_key $inst] [list [[$inst getBBox] xMin] $inst]
    }
    set sorted [dict create]
    dict for {y entries} $rows { dict set sorted $y [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }] }
    return $sorted
}
set rows [build_rows]
proc refresh_row {y} {
    set entries {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isCore] || [[$inst getBBox] yMin] != $y} continue
        lappend entries [list [[$inst getBBox] xMin] $inst]
    }
    dict set ::rows $y [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
}
proc is_filler {inst} { expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0} }

# Abutting fillers beside a cell, on one side, until they cover width
proc fillers_beside {inst side width} {
    set row [dict get $::rows [row_key $inst]]
    set index [lsearch -exact $row $inst]
    set step [expr {$side eq "right" ? 1 : -1}]
    set edge [expr {$side eq "right" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
    set taken {}
    set covered 0
    for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $row] && $covered < $width} {incr i $step} {
        set other [lindex $row $i]
        set box [$other getBBox]
        if {($side eq "right" && [$box xMin] != $edge) || ($side eq "left" && [$box xMax] != $edge)} break
        if {![is_filler $other]} break
        lappend taken $other
        incr covered [$box getDX]
        set edge [expr {$side eq "right" ? [$box xMax] : [$box xMin]}]
    }
    if {$covered < $width} { return {} }
    return [list $taken $covered]
}

# Leftover sites get the largest fillers that fit
set new_fillers 0
proc refill {x y orient width} {
    foreach name $::fill_masters {
        set master [$::db findMaster $name]
        while {$width >= [$master getWidth]} {
            set filler [odb::dbInst_create $::block $master ${::tag}_r${::round}_filler_[incr ::new_fillers]]
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus PLACED
            note "  filler added [$filler getName] $name at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
            incr x [$master getWidth]
            incr width -[$master getWidth]
        }
    }
    if {$width} { error "$width dbu of a gap left unfilled" }
}
proc remove_fillers {fillers} {
    foreach filler $fillers {
        set box [$filler getBBox]
        note "  filler removed [$filler getName] [[$filler getMaster] getName] at [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]"
        odb::dbInst_destroy $filler
    }
}

# SIZING
# The next larger drive of a cell's own function, with the same pins
proc larger_master {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> base drive]} { return "" }
    foreach next {2 4 8 16} {
        if {$next <= $drive} continue
        set candidate [$::db findMaster ${base}_$next]
        if {$candidate eq "NULL" || [get_lib_cells -quiet ${base}_$next] eq ""} continue
        set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
        if {$pins ne [lsort [lmap term [$candidate getMTerms] { $term getName }]]} continue
        return $candidate
    }
    return ""
}

# Sites for a cell that grows: fillers on its right keep its origin, and
# fillers on its left move it by the growth
proc room_to_grow {inst master} {
    set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
    if {$growth <= 0} { return [list right {} 0] }
    foreach side {right left} {
        set found [fillers_beside $inst $side $growth]
        if {[llength $found]} { return [list $side {*}$found] }
    }
    return {}
}

set changed [dict create]
proc touch {inst} { dict set ::changed [$inst getName] $inst }

proc apply_size {inst master side taken covered} {
    set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
    set box [$inst getBBox]
    set x [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    set orient [$inst getOrient]
    remove_fillers $taken
    $inst swapMaster $master
    if {$side eq "left"} {
        $inst setLocation [expr {$x - $growth}] $y
        refill [expr {$x - $covered}] $y $orient [expr {$covered - $growth}]
    } else {
        $inst setLocation $x $y
        refill [expr {$right + $growth}] $y $orient [expr {$covered - $growth}]
    }
    touch $inst
    refresh_row $y
    return [expr {[[$inst getBBox] xMin] != $x}]
}

# The cells of a path, launch register included, that sizing may change
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[lsearch -exact $cells $inst] >= 0} continue
        if {![[$inst getMaster] isCore] || [string match clkbuf* [$inst getName]]} continue
        if {[get_property $pin direction] ne "output"} continue
        lappend cells $inst
    }
    return $cells
}

proc try_sizing {endpoint} {
    set best ""
    set base [endpoint_slack $endpoint]
    set base_tns [setup_tns]
    set paths [find_timing_paths -path_delay max -scenes slow -to [find_pin_named $endpoint] -group_path_count 1]
    foreach inst [path_cells [lindex $paths 0]] {
        set master [larger_master [$inst getMaster]]
        if {$master eq ""} continue
        set room [room_to_grow $inst $master]
        if {![llength $room]} continue
        set old [$inst getMaster]
        $inst swapMaster $master
        set slack [endpoint_slack $endpoint]
        set tns [setup_tns]
        set hold [hold_both]
        $inst swapMaster $old
        set gain [expr {$slack - $base}]
        if {$gain < $::env(SIZING_GAIN_NS) || $tns < $base_tns - 0.0005 || $hold < min($::hold_margin, $::start_hold)} continue
        if {$best eq "" || $gain > [lindex $best 0]} { set best [list $gain $inst $master $room] }
    }
    if {$best eq ""} { return 0 }
    lassign $best gain inst master room
    set from [[$inst getMaster] getName]
    lassign $room side taken covered
    set moved [apply_size $inst $master $side $taken $covered]
    say [format "  sized %s %s -> %s%s: %s %.3f ns (+%.3f)" [$inst getName] $from [$master getName] \
        [expr {$moved ? " (moved left)" : ""}] $endpoint [endpoint_slack $endpoint] $gain]
    return 1
}

# USEFUL SKEW
# A filler run near a point, in its row or the rows next to it, that takes
# a cell of a width: a run whose fillers add up to the width exactly wins,
# then the nearest
proc filler_runs_in {y} {
    set runs {}
    set run {}
    foreach inst [dict get $::rows $y] {
        if {[is_filler $inst] && ([llength $run] == 0 || [[[lindex $run end] getBBox] xMax] == [[$inst getBBox] xMin])} {
            lappend run $inst
            continue
        }
        if {[llength $run]} { lappend runs $run }
        set run [expr {[is_filler $inst] ? [list $inst] : {}}]
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}
proc choose_gap {x y width reach} {
    set best ""
    dict for {row_y -} $::rows {
        if {abs($row_y - $y) > $reach} continue
        foreach run [filler_runs_in $row_y] {
            set left [[[lindex $run 0] getBBox] xMin]
            set right [[[lindex $run end] getBBox] xMax]
            if {$right - $left < $width} continue
            foreach side {left right} {
                set ordered [expr {$side eq "left" ? $run : [lreverse $run]}]
                set taken {}
                set covered 0
                foreach filler $ordered {
                    if {$covered >= $width} break
                    lappend taken $filler
                    incr covered [[$filler getBBox] getDX]
                }
                set start [expr {$side eq "left" ? $left : $right - $covered}]
                set distance [expr {abs($start - $x) + abs($row_y - $y)}]
                if {$distance > $reach} continue
                set cost [list [expr {$covered != $width}] $distance]
                if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
                    ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                    set best [list $cost $row_y $start $taken $covered]
                }
            }
        }
    }
    return [lrange $best 1 end]
}
proc place_in_gap {inst x y reach} {
    set gap [choose_gap $x $y [[$inst getMaster] getWidth] $reach]
    if {![llength $gap]} { return 0 }
    lassign $gap row_y start taken covered
    set orient [[lindex $taken 0] getOrient]
    remove_fillers $taken
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
    refill [expr {$start + [[$inst getMaster] getWidth]}] $row_y $orient [expr {$covered - [[$inst getMaster] getWidth]}]
    return 1
}

proc worst_pin_slack {inst type kind} {
    set worst 1e30
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} continue
        if {$type eq "output" ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
        set pin [find_pin_named [$inst getName]/[[$term getMTerm] getName]]
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin $kind]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set skew_buffers 0
proc try_skew {endpoint} {
    set pin [find_pin_named $endpoint]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isCore]} { return 0 }
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} { return 0 }
    if {[worst_pin_slack $inst output slack_max] < $::skew_room} { return 0 }
    set before [endpoint_slack $endpoint]
    set before_tns [setup_tns]
    lassign [$inst getLocation] x y
    set name ${::tag}_r${::round}_skew_buffer_[incr ::skew_buffers]
    insert_buffer -buffer_cell $::env(SKEW_BUFFER) -load_pins $clock_pin \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name
    set buffer [[[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput] getInst]
    if {![string match ${name}* [$buffer getName]]} { error "no clock buffer drives [get_full_name $clock_pin] after insert_buffer" }
    $buffer rename $name
    set after [endpoint_slack $endpoint]
    set hold [hold_both]
    set room [worst_pin_slack $inst output slack_max]
    if {$after <= $before || [setup_tns] < $before_tns - 0.0005 || $hold < min($::hold_margin, $::start_hold) || $room < 0} {
        remove_buffers $name
        incr ::skew_buffers -1
        say [format "  no skew at %s: setup %.3f -> %.3f ns, hold %.3f ns" $endpoint $before $after $hold]
        return 0
    }
    $buffer setPlacementStatus UNPLACED
    if {![place_in_gap $buffer $x $y [expr {round($::env(GAP_REACH_UM) * $::dbu)}]]} {
        remove_buffers $name
        incr ::skew_buffers -1
        say "  no filler gap for a clock buffer near [$inst getName]"
        return 0
    }
    touch $buffer
    refresh_row [[$buffer getBBox] yMin]
    say [format "  clock buffer %s (%s) at %s: %s %.3f -> %.3f ns, hold %.3f ns, outputs keep %.3f ns" $name $::env(SKEW_BUFFER) \
        [$inst getName] $endpoint $before $after $hold $room]
    return 1
}

# INCREMENTAL ROUTING
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer] \
    -clock [setting min_routing_layer]-[setting max_routing_layer]
foreach {layer adjustment} [setting grt_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repairs aim at the margin, and a round with no endpoint under 0 ends
# the rounds
if {$missing} {
    global_route -start_incremental
    # REPAIR_ORDER names the kinds of repair in the order they are tried.
    # Only endpoints that miss are repaired, each up to the margin.
    foreach kind $::env(REPAIR_ORDER) {
        foreach entry $failing {
            if {[lindex $entry 1] >= 0} continue
            set endpoint [lindex $entry 0]
            set steps [expr {$kind eq "skew" ? $::env(SKEW_BUFFERS) : $::env(SIZING_STEPS)}]
            for {set i 0} {$i < $steps && [endpoint_slack $endpoint] < $margin} {incr i} {
                if {![try_$kind $endpoint]} break
            }
        }
    }
    global_connect
    check_placement -verbose

    # Nets on the changed cells lose their wires and are routed again
    set touched [dict create]
    dict for {name inst} $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
    set reports [file dirname $::env(OUT_LOG)]
    set route_args [list -output_drc $reports/${tag}_r${round}_drc.rpt -droute_end_iter [setting route_iterations] -verbose 1]
    detailed_route {*}$route_args
    for {set pass 1} {$pass <= [setting route_antenna_rounds] && [check_antennas]} {incr pass} {
        repair_antennas [setting antenna_diode] -iterations 5 -ratio_margin 10
        global_connect
        detailed_route {*}$route_args
    }
    check_antennas -report_file $reports/${tag}_r${round}_antennas.txt
    global_connect
    set file [open $reports/${tag}_r${round}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    say "round $round: [dict size $changed] cells changed, [dict size $touched] nets routed again, router markers $markers"
    foreach name [lsort [dict keys $touched]] { note "  routed $name" }
    if {$markers} { error "the router left $markers markers, see $reports/${tag}_r${round}_drc.rpt" }
    if {![dict size $changed]} { say "round $round: no change could be made" }
} else {
    say "round $round: clean"
}
write_db $out
