source flow/setup.tcl
open_stage 1_synth
read_constraints func

# OUTLINE
set die [setting die]
set margin [setting core_margin]
lassign $die die_x0 die_y0 die_x1 die_y1
initialize_floorplan -site CoreSite -die_area $die \
    -core_area [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
source flow/tracks.tcl

# NETLIST CLEAN-UP
remove_buffers
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tiehi/L_HI]

# BANK STACK
# Lane j owns banks A_j and B_j. Each pair stacks as A_j (R0, pins down)
# over B_j (MX, pins up) around the lane's channel, and the pairs run from
# lane 0 in the north to lane 3 in the south, flush with the east edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting macro_master]} continue
    set name [$inst getName]
    if {![regexp {bank_([ab])(\d)} $name -> set lane]} { error "bank $name names no set and lane" }
    dict set banks $lane $set $inst
}
foreach lane {0 1 2 3} {
    foreach set {a b} {
        if {![dict exists $banks $lane $set]} { error "bank $set$lane is missing" }
    }
}

set master [[dict get $banks 0 a] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set channel [setting bank_channel]
set back_gap [setting bank_back_gap]
set pair_height [expr {2 * $bank_height + $channel}]
set stack_height [expr {4 * $pair_height + 3 * $back_gap}]

set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set bank_x [expr {floor(($core_x1 - $bank_width) / 0.48) * 0.48}]
set stack_top [expr {$core_y1 - ($core_y1 - $core_y0 - $stack_height) / 2}]

foreach lane {0 1 2 3} {
    set pair_y [expr {$stack_top - ($lane + 1) * $pair_height - $lane * $back_gap}]
    set b_y [expr {round($pair_y / 0.005) * 0.005}]
    set a_y [expr {round(($pair_y + $bank_height + $channel) / 0.005) * 0.005}]
    place_macro -macro_name [[dict get $banks $lane b] getName] -location [list $bank_x $b_y] -orientation MX
    place_macro -macro_name [[dict get $banks $lane a] getName] -location [list $bank_x $a_y] -orientation R0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# Rows under and beside each bank are cut, which also empties the 10 um
# strip between the backs of two pairs.
set halo [setting macro_halo]
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Partner registers in the top fix the sides: register bus level with the
# SPI block (northwest of the top), result bus level with the tracker,
# beats level with the gearbox. Clock, resets, scan and strobes go north,
# the strobes under their pads and scan towards the east pads.
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
proc span {side from to} {
    return [format "%s:%.2f-%.2f" $side $from $to]
}

set_io_pin_constraint -region [span left [expr {0.58 * $height}] [expr {0.82 * $height}]] \
    -pin_names [get_ports {reg_write reg_read reg_addr* reg_wdata* reg_rdata*}]
set_io_pin_constraint -region [span left [expr {0.28 * $height}] [expr {0.54 * $height}]] \
    -pin_names [get_ports {result_* time_lost}]
set_io_pin_constraint -region [span left [expr {0.12 * $height}] [expr {0.24 * $height}]] \
    -pin_names [get_ports {beat_valid beat_data*}]
set_io_pin_constraint -region [span top 110 290] -pin_names [get_ports {strobe_pd strobe_sfd}]
set_io_pin_constraint -region [span top 320 480] -pin_names [get_ports {rst_n rx_rst_n scan_en test_mode}]
set_io_pin_constraint -region [span top [expr {0.5 * $width - 10}] [expr {0.5 * $width + 10}]] -pin_names [get_ports core_clk]
set_io_pin_constraint -region [span top [expr {0.70 * $width}] [expr {0.95 * $width}]] -pin_names [get_ports {scan_in* scan_out*}]
place_pins -hor_layers [setting pin_layer_horizontal] -ver_layers [setting pin_layer_vertical] -min_distance 2.4

save_stage 2_floorplan
