source flow/setup.tcl

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
open_stage $stage $corner
set ::timing_view 1
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
hook views pre

# Views of the routed partition carry its extracted parasitics. The early
# views for the top's first passes come from the clock tree stage, with
# the placement's estimates.
if {$stage eq "final"} {
    read_extracted_parasitics [list $corner]
} else {
    estimate_parasitics -placement
}

# The top derates the view's arcs itself, so they are written underated
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
file mkdir $build/views
write_timing_model -library_name [setting top]_$corner -cell_name [setting top] $build/views/[setting top]_$corner.lib
if {$stage eq "final"} {
    file copy -force $build/parasitics/$corner.spef $build/views/[setting top]_$corner.spef
}

# CLOCK TREE INSERTION
# The top balances its tree against the clock tree paths that the view
# gives for each clock pin, so they must span exactly the arrivals at the
# partition's registers and banks, from the pin, as measured here.
set lib $build/views/[setting top]_$corner.lib
set file [open $lib]
set text [read $file]
close $file
set report [open $build/reports/views_clock_tree_$corner.txt w]
puts $report [format "%-10s %6s %6s %9s %9s %9s %9s %9s" clock corner sinks min median max view_min view_max]
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set early {}
    set late {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} { error "no register takes $port" }
    set early [lsort -real $early]
    set late [lsort -real $late]
    set start [string first "pin(\"$port\")" $text]
    set stop [string first "pin(" $text [expr {$start + 1}]]
    if {$stop < 0} { set stop end }
    set view {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $kind]
        if {$start < 0 || ![regexp $pattern [string range $text $start $stop] -> value]} {
            error "$lib gives no $kind clock tree path for $port"
        }
        lappend view $value
    }
    set measured [list [lindex $early 0] [lindex $late end]]
    puts $report [format "%-10s %6s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $port $corner [llength $late] \
        [lindex $measured 0] [lindex $late [expr {[llength $late] / 2}]] [lindex $measured 1] {*}$view]
    foreach value $view reference $measured {
        if {abs($value - $reference) > 0.001} {
            close $report
            error [format "%s: clock tree path %.3f ns, registers %.3f ns" $port $value $reference]
        }
    }
}
close $report
puts [exec cat $build/reports/views_clock_tree_$corner.txt]

# The abstract's obstructions end where the shapes end, which left the
# core margins open to the top's router and its wires touching the
# partition's own. They are widened to the whole block.
if {$corner eq "slow"} {
    set lef $build/views/[setting top].lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set file [open $lef]
    set text [read $file]
    close $file
    set start [string first "  OBS" $text]
    set end [string first "  END" $text $start]
    if {$start < 0 || $end < 0} { error "no obstructions in $lef" }
    set obstructions [regsub -all -line {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} [string range $text $start $end] $outline]
    set file [open $lef w]
    puts -nonewline $file [string replace $text $start $end $obstructions]
    close $file
    write_verilog $build/views/[setting top].v
}

hook views post
