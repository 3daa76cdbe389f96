# Probe: the ECO rounds' incremental global and detailed route, run on a
# routed database with no edit at all, written as DEF. Comparing that DEF
# with the database's own shows which nets the router changes by itself.
# IN_DB, OUT_DEF, OUT_DRC, ROUTE_ITERATIONS (the stage setting if unset); LEVEL, CONFIG and THREADS as for the ECO rounds.
source flow/setup.tcl
read_db $::env(IN_DB)
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer] \
    -clock [setting min_routing_layer]-[setting max_routing_layer]
foreach {layer adjustment} [setting grt_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
detailed_route -output_drc $::env(OUT_DRC) -droute_end_iter [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : [setting route_iterations]}] -verbose 1
write_def $::env(OUT_DEF)
