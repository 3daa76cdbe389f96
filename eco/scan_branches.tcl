source flow/setup.tcl
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/start.odb
read_libraries slow [used_macros]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters [setting fill_cells]
set log [open $reports/eco_changes.txt w]

# BOARD OUTPUT REGISTERS
# Each output pad's input is followed back to the register that drives it.
# Every other load of that register is a scan data input (a scan flop's
# SCD or a lockup latch's D); anything else stops the ECO.
proc pad_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pad ""
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] isPad]} { set pad [$term getInst] }
    }
    if {$pad eq ""} { error "no pad cell on $port" }
    foreach term [$pad getITerms] {
        set data [$term getNet]
        if {$data eq "NULL" || [$data isSpecial] || ![$term isInputSignal]} continue
        set driver [$data getFirstOutput]
        if {$driver eq "NULL"} continue
        set register [$driver getInst]
        if {![string match sg13g2_sdf* [[$register getMaster] getName]]} {
            error "$port: [$register getName] ([[$register getMaster] getName]) is not a scan flop"
        }
        return [list $pad $term $register $driver $data]
    }
    error "no register drives the pad of $port"
}

proc scan_loads {data pad_term driver} {
    set loads {}
    foreach term [$data getITerms] {
        if {$term eq $pad_term || $term eq $driver} continue
        set pin [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if {!($pin eq "SCD" && [string match sg13g2_sdf* $master]) && !($pin eq "D" && [string match sg13g2_dl* $master])} {
            error "[$data getName] drives [[$term getInst] getName]/$pin, which is not a scan input"
        }
        lappend loads $term
    }
    return $loads
}

proc distance {box x y} {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    return [expr {$dx + $dy}]
}

# FILLER GAPS
# A run of abutting fillers in the register's row that holds the buffer.
# A run whose fillers ahead of the buffer add up to its width exactly is
# taken first, so that no new filler is needed, and the nearest run wins
# among equals. The buffer goes to the run's end nearest the register.
proc filler_runs {register} {
    set box [$register getBBox]
    set row {}
    foreach inst [[ord::get_db_block] getInsts] {
        set other [$inst getBBox]
        if {[$other yMin] != [$box yMin] || [$other yMax] != [$box yMax]} continue
        lappend row [list [$other xMin] $inst]
    }
    set runs {}
    set run {}
    foreach entry [lsort -integer -index 0 $row] {
        set inst [lindex $entry 1]
        if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0 &&
            ([llength $run] == 0 || [[[lindex $run end] getBBox] xMax] == [[$inst getBBox] xMin])} {
            lappend run $inst
            continue
        }
        if {[llength $run]} { lappend runs $run }
        set run [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0 ? [list $inst] : {}}]
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

proc choose_gap {register width reach} {
    set box [$register getBBox]
    set best {}
    foreach run [filler_runs $register] {
        set left [[[lindex $run 0] getBBox] xMin]
        set right [[[lindex $run end] getBBox] xMax]
        if {$right - $left < $width} continue
        if {$right <= [$box xMin]} {
            set gap [expr {[$box xMin] - $right}]
            set ordered [lreverse $run]
            set side left
        } else {
            set gap [expr {$left - [$box xMax]}]
            set ordered $run
            set side right
        }
        if {$gap > $reach} continue
        set taken {}
        set covered 0
        foreach filler $ordered {
            if {$covered >= $width} break
            lappend taken $filler
            incr covered [[$filler getBBox] getDX]
        }
        set cost [list [expr {$covered != $width}] $gap]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
            ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
            set best [list $cost $side $taken $covered]
        }
    }
    if {$best eq ""} { error "no filler gap of [expr {$width / double($::dbu)}] um within [expr {$reach / double($::dbu)}] um of [$register getName]" }
    return [lrange $best 1 end]
}

# Leftover sites of a gap get the largest fillers that fit
proc refill {x y orient width} {
    foreach name $::fill_masters {
        set master [[ord::get_db] findMaster $name]
        while {$width >= [$master getWidth]} {
            set filler [odb::dbInst_create [ord::get_db_block] $master eco1_filler_[incr ::new_fillers]]
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus PLACED
            puts $::log "filler added [$filler getName] $name at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
            incr x [$master getWidth]
            incr width -[$master getWidth]
        }
    }
    if {$width} { error "$width dbu of a gap left unfilled" }
}

# INCREMENTAL ROUTING
# The global router watches the edits from here on, so that only the nets
# that they touch get new guides.
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer] \
    -clock [setting min_routing_layer]-[setting max_routing_layer]
foreach {layer adjustment} [setting grt_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SCAN NET SPACING
# In the first build the irq branch ran 182 um on the Metal3 track next to
# the core clock trunk (net13659), added 20 fF to it and made the register
# tree 21 ps later. The new scan nets keep SCAN_NET_SPACING_UM from every
# other wire on the routing layers instead.
create_ndr -name scan_branch -spacing [list [setting min_routing_layer]:[setting max_routing_layer] $::env(SCAN_NET_SPACING_UM)]

# EDITS
# A branch longer than long_branch_um gets the stronger buffer
set long_branch [expr {round($::env(LONG_BRANCH_UM) * $dbu)}]
set reach [expr {round($::env(GAP_REACH_UM) * $dbu)}]
set new_fillers 0
set touched {}
foreach port [split $::env(PORTS) ,] {
    lassign [pad_register $port] pad pad_term register driver data
    set loads [scan_loads $data $pad_term $driver]
    if {![llength $loads]} {
        puts $log "$port: [$register getName] drives the pad alone, no edit"
        continue
    }
    lassign [$driver getAvgXY] - qx qy
    set branch 0
    foreach term $loads {
        lassign [$term getAvgXY] - lx ly
        set branch [expr {max($branch, abs($lx - $qx) + abs($ly - $qy))}]
    }
    set master_name [expr {$branch > $long_branch ? $::env(LONG_BUFFER) : $::env(SHORT_BUFFER)}]
    set master [[ord::get_db] findMaster $master_name]
    lassign [choose_gap $register [$master getWidth] $reach] side taken covered

    # Fillers out, buffer in
    set orient [[lindex $taken 0] getOrient]
    set y [[[lindex $taken 0] getBBox] yMin]
    set xs [lmap filler $taken { [$filler getBBox] xMin }]
    set left [tcl::mathfunc::min {*}$xs]
    foreach filler $taken {
        puts $log "filler removed [$filler getName] [[$filler getMaster] getName] at [expr {[[$filler getBBox] xMin] / double($dbu)}] [expr {$y / double($dbu)}]"
        odb::dbInst_destroy $filler
    }
    set buffer_x [expr {$side eq "left" ? $left + $covered - [$master getWidth] : $left}]
    set buffer [odb::dbInst_create $block $master [$data getName]_scan_buffer]
    $buffer setOrient $orient
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    refill [expr {$side eq "left" ? $left : $left + [$master getWidth]}] $y $orient [expr {$covered - [$master getWidth]}]

    # Scan loads move to the buffer's output
    set scan_net [odb::dbNet_create $block [$data getName]_scan]
    $scan_net setSigType SIGNAL
    assign_ndr -ndr scan_branch -net [$scan_net getName]
    foreach term $loads {
        $term disconnect
        $term connect $scan_net
    }
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $scan_net
    if {[$data getWire] ne "NULL"} { odb::dbWire_destroy [$data getWire] }
    lappend touched $data $scan_net
    puts $log [format "%s: register %s, scan branch %.1f um to %s, buffer %s (%s) at %.2f %.2f" $port [$register getName] \
        [expr {$branch / double($dbu)}] [join [lmap term $loads { format %s/%s [[$term getInst] getName] [[$term getMTerm] getName] }] " "] \
        [$buffer getName] $master_name [expr {$buffer_x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect
check_placement -verbose

global_route -end_incremental
set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter [setting route_iterations] -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 1} {$round <= [setting route_antenna_rounds] && [check_antennas]} {incr round} {
    repair_antennas [setting antenna_diode] -iterations 5 -ratio_margin 10
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.txt
global_connect

set file [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts $log "router markers $markers"
foreach net $touched { puts $log "routed [$net getName]" }
close $log
if {$markers} { error "the router left $markers markers, see $reports/eco_drc.rpt" }

# FINAL VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_masters $build/final.v
file copy -force build/sindhu_tdoa/final.lefs $build/final.lefs
