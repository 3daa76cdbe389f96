source flow/setup.tcl
open_stage 10_eco
hook finish pre

# ANTENNA MARGIN
# check_antennas leaves a cell's own Metal1 pin out of the ratio, which the
# kit's strict deck counts (r46: a partition gate at 199.88 against 200.46
# in the deck), and repair_antennas finds nothing under the limit on a
# routed database, whatever its margin. Every gate within antenna_margin
# percent of a cumulative area limit therefore gets a diode beside it, and
# its net is routed again.
proc antenna_pins_near {report margin} {
    set pins [dict create]
    set pin ""
    set ratio ""
    set limits 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value]} {
            set ratio $value
        } elseif {[regexp {^\s*Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit]} {
            incr limits
            if {$limit > 0 && $ratio > (1.0 - $margin / 100.0) * $limit} { dict set pins $pin $ratio }
        }
    }
    close $file
    if {!$limits} { error "no cumulative area limit in $report" }
    return $pins
}

set margin [setting_or antenna_margin 0]
if {$margin > 0} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster [setting antenna_diode]]
    set margin_diodes 0
    for {set round 1} {$round <= 4} {incr round} {
        set report $build/reports/finish_antennas_$round.txt
        check_antennas -verbose -report_file $report
        set near [antenna_pins_near $report $margin]
        puts "antenna margin, round $round: [dict size $near] gate pins within $margin% of a limit"
        if {![dict size $near] || $round == 4} break

        # Diodes beside the gates, legalised with every other cell held
        set nets [dict create]
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        dict for {name ratio} $near {
            set split [string last / $name]
            set inst_name [string range $name 0 [expr {$split - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} { error "antenna margin: no instance $inst_name for pin $name" }
            set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "antenna margin: no net on pin $name" }
            set diode [odb::dbInst_create $block $diode_master antenna_margin_[incr margin_diodes]]
            [$diode findITerm A] connect [$term getNet]
            set box [$term getBBox]
            $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $diode setPlacementStatus PLACED
            dict set nets [[$term getNet] getName] [$term getNet]
            puts "antenna margin: diode at $name ($ratio)"
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        global_connect

        # Those nets routed again
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer] \
            -clock [setting min_routing_layer]-[setting max_routing_layer]
        foreach {layer adjustment} [setting grt_adjustments] {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations [setting grt_iterations]
        set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
        set drc $build/reports/finish_antenna_drc_$round.rpt
        detailed_route -output_drc $drc -droute_end_iter [setting route_iterations] -verbose 1
        set file [open $drc]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
        if {$markers} { error "antenna margin: $markers router markers after round $round ($drc)" }
    }
    if {[check_antennas]} { error "antenna margin: check_antennas finds violations" }
    if {[dict size $near]} { error "antenna margin: [dict size $near] gate pins still within $margin% after three rounds of diodes" }
    puts "antenna margin: $margin_diodes diodes"
}

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b
filler_placement [setting fill_cells]
check_placement -verbose
global_connect

# CHECKS
# Unrouted nets are counted, not fatal, so that a partly routed layout
# still reaches its GDS and sign-off, which then fails on the opens.
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open_nets }
}
set summary [open $build/reports/finish_summary.txt w]
puts $summary "signal nets without wires $open_nets"
if {$margin > 0} { puts $summary "antenna margin diodes $margin_diodes" }
close $summary
if {$open_nets} { utl::warn FLOW 1 "$open_nets signal nets have no wires" }

hook finish post

# FINAL VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [setting fill_cells] $build/final.v
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach name [used_macros] { lappend lefs [macro_view $name lef slow] }
if {$level eq "sindhu_tdoa"} { lappend lefs $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef }
set list [open $build/final.lefs w]
puts $list [join $lefs "\n"]
close $list
