proc read_config {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*([a-z_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $file
    return $settings
}

set config [read_config $::env(CONFIG)]

proc setting {key} {
    if {![dict exists $::config $key]} {
        error "setting $key is missing from $::env(CONFIG)"
    }
    return [dict get $::config $key]
}

# A generic stage's setting that a level may leave out
proc setting_or {key default} {
    if {[dict exists $::config $key]} { return [dict get $::config $key] }
    return $default
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Standard-cell and pad Liberty are the kit's own, not the flow platform's
# older copies
set stdcell_lib_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set io_lib_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Corner names as the kit's Liberty files end, stdcell, pads and SRAMs
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# SRAM views come from the PDK. The flow platform's copies give the read
# data's max_capacitance in farads against a pF unit.
proc macro_view {name kind corner} {
    if {$name eq "rx_core"} {
        set path [expr {$kind eq "lef" ? "build/rx_core/views/rx_core.lef" : "build/rx_core/views/rx_core_$corner.lib"}]
        if {![file exists $path]} { error "$path is missing: build the rx_core abstract first" }
        return $path
    }
    set suffix [expr {$kind eq "lef" ? "" : "_[lindex [dict get $::corner_files $corner] 2]"}]
    foreach folder [list $::sram_folder $::platform] {
        set path $folder/$kind/$name$suffix.$kind
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $name"
}

proc macros_named_in {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set names [regexp -all -inline -line {^\s*(?:RM_IHPSG13_\w+|rx_core)\M} $text]
    return [lsort -unique [lmap name $names { string trim $name }]]
}
