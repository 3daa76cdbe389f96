set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(MODE)
set corner $::env(CORNER)
set result [open $::env(RESULT) w]

# LIBERTY
# Standard cells, pads and SRAMs of one corner. The fast SRAM view is the
# kit's only fast one, at -55 C. The standard cells come from the folder
# in STDCELL_LIB, which must hold the revision that the flow and sign-off
# of the timed netlists read: the flow platform's copy (0.1.3) times with
# about 1.5% less delay at the slow corner than the kit's own 0.1.4, so a
# mismatch measures the library rather than the hierarchy.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads srams
set cell_liberty $::env(STDCELL_LIB)/$cells.lib
read_liberty $cell_liberty
puts $result "stdcell_liberty $cell_liberty"
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
}

# FLAT NETLIST
# The partition's netlist defines the module that the chip instantiates,
# so it is linked in place of its abstract. No cell may be left unresolved.
read_verilog $::env(NETLIST_RX)
read_verilog $::env(NETLIST_CHIP)
link_design -no_black_boxes sindhu_tdoa

set clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc constraints/sindhu_tdoa/$mode.sdc

# PARASITICS
if {$::env(SPEF_CHIP) ne ""} {
    read_spef $::env(SPEF_CHIP)
    read_spef -path u_rx_core $::env(SPEF_RX)
    report_parasitic_annotation
}

# SLACK
puts $result "setup_wns [worst_slack -max]"
puts $result "setup_tns [total_negative_slack -max]"
puts $result "hold_wns [worst_slack -min]"
puts $result "hold_tns [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $::env(PATHS)

# SDF
# The strobe-latency simulation takes its delays from this session
if {[info exists ::env(SDF)] && $::env(SDF) ne ""} {
    write_sdf -divider / -digits 4 $::env(SDF)
}

# CLOCK TREE
# Insertion is the late rising arrival at each register's clock pin,
# counted from the clock's port, so the input pad is included. Skew is the
# spread of those arrivals over every register of the clock.
proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    return $names
}

proc arrivals {pins clock} {
    set values {}
    foreach pin $pins {
        if {[lsearch -exact [clock_names $pin] $clock] < 0} { continue }
        lappend values [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    return [lsort -real -index 0 $values]
}

# The registers that take a port's value: its net is followed through the
# pad and any buffers up to the first pin named D. Hold repair can put a
# chain of delay cells there (nine cells from pad to register on the
# chip of r18), so the search goes 16 cells deep.
proc capture_registers {ports} {
    set found {}
    set nets {}
    foreach port $ports { lappend nets [get_nets [get_name $port]] }
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction==input"] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend found $cell/CLK
            } else {
                foreach output [get_pins $cell/* -filter "direction==output"] {
                    lappend next {*}[get_nets -of_objects $output]
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) ne ""} {
    set core [arrivals [all_registers -edge_triggered -clock_pins] core_clk]
    puts $result "core_registers [llength $core]"
    puts $result "core_insertion_min [lindex $core 0 0] [lindex $core 0 1]"
    puts $result "core_insertion_max [lindex $core end 0] [lindex $core end 1]"

    set capture [capture_registers [get_ports adc_data*]]
    set adc [arrivals [get_pins [lsort -unique $capture]] adc_clk]
    puts $result "adc_registers [llength $adc]"
    puts $result "adc_insertion_min [lindex $adc 0 0] [lindex $adc 0 1]"
    puts $result "adc_insertion_max [lindex $adc end 0] [lindex $adc end 1]"
}

close $result
