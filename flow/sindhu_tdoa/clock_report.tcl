source flow/setup.tcl
set_thread_count [setting threads]
open_stage final

# CLOCK INSERTION
# Arrivals at the slow corner on extracted parasitics, with the derates of
# the constraints. The partition's registers are counted as its clock
# pin's arrival plus the range of the clock tree paths that its slow view
# gives, which the views stage measured on the routed partition.
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
read_extracted_parasitics slow

set block [ord::get_db_block]
set view [macro_view [setting partition_master] lib slow]
set file [open $view]
set text [read $file]
close $file
set inside {}
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} { error "$view gives no $kind clock tree path" }
    lappend inside $value
}

set partition_name ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting partition_master]} { set partition_name [$inst getName] }
}
set clock_pin [get_pins $partition_name/core_clk]
set pad_pin [get_pins u_pad_core_clk/p2c]

# Registers as the project's clock check counts them: edge-triggered
# cells and SRAMs, and each ADC pad register in a group of its own
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell eq $partition_name} continue
    set group $clock
    if {$clock eq "adc_clk" && [regexp {^adc_word} $cell]} { set group adc_pad_registers }
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
}
if {![dict exists $arrivals core_clk]} { error "no top register takes core_clk" }
set pad [get_property $pad_pin arrival_max_rise]
set pin_arrival [get_property $clock_pin arrival_max_rise]
set pin_slew [get_property $clock_pin slew_max_rise]

# The view is underated. Its tree gets the late derate that the path to
# the pin shows, as the partition's cells get it in the flat timing.
unset_timing_derate
set derate [expr {$pin_arrival / [get_property $clock_pin arrival_max_rise]}]

proc percentile {values fraction} {
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

set report [open $build/reports/clock_insertion.txt w]
puts $report [format "%-20s %6s %8s %8s %8s" group sinks min median max]
dict for {group values} $arrivals {
    set values [lsort -real $values]
    puts $report [format "%-20s %6d %8.3f %8.3f %8.3f" $group [llength $values] \
        [lindex $values 0] [percentile $values 0.5] [lindex $values end]]
}
set partition_min [expr {$pin_arrival + $derate * [lindex $inside 0]}]
set partition_max [expr {$pin_arrival + $derate * [lindex $inside 1]}]
puts $report [format "%-20s %6s %8.3f %8s %8.3f" partition_registers - $partition_min - $partition_max]
puts $report ""

# TERMS OF THE CORE CLOCK
set top [lsort -real [dict get $arrivals core_clk]]
puts $report "core_clk at the slow corner, ns from the port"
puts $report [format "  pad, port to core side        %.3f" $pad]
puts $report [format "  top tree, pad to registers     %.3f to %.3f, median %.3f" \
    [expr {[lindex $top 0] - $pad}] [expr {[lindex $top end] - $pad}] [expr {[percentile $top 0.5] - $pad}]]
puts $report [format "  top tree, pad to partition pin %.3f (edge %.3f)" [expr {$pin_arrival - $pad}] $pin_slew]
puts $report [format "  partition, pin to registers    %.3f to %.3f (view %.3f to %.3f, late derate %.3f)" \
    [expr {$partition_min - $pin_arrival}] [expr {$partition_max - $pin_arrival}] {*}$inside $derate]
set low [expr {min([lindex $top 0], $partition_min)}]
set high [expr {max([lindex $top end], $partition_max)}]
puts $report [format "core clock over both levels: insertion %.3f ns at most, skew %.3f ns" $high [expr {$high - $low}]]
close $report
puts [exec cat $build/reports/clock_insertion.txt]
