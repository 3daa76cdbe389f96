# The read fence serves global placement only: repair and the clock tree
# add cells that belong to no group.
source flow/sindhu_tdoa/procs.tcl
remove_read_fence
