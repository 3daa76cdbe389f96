source flow/setup.tcl
open_stage 7_cts {slow fast}
set ::clock_tree_built 1
set ::scan_free 1
read_constraints func
set_repair_slew grt_max_slew
set_layer_parasitics
hook grt pre

set reports $build/reports
set diode [setting antenna_diode]
file delete {*}[glob -nocomplain $reports/grt_congestion*.rpt]

# LAYERS
# Metal2 keeps most of its capacity for pin access, which is what slows
# the detailed router when it is crowded.
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer] \
    -clock [setting min_routing_layer]-[setting max_routing_layer]
foreach {layer adjustment} [setting grt_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# A level may let global routing end with overflow (grt_allow_congestion),
# so that the detailed router can take up what is left. The overflow is
# then reported and judged in the stage's summary.
set congestion [expr {[setting grt_allow_congestion] ? "-allow_congestion" : ""}]
pin_access
global_route -congestion_iterations [setting grt_iterations] {*}$congestion \
    -congestion_report_file $reports/grt_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_repair_design.rpt

# Where global routing ends with overflow, every incremental pass repeats
# the congestion iterations, so a level may leave timing repair
# (grt_repair_timing) and the antenna diodes (grt_antennas) to later stages.
if {[setting grt_repair_timing]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin [setting grt_setup_margin] -repair_tns [setting grt_repair_tns] -max_passes [setting grt_repair_passes]
    if {[remove_rebuffer_chains]} {
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin [setting grt_setup_margin] -repair_tns [setting grt_repair_tns] \
            -max_passes [setting grt_repair_passes] -sequence "unbuffer,sizedown,sizeup,swap,clone,split"
    }
    repair_timing -hold -hold_margin [setting cts_hold_margin]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$congestion -congestion_report_file $reports/grt_congestion_repair_timing.rpt
}

# ANTENNAS
if {[setting grt_antennas]} { repair_antennas $diode -iterations 5 -ratio_margin 10 }
check_placement -verbose
global_connect
check_antennas -report_file $reports/grt_antennas.txt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
utl::teeFileBegin $reports/grt_area.txt
report_design_area
utl::teeFileEnd
set overflow 0
set last_report [lindex [lsort [glob -nocomplain $reports/grt_congestion*.rpt]] end]
if {$last_report ne ""} {
    set file [open $last_report]
    foreach {- value} [regexp -all -inline {overflow:(\d+)} [read $file]] { incr overflow $value }
    close $file
}
set summary [format "global route: overflow %d, setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" $overflow \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set file [open $reports/grt_summary.txt w]
puts $file $summary
close $file

hook grt post
save_stage 8_grt
