source flow/rx_core/procs.tcl
remove_lane_fences
split_channel_nets
