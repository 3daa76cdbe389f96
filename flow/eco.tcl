source flow/setup.tcl
open_stage 9_route {slow fast}
set ::clock_tree_built 1
set ::scan_free 1
read_constraints func
set_layer_parasitics
hook eco pre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[setting eco_repair]} {
    # GLOBAL ROUTES
    # A routed database read from disk holds no global routes, and
    # repair_timing stops on RSZ-0074 when it rebuffers a net without one.
    # They are made again here, with the layers and adjustments of the global
    # route stage, before the repair round starts its incremental routing.
    set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer] \
        -clock [setting min_routing_layer]-[setting max_routing_layer]
    foreach {layer adjustment} [setting grt_adjustments] {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations [setting grt_iterations]

    # MACRO PIN NETS
    # The router cannot read back from a saved database the short diagonal
    # jogs that it drew to the macros' off-grid pins (DRT-1010). The nets on
    # macro pins lose their wires and are routed again in this session, before
    # the repair round extracts the parasitics.
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "eco: $count nets on macro pins routed again"
    set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
    detailed_route -output_drc $build/reports/eco_macro_nets_drc.rpt -droute_end_iter [setting route_iterations] -verbose 1
}
set reports $build/reports
set diode [setting antenna_diode]

# Extraction drops the router's patches from the database, so a level
# without ECO repair saves the routed database as it is, before extracting.
if {![setting eco_repair]} { save_stage 10_eco }
read_extracted_parasitics {slow fast}

proc slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# SHIFT HOLD
# In shift every domain runs on the core clock through the test-mode clock
# muxes, so the crossings into the core domain become hold paths of one
# clock, which function mode does not time (r29: -0.155 ns into
# u_adc_fifo.u_drop_sync). A level with such muxes (eco_shift_hold) also
# repairs hold with test_mode set by case analysis, and then returns to
# function mode. scan_en stays free, so the scan hops are timed as well.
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

lassign [slacks] setup_before hold_before
puts [format "routed: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $setup_before $hold_before]
set summary [open $reports/eco_summary.txt w]
puts $summary [format "before: setup WNS %.3f ns, hold WNS %.3f ns" $setup_before $hold_before]
if {[setting_or eco_shift_hold 0]} {
    set shift_before [with_test_mode { sta::time_sta_ui [sta::worst_slack_cmd min] }]
    puts $summary [format "before: hold WNS %.3f ns with test_mode set" $shift_before]
    if {$shift_before < 0} { set hold_before $shift_before }
}

# REPAIR ROUND
# Only cells that the repair adds or resizes may move. Nets whose pins
# changed lose their wires and are routed again from new guides.
if {![setting eco_repair]} {
    puts $summary "repair switched off by eco_repair"
} elseif {$setup_before < 0 || $hold_before < 0} {
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    # A level can limit setup repair to sizing (eco_setup_moves), because
    # buffering needs a tree from the global routes, which failed on a
    # routed partition net (RSZ-0074).
    set moves [setting_or eco_setup_moves {}]
    global_route -start_incremental

    # USEFUL SKEW
    # A register that misses the setup margin, and whose outputs have
    # eco_skew_room_ns to spare, gets its clock delayed by up to
    # eco_skew_steps buffers. A buffer moves only that register's capture
    # and launch, so the outputs' room bounds what it costs. This comes
    # ahead of sizing, on the extracted parasitics alone: after sizing the
    # repair's estimate read +0.036 ns where the extraction that followed
    # read -0.141 ns (r45). Hold repair follows.
    set skew_buffers 0
    for {set step 0} {$step < [setting_or eco_skew_steps 0]} {incr step} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max [setting eco_setup_margin]] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        foreach endpoint [lsort -unique $endpoints] {
            set pin [get_pins $endpoint]
            set cell [get_cells -of_objects $pin]
            set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
            set outputs [get_pins -of_objects $cell -filter "direction==output"]
            if {[llength $clock_pin] != 1 || ![llength $outputs]} continue
            set room [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_max }]]
            if {$room < [setting eco_skew_room_ns]} continue
            set slack_before [get_property $pin slack_max]
            set name eco_skew_buffer_[incr skew_buffers]
            insert_buffer -buffer_cell [setting eco_skew_buffer] -load_pins $clock_pin -buffer_name $name
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
            if {![string match $name* [get_name $driver]]} { error "no clock buffer drives $endpoint after insert_buffer" }
            set slack_after [get_property $pin slack_max]
            set left [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_max }]]
            puts [format "eco: clock buffer %s at %s: %.3f -> %.3f ns, outputs keep %.3f ns" [get_name $driver] $endpoint $slack_before $slack_after $left]
        }
    }
    repair_timing -setup -setup_margin [setting eco_setup_margin] -repair_tns [setting eco_repair_tns] \
        -max_passes [setting eco_repair_passes] {*}[expr {[llength $moves] ? [list -sequence $moves] : {}}]

    repair_timing -hold -hold_margin [setting eco_hold_margin]
    if {[setting_or eco_shift_hold 0]} {
        with_test_mode { repair_timing -hold -hold_margin [setting eco_hold_margin] }
    }

    # SLOW MACRO INPUTS
    # A macro input whose edge, on the extracted wires, is slower than
    # eco_macro_input_slew gets a buffer just outside the macro beside the
    # pin, so that the long wire ends on a cell input (r45: 0.596 ns at a
    # bank's address pin, limit 0.595 ns, from an o21ai_1 over 51 um).
    set slow_inputs 0
    if {[setting_or eco_macro_input_slew 0] > 0} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set edge [$inst getBBox]
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] isSpecial]} continue
                set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
                if {$pin eq "NULL" || [get_property $pin is_register_clock]} continue
                if {[get_property $pin slew_max] <= [setting eco_macro_input_slew]} continue
                set box [$term getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                set y [expr {$middle - [$edge yMin] < [$edge yMax] - $middle ?
                             [$edge yMin] / double($dbu) - [setting macro_halo] - 2.0 : [$edge yMax] / double($dbu) + [setting macro_halo] + 2.0}]
                insert_buffer -buffer_cell [setting eco_macro_input_buffer] -net [get_nets -of_objects $pin] -load_pins $pin \
                    -location [list $x $y] -buffer_name eco_macro_input_buffer_[incr slow_inputs]
                puts "eco: buffer under [get_full_name $pin]"
            }
        }
    }
    # A resized cell may move too: left locked, it overlapped its
    # neighbours (r31, 17 overlaps after 23 cells were sized up)
    foreach inst $moved {
        if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    foreach inst $moved { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental

    set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
    set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter [setting route_iterations] -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas $diode -iterations 5 -ratio_margin 10
        global_connect
        detailed_route {*}$route_args
    }
    global_connect

    read_extracted_parasitics {slow fast}
    lassign [slacks] setup_after hold_after
    puts $summary [format "after: setup WNS %.3f ns, hold WNS %.3f ns, %d nets rerouted" $setup_after $hold_after [dict size $touched]]
    if {[setting_or eco_shift_hold 0]} {
        puts $summary [format "after: hold WNS %.3f ns with test_mode set" [with_test_mode { sta::time_sta_ui [sta::worst_slack_cmd min] }]]
    }
} else {
    puts $summary "no repair needed"
}
close $summary

report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/eco_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/eco_hold_paths.txt

hook eco post
if {[setting eco_repair]} { save_stage 10_eco }
