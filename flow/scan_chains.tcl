source flow/setup.tcl
open_stage 5_place
set ::scan_free 1
read_constraints func
set_layer_parasitics

# PORT BUFFERS
# Placement buffers ports before the chains exist, so a scan port that the
# RTL left unconnected meets its first or last flop directly once stitched.
# Each scan port gets a buffer of its own at the pin, between the boundary
# term (a port, or the core side of its pad) and everything else on the net.
proc buffer_port {anchor name} {
    set block [ord::get_db_block]
    set net [$anchor getNet]
    if {$net eq "NULL"} { error "$name has no net" }
    if {[string match *dbBTerm* $anchor]} {
        set inward [expr {[$anchor getIoType] eq "INPUT"}]
        set anchor_name $name
    } else {
        set inward [$anchor isOutputSignal]
        set anchor_name "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
    }
    set others {}
    foreach term [$net getITerms] {
        if {"[[$term getInst] getName]/[[$term getMTerm] getName]" ne $anchor_name} { lappend others $term }
    }
    if {[llength $others] == 0} { error "$name drives or takes nothing" }

    set buffer_pin [expr {$inward ? "A" : "X"}]
    if {[llength $others] == 1} {
        set term [lindex $others 0]
        if {[regexp {^sg13g2_buf_} [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq $buffer_pin} {
            return [list [[$term getInst] getName] kept]
        }
    }

    set label [string map {\[ _ \] {}} $name]
    set master [[ord::get_db] findMaster [setting chain_port_buffer]]
    set buffer [odb::dbInst_create $block $master port_buffer_$label]
    set inner [odb::dbNet_create $block port_buffer_${label}_net]
    foreach term $others {
        $term disconnect
        $term connect $inner
    }
    if {$inward} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }

    # At the pin, pulled inside the core for the legalizer
    set box [$anchor getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list [$buffer getName] added]
}

# First cell inside a port, or last cell ahead of it, after repair
proc port_neighbour {anchor} {
    set net [$anchor getNet]
    if {[string match *dbBTerm* $anchor]} {
        set inward [expr {[$anchor getIoType] eq "INPUT"}]
        set skip {}
    } else {
        set inward [$anchor isOutputSignal]
        set skip [$anchor getInst]
    }
    set cells {}
    foreach term [$net getITerms] {
        if {[$term getInst] eq $skip} continue
        if {$inward ? [$term isInputSignal] : [$term isOutputSignal]} {
            lappend cells "[[$term getInst] getName] ([[[$term getInst] getMaster] getName])"
        }
    }
    return $cells
}

hook chains pre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [setting_or chain_count 4]
set strip_height [setting_or chain_strip_height 15.12]
set sync_first_stage [setting_or chain_sync_first_stage *stage1_q*]
set lockup_master [[ord::get_db] findMaster [setting_or chain_lockup_cell sg13g2_dllrq_1]]

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc only_load {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} { return [lindex $loads 0] }
    return NULL
}

# SEGMENT ENDS
# A segment starts at the net that scan_in[i] drives and ends at the term
# that scan_out[i] takes its value from. Port buffers stay in place. Where
# the level holds a partition with scan ports, its segment ends at the
# partition's scan_in[i] instead, and the partition's scan_out[i] keeps its
# connection to the pad.
set partition NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} { set partition $inst }
}

for {set i 0} {$i < $chain_count} {incr i} {
    if {$partition ne "NULL"} {
        set tail [$partition findITerm "scan_in\[$i\]"]
        set head [$tail getNet]
    } else {
        set port [$block findBTerm "scan_in\[$i\]"]
        set head [$port getNet]
        set load [only_load $head]
        if {$load ne "NULL" && [is_buffer [$load getInst]]} {
            set head [[[$load getInst] findITerm X] getNet]
        }
        set tail [$block findBTerm "scan_out\[$i\]"]
        set driver [[$tail getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set tail [[$driver getInst] findITerm A]
        }
    }
    if {$head eq "NULL"} { error "scan_in\[$i\] has no net" }
    dict set ends $i [list $head $tail]
}

# CLOCK ROOTS
# A flop's root is found by walking its clock net back through buffers,
# inverters and clock gates. Flops of one root share a tree, so a chain
# needs a lockup latch only where it passes to another root.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            if {[string match sg13g2_inv_* $master]} { incr inversions }
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return "[$net getName] [expr {$inversions % 2 ? {falling} : {rising}}]"
}

# FLOPS BY PLACE
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set root [clock_root $inst]
    if {[lsearch -exact $roots $root] < 0} { lappend roots $root }
    lappend flops [list $inst $x $y [lsearch -exact $roots $root]]
}
set total [llength $flops]
puts "scan flops $total, clock roots [llength $roots]: $roots"

# ORDER
# The flops are cut into one band of equal count for each chain, from north
# to south. Inside its band a chain runs down the east half and back up the
# west half in strips, alternating direction, so that both of its ends lie
# at the band's north edge, nearest the scan pins.
proc serpentine {flops y0 downward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y root
        set strip [expr {int(($downward ? $y0 - $y : $y - $y0) / $::strip_height)}]
        set along [expr {$strip % 2 ? $x : -$x}]
        lappend keyed [list $root $strip $along $flop]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed { lindex $item 3 }]
}

set flops [lsort -real -decreasing -index 2 $flops]
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
    set size [expr {$total / $chain_count + ($i < $total % $chain_count)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set band [lsort -real -index 1 $band]
    set half [expr {$size / 2}]
    set west [lrange $band 0 [expr {$half - 1}]]
    set east [lrange $band $half end]
    set top [lindex [lsort -real -decreasing -index 2 $band] 0 2]
    set order [concat [serpentine $east $top 1] [lreverse [serpentine $west $top 1]]]

    # No segment may end on a synchronizer's first stage, whose output
    # would then leave the level as more than the next stage's input
    set last [expr {[llength $order] - 1}]
    if {[string match $sync_first_stage [[lindex $order $last 0] getName]]} {
        for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
            if {![string match $sync_first_stage [[lindex $order $k 0] getName]]} break
        }
        if {$k < 0} { error "chain $i holds only synchronizer first stages" }
        set moved [lindex $order $k]
        set order [linsert [lreplace $order $k $k] end $moved]
    }
    dict set orders $i $order
}

# STITCH
proc q_net {inst} {
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
        $term connect $net
    }
    return $net
}

set new_nets 0
set lockups 0
set tie_high NULL
foreach i [dict keys $orders] {
    lassign [dict get $ends $i] head tail
    set previous $head
    set previous_flop {}
    foreach flop [dict get $orders $i] {
        lassign $flop inst x y root
        if {$previous_flop ne {} && [lindex $previous_flop 3] != $root} {
            # LOCKUP LATCH
            # Transparent while the launching flop's clock is low, so the
            # capturing root sees the bit half a cycle later.
            if {$tie_high eq "NULL"} {
                set tie_high [odb::dbNet_create $block scan_lockup_tie_hi]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
                [$tie findITerm L_HI] connect $tie_high
                $tie setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$i\_[incr lockups]"]
            set launch [lindex $previous_flop 0]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_high
            set previous [odb::dbNet_create $block "scan_lockup_q_$i\_$lockups"]
            [$latch findITerm Q] connect $previous
            $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
            $latch setPlacementStatus PLACED
        }
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [q_net $inst]
        set previous_flop $flop
    }
    $tail disconnect
    $tail connect $previous
}

# UNUSED TIES
# The ties that held the scan data inputs low, and those of the RTL's
# constant scan outputs, drive nothing now.
set removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(lo|hi)$} $master -> kind]} continue
    set net [[$inst findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
puts "removed $removed unused tie cells"

# SCAN PORT BUFFERS
set port_buffers {}
foreach port [concat scan_en test_mode {*}[lmap i [dict keys $orders] { list "scan_in\[$i\]" "scan_out\[$i\]" }]] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    lappend port_buffers [list $bterm $port {*}[buffer_port $bterm $port]]
}
puts "scan port buffers: [lmap entry $port_buffers { lrange $entry 1 end }]"

# REPAIR AND LEGALIZE
# The constraints leave scan_en free here, so that repair also builds its
# buffer tree, which placement skips while the enable is held constant.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose

# REPORT
# The chain order runs from scan_in[i], the first flop to shift in, to the
# flop that drives scan_out[i].
proc hop {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-7s %-8s %-10s %-28s" chain flops lockups wire_um ends]
foreach i [dict keys $orders] {
    set order [dict get $orders $i]
    set wire 0.0
    for {set k 1} {$k < [llength $order]} {incr k} {
        set wire [expr {$wire + [hop [lindex $order [expr {$k - 1}]] [lindex $order $k]]}]
    }
    set lockup_count 0
    for {set k 1} {$k < [llength $order]} {incr k} {
        if {[lindex $order $k 3] != [lindex $order [expr {$k - 1}] 3]} { incr lockup_count }
    }
    lassign [dict get $ends $i] head tail
    set tail_name [expr {[string match *dbBTerm* $tail] ? [$tail getName] : "[[$tail getInst] getName]/[[$tail getMTerm] getName]"}]
    puts $report [format "%-6d %-7d %-8d %-10.0f %s -> %s" $i [llength $order] $lockup_count $wire [$head getName] $tail_name]
}
puts $report ""
puts $report "clock roots: [join $roots {, }]"
puts $report ""
puts $report [format "%-12s %-28s %-8s %s" port buffer action "next cell after repair"]
foreach entry $port_buffers {
    lassign $entry bterm port buffer action
    puts $report [format "%-12s %-28s %-8s %s" $port $buffer $action [join [port_neighbour $bterm] {, }]]
}
foreach i [dict keys $orders] {
    puts $report ""
    puts $report "chain $i"
    set position 0
    foreach flop [dict get $orders $i] {
        lassign $flop inst x y root
        puts $report [format "%5d %9.2f %9.2f %s" [incr position] $x $y [$inst getName]]
    }
}
close $report

set sizes [lmap i [dict keys $orders] { llength [dict get $orders $i] }]
puts "chain lengths $sizes, lockup latches $lockups"
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} { error "chains are unbalanced: $sizes" }

hook chains post
save_stage 6_chains
