# LAST ROUTE
# The ECO's second extraction drops the router's patches from the
# database again. One more detailed route draws them, with no net changed,
# before the stage saves the database.
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
detailed_route -output_drc $build/reports/eco_last_route_drc.rpt -droute_end_iter [setting route_iterations] -verbose 1
global_connect
