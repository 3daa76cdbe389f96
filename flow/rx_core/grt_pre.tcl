# Repair since placement can have added nets that leave a channel
source flow/rx_core/procs.tcl
split_channel_nets
detailed_placement

# REBUFFER CHAINS
# remove_buffers after repair at global route crashed the router's net
# callback here too (signal 11 in GlobalRouter::removeNet, r45), so the
# chains stay and the ECO stage repairs what they cost.
proc remove_rebuffer_chains {} {
    puts "rebuffer chains kept at global route"
    return 0
}
