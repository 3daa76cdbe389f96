set_thread_count [setting threads]
source flow/sindhu_tdoa/procs.tcl
add_read_fence
