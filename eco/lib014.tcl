# Sourced after flow/setup.tcl by release 1.2's scripts alone, so that no
# input of 1.0's stages changes
set ::stdcell_lib_folder [expr {[info exists ::env(STDCELL_LIB)] ? $::env(STDCELL_LIB) :
    "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"}]

# The revision that each file states is checked, so that a run on the wrong
# library stops rather than passing
proc liberty_revision {path} {
    set file [open $path]
    set head [read $file 4000]
    close $file
    if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> revision]} {
        error "$path states no revision"
    }
    return $revision
}
if {[info exists ::env(STDCELL_REVISION)]} {
    foreach corner {slow typ fast} {
        set path $::stdcell_lib_folder/sg13g2_stdcell_[lindex [dict get $::corner_files $corner] 0].lib
        if {[liberty_revision $path] ne $::env(STDCELL_REVISION)} {
            error "$path is revision [liberty_revision $path], not $::env(STDCELL_REVISION)"
        }
    }
    puts "standard-cell Liberty: $::stdcell_lib_folder, revision $::env(STDCELL_REVISION)"
}

proc read_libraries {corner names {scope {}}} {
    set files [dict get $::corner_files $corner]
    read_liberty {*}$scope $::stdcell_lib_folder/sg13g2_stdcell_[lindex $files 0].lib
    if {$::level eq "sindhu_tdoa"} {
        read_liberty {*}$scope $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[lindex $files 1].lib
    }
    foreach name $names { read_liberty {*}$scope [macro_view $name lib $corner] }
}

# Pads are read from the kit's own views too, as sign-off reads them

# The chip reads the partition's views from PARTITION_VIEWS
rename macro_view macro_view_flow
proc macro_view {name kind corner} {
    if {$name eq "rx_core" && [info exists ::env(PARTITION_VIEWS)]} {
        set path [expr {$kind eq "lef" ? "$::env(PARTITION_VIEWS)/rx_core.lef" : "$::env(PARTITION_VIEWS)/rx_core_$corner.lib"}]
        if {![file exists $path]} { error "$path is missing" }
        return $path
    }
    return [macro_view_flow $name $kind $corner]
}
