source flow/sindhu_tdoa/procs.tcl
# LAST ROUND
# The ECO's extraction drops the router's patches from the database. A
# last round buffers far clock sinks and routes the changed nets again,
# and the router draws the missing patches on the way. It repairs nothing
# else, because repair_design and repair_timing stop on RSZ-0074 after the
# ECO's incremental routing.
set dbu [$block getDbUnitsPerMicron]
set moved {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# Far clock sinks were buffered after the clock tree (cts_post.tcl); any
# that routing and repair left far from their leaf get a buffer here.
set added [buffer_far_clock_sinks eco_far_sink_buffer]
puts "eco last round: $added buffers at far clock sinks"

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
global_route -end_incremental
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
detailed_route -output_drc $build/reports/eco_last_round_drc.rpt -droute_end_iter [setting route_iterations] -verbose 1
global_connect
puts "eco last round: [dict size $touched] nets routed again"
