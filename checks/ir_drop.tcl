set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(LEVEL)
set folder $::env(OUT)
set result [open $folder/result.txt w]

read_db $::env(DATABASE)

# TYPICAL LIBERTY
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $cell_liberty
puts $result "stdcell_liberty $cell_liberty"
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
if {$level eq "sindhu_tdoa"} {
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty $::env(PARTITION_LIB)
}
read_sdc constraints/$level/func.sdc
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# ACTIVITY
# The workload's activity when a VCD of it is given, else one stated
# toggle rate on every net and input.
if {$::env(VCD) ne ""} {
    read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
} else {
    set_power_activity -global -activity $::env(ACTIVITY)
    set_power_activity -input -activity $::env(ACTIVITY)
}
report_power > $folder/power.txt

# CURRENTS
# The partition is a macro here, with no power in its Liberty view, so it
# draws the power of its own run. The pads' own current is left out.
set block [ord::get_db_block]
if {$level eq "sindhu_tdoa"} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "rx_core"} {
            set_pdnsim_inst_power -inst [$inst getName] -power $::env(PARTITION_POWER)
        } elseif {[$master isPad]} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        }
    }
}

# KIT RESISTANCES
# Every routing and cut layer must have the kit's value, because the
# database still holds the flow's signal-wire estimates.
set tech [ord::get_db_tech]
set resistances $::env(RESISTANCES)
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} { continue }
    if {![dict exists $resistances [$layer getName]]} {
        error "the kit gives no resistance for [$layer getName]"
    }
    $layer setResistance [dict get $resistances [$layer getName]]
}

# DROP
# The chip is fed at the supply pins of its bond pads and the partition at
# its TopMetal1 supply pins, which are the block pins of each net. The broken
# input keeps only the first pad pin of each rail.
set supply $::env(SUPPLY)
foreach net {VDD VSS} {
    if {$::env(SOURCE_PADS) ne ""} {
        set kept 0
        foreach term [[$block findNet $net] getBTerms] {
            foreach pin [$term getBPins] {
                if {$kept} { odb::dbBPin_destroy $pin } else { set kept 1 }
            }
        }
    }
    set pins 0
    foreach term [[$block findNet $net] getBTerms] { incr pins [llength [$term getBPins]] }
    puts $result "${net}_source_pins $pins"
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv -error_file $folder/$net.errors.txt
}
puts $result "supply $supply"
close $result
