source flow/setup.tcl
open_stage 4_pdn
read_constraints func
set_layer_parasitics
hook place pre

# GLOBAL PLACEMENT
set padding [setting_or place_padding 1]
set placement_args [list -density [setting place_density] -pad_left $padding -pad_right $padding]
if {[setting timing_driven]} { lappend placement_args -timing_driven }
if {$level eq "rx_core"} { buffer_ports -inputs -outputs }
global_placement {*}$placement_args
hook place global

# REPAIR
# repair_design builds fanout trees of the smallest buffer, and
# repair_timing then sizes them and the paths they slow down.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# repair_timing can string dozens of rebuffer cells along one side path
# and then fail on it. Such chains are removed and the paths repaired
# again without new buffers.
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizedown,sizeup,swap,clone,split"
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $build/reports
utl::teeFileBegin $reports/place_area.txt
report_design_area
utl::teeFileEnd
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set summary [format "placed setup WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary
set file [open $reports/place_summary.txt w]
puts $file $summary
close $file

if {$level eq "sindhu_tdoa"} { source flow/port_budgets.tcl }

hook place post
save_stage 5_place

# VIEWS FOR THE LAYOUT PICTURE
write_def $build/5_place.def
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach name [used_macros] { lappend lefs [macro_view $name lef slow] }
if {$level eq "sindhu_tdoa"} { lappend lefs $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef }
set list [open $build/5_place.lefs w]
puts $list [join $lefs "\n"]
close $list
