# CLOCK DETOURS
# A clock net that the global router takes round the partition reads
# nanoseconds of latency (3.4 ns on one trunk net once, and the stage's hold
# repair then put delay cells on the functional paths). A clock net whose
# guides span more than clock_detour_um beyond its pins' box stops the
# stage. The macros force some detour: the SPI clock goes round the report
# SRAMs, about 450 um beyond its pins' box.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set detours {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set pins [$net getTermBBox]
    set pin_span [expr {[$pins dx] + [$pins dy]}]
    set xs {}
    set ys {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set guide_span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set excess [expr {($guide_span - $pin_span) / double($dbu)}]
    if {$excess > [setting clock_detour_um]} { lappend detours [format "%s %.0f um" [$net getName] $excess] }
}
puts "clock nets routed beyond their pins' box by over [setting clock_detour_um] um: [llength $detours]"
if {[llength $detours]} { error "clock detours: [join $detours {, }]" }

# SHIFT HOLD
# As after the clock tree, the shift constraints are read over the
# functional ones to repair hold between the domains' trees on the routed
# estimate, which ends the stage.
# The incremental routes that the stage's repairs leave behind gave this
# estimate -5.159 ns in r32 (169 endpoints, 26 delay cells in a row put on
# adc_data[13], setup -12 ns after routing), where a fresh global route of
# the same database reads -0.12 ns. The global routes are made again
# first, and an estimate below shift_hold_floor stops the stage rather
# than feed the repair.
global_route -congestion_iterations [setting grt_iterations] \
    {*}[expr {[setting grt_allow_congestion] ? "-allow_congestion" : ""}]
read_sdc constraints/sindhu_tdoa/shift.sdc
estimate_parasitics -global_routing
set shift_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift hold WNS before repair %.3f ns" $shift_before]
if {$shift_before < [setting shift_hold_floor]} {
    error [format "shift hold estimate %.3f ns is below the floor of %.3f ns" $shift_before [setting shift_hold_floor]]
}
global_route -start_incremental
repair_timing -hold -hold_margin [setting cts_hold_margin]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_shift_hold.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
set summary [format "shift hold WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set file [open $build/reports/grt_summary.txt a]
puts $file $summary
close $file
