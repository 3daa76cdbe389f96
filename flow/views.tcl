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
