# Repair since placement can have added nets that leave a channel
source flow/rx_core/procs.tcl
split_channel_nets
detailed_placement
