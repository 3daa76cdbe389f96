source flow/setup.tcl
set build $::env(ECO_BUILD)/$::env(STAGE)
set mode $::env(MODE)
read_db $::env(ECO_BUILD)/$::env(STAGE).odb
define_corners slow fast
foreach corner {slow fast} {
    read_libraries $corner [used_macros] [list -corner $corner]
}
set ::clock_tree_built 1
read_constraints $mode
foreach corner {slow fast} {
    read_spef -corner $corner $build/parasitics/$corner.spef
}

# BOARD OUTPUTS
set report [open $build/${mode}_paths.txt w]
puts $report [format "setup WNS %.3f ns (slow), TNS %.3f ns, hold WNS %.3f ns (fast)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
foreach port [split $::env(PORTS) ,] {
    report_checks -to [get_ports $port] -path_delay max -scenes slow -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $build/${mode}_paths.txt
    report_checks -to [get_ports $port] -path_delay min -scenes fast -digits 3 >> $build/${mode}_paths.txt
}

# SCAN BRANCHES
# From each output register to the scan data pins that it feeds, through
# a buffer where there is one
proc scan_pins {port} {
    set data ""
    foreach term [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {![[[$term getInst] getMaster] isPad]} continue
        foreach pin [[$term getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} { set data [$pin getNet] }
        }
    }
    set pins {}
    set nets [list $data]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || [[[$term getInst] getMaster] isPad]} continue
            if {[string match sg13g2_buf* [[[$term getInst] getMaster] getName]]} {
                lappend nets [[[$term getInst] findITerm X] getNet]
            } else {
                lappend pins [$term getInst] [[$term getMTerm] getName]
            }
        }
    }
    return [list [$data getFirstOutput] $pins]
}
foreach port [split $::env(PORTS) ,] {
    lassign [scan_pins $port] driver pins
    set from [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    foreach {inst pin} $pins {
        set to [get_pins [$inst getName]/$pin]
        report_checks -through $from -to $to -path_delay max -scenes slow -fields {slew cap} -digits 3 >> $build/${mode}_paths.txt
        report_checks -through $from -to $to -path_delay min -scenes fast -fields {slew cap} -digits 3 >> $build/${mode}_paths.txt
    }
}
