source flow/setup.tcl
open_stage 2_floorplan
read_constraints func
hook scan pre

# SCAN FLOPS
# Flops are swapped for their scan twins here, ahead of the power grid,
# because scan_replace fails on IHP once the grid is built.
scan_replace

# SCAN ENABLE AND SCAN DATA
# Every scan flop takes its shift enable from one gate, scan_en AND
# test_mode, so that in function mode scan_en only opens the clock gates,
# whose test input it drives in the RTL, and every flop keeps loading its
# functional input as in the RTL. Until the chains are stitched, each scan
# data input is tied low, so that no flop input floats.
proc core_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "[$block getName] has no $name port" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        # A port that the RTL declares for the flow alone may reach the
        # database without a net.
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    foreach term [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
            return [[[$term getInst] findITerm p2c] getNet]
        }
    }
    return $net
}
set block [ord::get_db_block]
set scan_en_net [core_net $block scan_en]
set test_mode_net [core_net $block test_mode]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_shift_gate]
set enable [odb::dbNet_create $block scan_shift]
[$gate findITerm A] connect $scan_en_net
[$gate findITerm B] connect $test_mode_net
[$gate findITerm X] connect $enable

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set scan_data [odb::dbNet_create $block scan_data_tie_lo]
[$tie findITerm L_LO] connect $scan_data

set scan 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $name]} {
        incr scan
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $scan_data
    } elseif {[regexp {^sg13g2_df} $name]} {
        incr plain
    }
}
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]

set report [open $build/reports/scan.txt w]
puts $report [format "%-12s %6d" scan_flops $scan]
puts $report [format "%-12s %6d" plain_flops $plain]
puts $report [format "%-12s %6s" chains unstitched]
puts $report [format "%-12s %6s" enable "[$scan_en_net getName] AND [$test_mode_net getName]"]
close $report
puts "scan flops $scan, plain flops $plain"
if {$plain} { error "$plain flops have no scan twin" }

hook scan post
save_stage 3_scan
