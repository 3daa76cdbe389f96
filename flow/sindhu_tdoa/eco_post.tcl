source flow/sindhu_tdoa/procs.tcl
set dbu [$block getDbUnitsPerMicron]

# Placed cells are locked, so that only the cells that a round adds or
# resizes move in its legalisation
proc open_round {} {
    set moved {}
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    return [list $moved $masters]
}

# Nets of new or resized cells lose their wires and are routed again
proc close_round {state drc_report} {
    lassign $state moved masters
    detailed_placement
    foreach inst $moved { $inst setPlacementStatus PLACED }
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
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
    set route_args [list -output_drc $drc_report -droute_end_iter [setting route_iterations] -verbose 1]
    detailed_route {*}$route_args

    # A buffer that a round puts under an SRAM pin ends a long wire on a
    # small gate, which broke the antenna rule once (r31: ratio 567 on
    # Metal3 at eco_sram_input_buffer_114961/A), so the antennas are
    # repaired as in the repair round.
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas [setting antenna_diode] -iterations 5 -ratio_margin 10
        global_connect
        detailed_route {*}$route_args
    }
    global_connect
    return [dict size $touched]
}

# LAST ROUND
# The ECO's extraction drops the router's patches from the database. A
# last round buffers far clock sinks and routes the changed nets again,
# and the router draws the missing patches on the way. It repairs nothing
# else, because repair_design and repair_timing stop on RSZ-0074 after the
# ECO's incremental routing.
set round_state [open_round]

# Far clock sinks were buffered after the clock tree (cts_post.tcl); any
# that routing and repair left far from their leaf get a buffer here.
set added [buffer_far_clock_sinks eco_far_sink_buffer]
puts "eco last round: $added buffers at far clock sinks"

# WEAK DRIVERS ON FAILING PATHS
# Sizing cannot help a drive-1 cell that has no larger size, and the
# repair's buffering finds no global route tree on the routed database
# (RSZ-0075, r31). On each path that still misses setup after the repair
# round (the stage's own report, with extracted parasitics), the drive-1
# cell with the slowest edge over weak_driver_slew gets a buffer beside it that takes
# its whole load (r31: the tracker divider's o21ai_1, 0.43 ns into 31 fF).
proc weak_drivers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set drivers {}
    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {![regexp {(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $block -> slack] || ![string match "*Path Type: max*" $block]} continue
        if {$slack > [setting weak_driver_margin]} continue
        set worst ""
        set worst_slew [setting weak_driver_slew]
        foreach line [split $block "\n"] {
            # fanout cap slew delay time edge pin (cell)
            if {![regexp {^\s*\d+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+ [v^] (\S+) \((sg13g2_\w+_1)\)$} $line -> slew pin cell]} continue
            if {[string match sg13g2_buf* $cell] || [string match sg13g2_dly* $cell]} continue
            if {$slew > $worst_slew} {
                set worst $pin
                set worst_slew $slew
            }
        }
        if {$worst ne "" && [lsearch -exact $drivers $worst] < 0} { lappend drivers $worst }
    }
    return $drivers
}
# The stage's own report holds the ten worst paths of one group only; in
# r33 the tracker multiplier's five failing endpoints lay outside it, with
# xor2_1 edges of 0.25 ns. The round reads up to ten failing paths of every
# failing endpoint instead, since a buffer on the worst one left a sibling
# through another xor2_1 failing (r33: -0.073 ns), and takes edges over
# weak_driver_slew. Paths within weak_driver_margin of failing count too,
# because every buffer of a round is placed before any of them is timed.
proc weak_driver_report {report} {
    report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 10 \
        -slack_max [setting weak_driver_margin] \
        -fields {slew cap fanout} -digits 3 > $report
    return [weak_drivers $report]
}
proc buffer_weak_drivers {names tag} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set weak 0
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]] }
        if {$pin eq "NULL"} { error "weak driver $name not found" }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell [setting weak_driver_buffer] -net [get_nets -of_objects $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_${tag}_buffer_[incr weak]
        puts "eco: buffer after $name"
    }
    return $weak
}
set weak [buffer_weak_drivers [weak_driver_report $build/reports/eco_failing_paths.txt] weak_driver]
puts "eco last round: $weak buffers after weak drivers"

# LONG WIRES OVER THE ELECTRICAL LIMITS
# repair_design cannot run here (RSZ-0074 after incremental routing). In
# r33 two routed wires round the report SRAMs broke the limits that the
# global route estimate had met: adc_word[14]'s flop drove 434 fF against
# 300 fF, with a 2.76 ns edge at the far end, and a buf_1 drove 384 fF.
# Each net with a capacitance or slew violation, with the extracted
# parasitics, gets a strong buffer beside its driver that takes the whole
# load. Nets driven by ports, pads, macros or the clock trees are left to
# the listed rules.
set file [file join $build reports eco_electrical_before_last_round.txt]
report_check_types -max_slew -max_capacitance -violators > $file
set handle [open $file]
set text [read $handle]
close $handle
set long_nets [dict create]
foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq "NULL"} { error "electrical violator $name not found" }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] eq "CLOCK" || [$dbnet getBTerms] ne ""} continue
    set driver [$dbnet getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isPad] || [string match clkbuf* [[$driver getInst] getName]]} continue
    dict set long_nets [$dbnet getName] [list $net $driver]
}
set long 0
dict for {name entry} $long_nets {
    lassign $entry net driver
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell [setting long_wire_buffer] -net $net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_long_wire_buffer_[incr long]
    puts "eco last round: buffer on $name"
}
puts "eco last round: $long buffers on long wires"

# SLOW EDGES AT THE REPORT SRAMS' INPUTS
# The SRAMs allow 0.595 ns of slew on their inputs at the slow corner, and
# a wire that goes round the low SRAM can miss it although its driver
# stands close by (r31: 0.695 ns at the high SRAM's A_DIN[3], whose driver
# stood 289 um away). Every input whose edge, with the extracted
# parasitics, is slower than sram_input_slew gets a buffer under its pin,
# so that the long wire ends on a cell input.
set slow_inputs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting report_master]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [string match *CLK [[$term getMTerm] getName]]} continue
        set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
        if {[get_property $pin slew_max] <= [setting sram_input_slew]} continue
        set box [$term getBBox]
        insert_buffer -buffer_cell [setting sram_input_buffer] -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$inst getBBox] yMin] / double($dbu) - [setting macro_halo] - 2.0}]] \
            -buffer_name eco_sram_input_buffer_[incr slow_inputs]
        puts "eco last round: buffer under [get_full_name $pin]"
    }
}
puts "eco last round: $slow_inputs buffers under slow SRAM inputs"

set rerouted [close_round $round_state $build/reports/eco_last_round_drc.rpt]
puts "eco last round: $rerouted nets routed again"

# USEFUL SKEW AT FAILING CAPTURES
# The tracker multiplier's group registers miss setup by up to 0.11 ns
# after the weak-driver rounds (r35), through Booth rows with no larger
# drive, while their own outputs have over 5 ns to spare. Each failing
# endpoint whose register keeps useful_skew_room on its outputs gets up
# to useful_skew_buffers buffers on its clock pin, until its slack reaches
# useful_skew_margin. Hold at the register's inputs is read after each
# buffer in both modes, and a buffer that takes it below eco_hold_margin
# stops the register's chain.
proc find_pin_named {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq "NULL"} { error "pin $name not found" }
    return $pin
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
proc delay_failing_captures {tag} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} { lappend endpoints [get_full_name [get_property $path endpoint]] }
    }
    set added 0
    foreach name [lsort -unique $endpoints] {
        set pin [find_pin_named $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isCore]} continue
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
        if {[llength $clock_pin] != 1} continue
        lassign [$inst getLocation] x y
        for {set count 0} {$count < [setting useful_skew_buffers]} {incr count} {
            if {[get_property $pin slack_max] >= [setting useful_skew_margin]} break
            if {[worst_pin_slack $inst output slack_max] < [setting useful_skew_room]} break
            insert_buffer -buffer_cell [setting useful_skew_buffer] -load_pins $clock_pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_${tag}_skew_buffer_[incr added]
            set hold [worst_pin_slack $inst input slack_min]
            set shift_hold [with_test_mode { worst_pin_slack $inst input slack_min }]
            puts [format "eco: clock buffer %d at %s, setup %.3f ns, hold %.3f ns, %.3f ns with test_mode set" \
                [expr {$count + 1}] [$inst getName] [get_property $pin slack_max] $hold $shift_hold]
            if {min($hold, $shift_hold) < [setting eco_hold_margin]} break
        }
    }
    return $added
}

# HOLD MISSES
# repair_timing stops on RSZ-0074 after incremental routing, so an input
# under the hold margin in either mode gets a buffer in front of it, where
# its setup slack has eco_hold_buffer_room to spare. The margin covers the
# finishing stage's antenna diodes, which come after the last extraction.
proc buffer_hold_misses {tag} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set script {
        set names {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max [setting eco_hold_margin]] {
            if {[get_property $path slack] < [setting eco_hold_margin]} { lappend names [get_full_name [get_property $path endpoint]] }
        }
        set names
    }
    set endpoints [lsort -unique [concat [eval $script] [with_test_mode $script]]]
    set added 0
    foreach name $endpoints {
        set pin [find_pin_named $name]
        if {[get_property $pin slack_max] < [setting eco_hold_buffer_room]} {
            puts "eco: hold miss at $name kept, setup slack [get_property $pin slack_max] ns"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set term [$inst findITerm [get_property $pin lib_pin_name]]
        if {$term eq "NULL"} { error "hold miss at $name: no pin in the database" }
        set box [$term getBBox]
        insert_buffer -buffer_cell [setting eco_hold_buffer] -load_pins $pin \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name eco_${tag}_hold_buffer_[incr added]
        puts [format "eco: hold buffer at %s, hold %.3f ns, %.3f ns with test_mode set" $name \
            [get_property $pin slack_min] [with_test_mode { get_property [find_pin_named $name] slack_min }]]
    }
    return $added
}

# CLOSING ROUNDS
# The last round's buffers and routes were not yet timed with extracted
# parasitics. In r33 its buffer mended the worst multiplier path and left a
# sibling through the same net 0.073 ns short at sign-off. Each closing
# round saves the database and extracts it in a session of its own, because
# extraction here would drop the router's patches again, and reads the
# SPEF back. In r33 that extraction was the same file as sign-off's. While
# setup misses, the failing captures get useful skew, or where none can
# take it the weak drivers on the paths near failing get buffers, and the
# changed nets are routed again. Once setup is met, hold under the margin
# that the rounds' buffers and routes left (r47: -0.000 ns here, -0.006 ns
# at a report SRAM input at sign-off) gets buffers in front of the inputs.
set closing [open $build/reports/eco_closing.txt w]
for {set round 1} {1} {incr round} {
    write_db $build/10_eco_closing.odb
    set log $build/logs/10_eco_closing_$round.log
    if {[catch {exec env STAGE=10_eco_closing openroad -no_init -no_splash -exit flow/sindhu_tdoa/eco_extract.tcl >& $log}]} {
        error "closing round $round: extraction failed, see $log"
    }
    foreach corner {slow fast} { read_spef -corner $corner $build/parasitics/$corner.spef }
    lassign [slacks] setup hold
    set shift [with_test_mode { sta::time_sta_ui [sta::worst_slack_cmd min] }]
    puts $closing [format "round %d: setup WNS %.3f ns, hold WNS %.3f ns, %.3f ns with test_mode set" $round $setup $hold $shift]
    flush $closing
    if {($setup >= 0 && min($hold, $shift) >= [setting eco_hold_margin]) || $round > [setting eco_closing_rounds]} break

    set round_state [open_round]
    if {$setup >= 0} {
        set held [buffer_hold_misses closing$round]
        puts $closing "round $round: $held hold buffers, [close_round $round_state $build/reports/eco_closing_drc.rpt] nets routed again"
        if {!$held} break
        continue
    }
    set skewed [delay_failing_captures closing$round]
    if {$skewed} {
        puts $closing "round $round: $skewed clock buffers at failing captures, [close_round $round_state $build/reports/eco_closing_drc.rpt] nets routed again"
        continue
    }
    set names [weak_driver_report $build/reports/eco_closing_paths_$round.txt]
    if {![llength $names]} {
        puts $closing "round $round: no capture could take skew and no weak driver lies on the failing paths"
        close_round $round_state $build/reports/eco_closing_drc.rpt
        break
    }
    set weak [buffer_weak_drivers $names closing$round]
    puts $closing "round $round: $weak buffers after weak drivers, [close_round $round_state $build/reports/eco_closing_drc.rpt] nets routed again"
}
close $closing
file delete $build/10_eco_closing.odb
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/eco_closing_setup_paths.txt
