# BANK CHANNELS
# Lane j's channel runs between the top edge of B_j and the bottom edge of
# A_j, from the spine to the core's east edge. Boxes are in database units,
# and the key stack gives the bottom and top of the bank stack.
proc bank_channels {} {
    set block [ord::get_db_block]
    set banks {}
    set bottoms {}
    set tops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [setting macro_master]} continue
        if {![regexp {bank_([ab])(\d)} [$inst getName] -> set lane]} continue
        dict set banks $lane $set [$inst getBBox]
        lappend bottoms [[$inst getBBox] yMin]
        lappend tops [[$inst getBBox] yMax]
    }
    set channels {}
    foreach lane {0 1 2 3} {
        set top [dict get $banks $lane a]
        set bottom [dict get $banks $lane b]
        dict set channels $lane [list [$top xMin] [$bottom yMax] [[$block getCoreArea] xMax] [$top yMin]]
    }
    dict set channels stack [list [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]]
    return $channels
}

# The zone of a point: a lane's channel, the spine (with the strips above
# and below the stack, which reach it without crossing a bank), or a bank.
# A channel starts at its fence, a halo west of the banks.
proc channel_zone {channels x y} {
    lassign [dict get $channels stack] stack_bottom stack_top
    if {$y < $stack_bottom || $y > $stack_top} { return spine }
    set halo [expr {round([setting macro_halo] * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach lane {0 1 2 3} {
        lassign [dict get $channels $lane] x0 y0 x1 y1
        if {$x < $x0 - $halo} { return spine }
        if {$y >= $y0 && $y <= $y1} { return $lane }
    }
    return bank
}

# LANE FENCES
# Each lane's cells are fenced into its channel for global placement, and
# every other cell is kept out of the channels. The fences are removed
# before repair and the clock tree, whose new cells belong to no fence.
proc add_lane_fences {} {
    set block [ord::get_db_block]
    set halo [expr {round([setting macro_halo] * [$block getDbUnitsPerMicron])}]
    set fenced 0
    set channels [bank_channels]
    foreach lane {0 1 2 3} {
        lassign [dict get $channels $lane] x0 y0 x1 y1
        set region [odb::dbRegion_create $block lane_fence_$lane]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {$x0 - $halo}] $y0 $x1 $y1
        set group [odb::dbGroup_create $region lane_group_$lane]
        set prefix "g_lane\[$lane\].u_lane."
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set name [string map {\\ {}} [$inst getName]]
            if {[regexp "^u_bank_\[ab\]$lane\\." $name]} {
                $group addInst $inst
                incr fenced
                continue
            }
            if {[string first $prefix $name] != 0} continue
            if {[regexp [setting_or fence_free {^$}] [string range $name [string length $prefix] end]]} continue
            $group addInst $inst
            incr fenced
        }
    }
    if {$fenced == 0} { error "no lane cells found for the fences" }
    puts "lane fences hold $fenced cells"
}

proc remove_lane_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match lane_group_* [$group getName]]} { odb::dbGroup_destroy $group }
    }
    foreach region [$block getRegions] {
        if {[string match lane_fence_* [$region getName]]} { odb::dbRegion_destroy $region }
    }
}

# CHANNEL BUFFERS
# Nothing crosses a bank upright, so every net between a channel and the
# spine passes the channel's west mouth, whose height limits the wires it
# can take. Each such net crosses it exactly once: a signal into a channel
# gets a buffer at the mouth that drives all its loads there, and a signal
# out of a channel gets one that drives all its loads outside. Repair then
# builds its trees on either side of the mouth and never across it. Clock
# nets are left to the tree.
proc mouth_buffer {channels lane direction net loads} {
    global mouth_count
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster [setting channel_buffer]]
    set halo [expr {round([setting macro_halo] * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [dict get $channels $lane] x0 y0 x1 y1
    incr mouth_count
    while {[$block findInst channel_${direction}_${lane}_$mouth_count] ne "NULL"} { incr mouth_count }
    set buffer [odb::dbInst_create $block $master channel_${direction}_${lane}_$mouth_count]
    set output [odb::dbNet_create $block channel_net_${direction}_${lane}_$mouth_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    set y [expr {$y0 + (($y1 - $y0) / 2 / $row_height) * $row_height}]
    $buffer setLocation [expr {$x0 - $halo - [$master getWidth] - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    return $output
}

# A mouth buffer's input lies on the spine's side for a signal into the
# channel and on the channel's side for one out of it
proc term_zone {channels term} {
    if {[regexp {^channel_(in|out)_(\d)_} [[$term getInst] getName] -> direction lane]} {
        set output [$term isOutputSignal]
        return [expr {($direction eq "in") == $output ? $lane : "spine"}]
    }
    if {[regexp {bank_[ab](\d)} [[$term getInst] getName] -> lane] && [[[$term getInst] getMaster] isBlock]} {
        return $lane
    }
    set box [$term getBBox]
    return [channel_zone $channels [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_channel_nets {} {
    global mouth_count
    set mouth_count 0
    set block [ord::get_db_block]
    set channels [bank_channels]
    set before [llength [$block getInsts]]
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
        set driver_zone ""
        set zones {}
        set clock 0
        set tie 0
        foreach term [$net getITerms] {
            if {[string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { set tie 1 }
            if {[regexp {^(CLK|GATE|.*_CLK)$} [[$term getMTerm] getName]]} { set clock 1; break }
            set zone [term_zone $channels $term]
            if {[$term isOutputSignal]} {
                set driver_zone $zone
            } else {
                dict lappend zones $zone $term
            }
        }
        if {[llength [$net getBTerms]]} {
            if {$driver_zone eq ""} { set driver_zone spine }
            dict lappend zones spine
        }
        if {$clock || $driver_zone in {"" bank} || $tie} continue
        set outside [dict remove $zones $driver_zone bank]
        set reached [lmap zone [dict keys $outside] { expr {$zone ne "spine" && [llength [dict get $outside $zone]] ? $zone : [continue]} }]
        set spine_loads [expr {[dict exists $outside spine] ? [llength [dict get $outside spine]] : 0}]
        if {!$spine_loads && ![llength $reached]} continue
        set split 0

        # A single wire from one channel to the spine crosses the mouth once
        # anyway. Anything else leaves the driver's channel by one buffer,
        # and enters every other channel by one.
        if {$driver_zone ne "spine" && ([llength $reached] || $spine_loads > 1)} {
            set net [mouth_buffer $channels $driver_zone out $net [concat {*}[dict values $outside]]]
            set split 1
        }
        foreach zone $reached {
            set loads [dict get $outside $zone]
            if {[llength $reached] < 2 && [llength $loads] < 2} continue
            mouth_buffer $channels $zone in $net $loads
            set split 1
        }
        incr nets $split
    }
    puts "channel buffers: [expr {[llength [$block getInsts]] - $before}] on $nets nets that leave a channel"
}
