set_thread_count [setting threads]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPORT SRAM READ DATA
# The report SRAMs allow 64 fF on their read data pins, and the routed
# wires to the read registers went past it. Every read data net gets a
# buffer under its pin, so that the SRAM drives a short wire only.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting report_master]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[[$inst getBBox] yMin] / double($dbu) - [setting macro_halo] - 2.0}]
        set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
        insert_buffer -buffer_cell [setting sram_output_buffer] -net [get_nets -of_objects $pin] \
            -location [list $x $y] -buffer_name report_read_buffer_[incr count]
    }
}
puts "report SRAM read data: $count buffers"

# REPORT SRAM INPUTS
# The SRAMs allow 0.595 ns of slew on their inputs. An input whose driver
# lies farther than far_sink_um from the pin, as the high SRAM's write
# data, which comes round the low SRAM (r29: 0.662 ns at A_DIN[42]), gets a
# buffer under the pin, so that the long wire ends on a cell input. Tie
# cells and the clock are left alone.
set far [expr {round([setting far_sink_um] * $dbu)}]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting report_master]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [string match *CLK [[$term getMTerm] getName]]} continue
        set net [$term getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {[string match *tie* [$master getName]]} continue
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [[$driver getInst] getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) < $far} continue
        set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
        insert_buffer -buffer_cell [setting sram_input_buffer] -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu) - [setting macro_halo] - 2.0}]] \
            -buffer_name report_input_buffer_[incr count]
    }
}
puts "report SRAM inputs with far drivers: $count buffers"

# TEST MODE
# test_mode is constant under case analysis in both modes, so repair_design
# leaves its pad driving every gate of the net. A buffer at the pad takes
# the load.
set test_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set test_loads 0
foreach term [$test_net getITerms] {
    if {[$term isInputSignal]} { incr test_loads }
}
if {$test_loads > 1} {
    set box [[$block findInst u_pad_test_mode] getBBox]
    set core [$block getCoreArea]
    insert_buffer -buffer_cell [setting test_mode_buffer] -net [sta::find_net [$test_net getName]] \
        -location [list [expr {[$core xMax] / double($dbu) - 10.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name test_mode_buffer
}

# PARTITION ANTENNAS
# The partition's abstract gives its pins no antenna values, so a net that
# crosses its edge can break the rule in the GDS while check_antennas
# passes. A diode is placed beside each of its inputs, where the top's wire
# meets the pin, and beside each gate that one of its outputs drives.
set diode_master [[ord::get_db] findMaster [setting antenna_diode]]
set partition NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting partition_master]} { set partition $inst }
}
if {$partition eq "NULL"} { error "no [setting partition_master] instance" }
set edge [$partition getBBox]
set gap [expr {round(2.0 * $dbu)}]

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master partition_antenna_[incr diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set diodes 0
set inputs 0
set loads 0
foreach term [$partition getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
        # Just outside the edge that holds the pin
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x - [$edge xMin] < $gap} {
            set x [expr {[$edge xMin] - 4 * $gap}]
        } elseif {[$edge yMax] - $y < $gap} {
            set y [expr {[$edge yMax] + 2 * $gap}]
        } elseif {$y - [$edge yMin] < $gap} {
            set y [expr {[$edge yMin] - 4 * $gap}]
        } else {
            set x [expr {[$edge xMax] + 2 * $gap}]
        }
        add_diode $net $x $y
        incr inputs
    } elseif {[$term isOutputSignal]} {
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $partition} continue
            set location [[$load getInst] getLocation]
            add_diode $net {*}$location
            incr loads
        }
    }
}
puts "partition antennas: $inputs at its inputs, $loads at the gates its outputs drive"

# REPORT SRAM ANTENNAS
# The strict antenna deck counts a report SRAM's input gate against the
# metal that reaches it before the driver's own layer does, whatever the
# net's length: on clock leaves and on short tie nets too. Every input of
# the report SRAMs gets a diode just beside its pin.
set sram_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting report_master]} continue
    set edge [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$term isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
        set pin [$term getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$edge yMin] < [$edge yMax] - ([$pin yMin] + [$pin yMax]) / 2 ?
                     [$edge yMin] - 4 * $gap : [$edge yMax] + 2 * $gap}]
        add_diode $net $x $y
        incr sram_diodes
    }
}
puts "report SRAM antennas: $sram_diodes"
global_connect
detailed_placement
check_placement -verbose

# REBUFFER CHAINS
# remove_buffers on the chip's rebuffer chains after repair at global
# route crashed the router's net callback (signal 11 in
# GlobalRouter::removeNet). The chains stay, and the ECO stage repairs
# what they cost.
proc remove_rebuffer_chains {} {
    puts "rebuffer chains kept at the chip"
    return 0
}
