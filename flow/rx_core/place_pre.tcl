source flow/rx_core/procs.tcl
add_lane_fences
