source flow/config.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set level $::env(LEVEL)
set build build/$level
file mkdir $build/reports

proc read_views {netlist corner} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    set names [macros_named_in $netlist]
    foreach name $names { read_lef [macro_view $name lef $corner] }
    if {$::level eq "sindhu_tdoa"} {
        read_lef $::platform/lef/sg13g2_io.lef
        read_lef $::platform/lef/bondpad_70x70.lef
    }
    read_libraries $corner $names
}

proc read_libraries {corner names {scope {}}} {
    set files [dict get $::corner_files $corner]
    read_liberty {*}$scope $::stdcell_lib_folder/sg13g2_stdcell_[lindex $files 0].lib
    if {$::level eq "sindhu_tdoa"} {
        read_liberty {*}$scope $::io_lib_folder/sg13g2_io_[lindex $files 1].lib
    }
    foreach name $names { read_liberty {*}$scope [macro_view $name lib $corner] }
}

# Opens a stage's database with the Liberty of one corner, or of several
# as STA corners of the same names
proc open_stage {stage {corners slow}} {
    read_db $::build/$stage.odb
    if {[llength $corners] == 1} {
        read_libraries $corners [used_macros]
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_libraries $corner [used_macros] [list -corner $corner]
    }
}

proc used_macros {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { lappend names [$master getName] }
    }
    return [lsort -unique $names]
}

# Every warning while the constraints are read stops the run, so that a
# constraint that matches nothing can't pass unseen.
proc read_constraints {mode} {
    set path constraints/$::level/$mode.sdc
    rename ::sta::sta_warn ::sta::sta_warn_quiet
    proc ::sta::sta_warn {id message} { ::utl::error STA $id "$message (strict constraint reading)" }
    set failed [catch {read_sdc $path} result options]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_quiet ::sta::sta_warn
    if {$failed} { return -options $options $result }
}

# A stage may repair to a tighter slew than the Liberty's limit (2.5 ns at
# the slow corner), set by the level. A drive-1 cell that has no larger
# size, such as xnor2_1, on a long wire then gets a buffer from
# repair_design rather than an edge of over 1 ns that timing repair cannot
# size away.
proc set_repair_slew {key} {
    set limit [setting_or $key ""]
    if {$limit ne ""} {
        set_max_transition $limit [current_design]
        puts "repair slew limit $limit ns"
    }
}

proc set_layer_parasitics {} {
    source $::platform/setRC.tcl
}

# Extracts the routed layout once with the kit's nominal rules and reads it
# into each corner with the capacitance scaled as sign-off scales it
proc read_extracted_parasitics {corners} {
    set scale {slow 1.12 typ 1.0 fast 0.88}
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set nominal $::build/parasitics/nominal.spef
    file mkdir [file dirname $nominal]
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    foreach corner $corners {
        set path $::build/parasitics/$corner.spef
        set file [open $path w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $scale $corner] PF"] $text]
        close $file
        if {[llength $corners] == 1} {
            read_spef $path
        } else {
            read_spef -corner $corner $path
        }
    }
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
}

# Level-specific steps of a generic stage live in flow/<level>/<stage>_pre.tcl
# and <stage>_post.tcl, sourced at global scope when they exist
proc hook {stage when} {
    set path flow/$::level/${stage}_$when.tcl
    if {[file exists $path]} {
        puts "hook $path"
        uplevel #0 [list source $path]
    }
}

# Chains of rebuffer cells that repair_timing strung along one path
proc remove_rebuffer_chains {} {
    set chain {}
    foreach inst [get_cells -quiet rebuffer*] {
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set after_rebuffer [expr {[llength $driver] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $driver]]]}]
        set before_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]}]
        if {$after_rebuffer || $before_rebuffer} { lappend chain [get_name $inst] }
    }
    puts "rebuffer chains hold [llength $chain] cells"
    if {[llength $chain]} { remove_buffers {*}$chain }
    return [llength $chain]
}
