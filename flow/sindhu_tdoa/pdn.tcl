source flow/setup.tcl
open_stage 3_scan

# SUPPLY NETS
# Pads join the core and I/O supplies through their own pins and through
# the ring's abutment.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND MESH
lassign [setting ring_layers] ring_vertical ring_horizontal
lassign [setting mesh_layers] mesh_vertical mesh_horizontal
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers [list $ring_horizontal $ring_vertical] -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $mesh_vertical -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer $mesh_horizontal -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# VSS STRAP AT THE PARTITION
# The mesh's VSS strap nearest the partition's west edge lands 2.7 um inside
# the partition and is cut, so the top's rails along that edge ran 62 um
# beyond the last VSS strap while VDD had one 24 um from their ends. One VSS
# strap is added 18.6 um west of the partition, between the VDD strap and the
# row ends.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting partition_master]} { set partition $inst }
}
set partition_west [expr {([[$partition getBBox] xMin] - [[$block getCoreArea] xMin]) / double($dbu)}]
add_pdn_stripe -grid core -layer $mesh_vertical -width 2.2 -pitch 75.6 -offset [expr {$partition_west - 18.6}] \
    -number_of_straps 1 -nets VSS -extend_to_core_ring

add_pdn_connect -grid core -layers [list Metal1 $mesh_vertical]
add_pdn_connect -grid core -layers [list $mesh_vertical $mesh_horizontal]

# PARTITION
# The partition's TopMetal1 pins meet the top's TopMetal2 straps that run
# over it. The grid adds only the vias between them.
define_pdn_grid -name partition -macro -cells [setting partition_master] -grid_over_boundary
add_pdn_connect -grid partition -layers [list $mesh_vertical $mesh_horizontal]

# REPORT SRAMS
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins and reach the
# TopMetal1 straps above.
set strap [setting sram_strap_layer]
define_pdn_grid -name report -macro -cells [setting report_master] -halo [setting macro_halo] -grid_over_boundary
add_pdn_stripe -grid report -layer $strap -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid report -layers [list Metal4 $strap]
add_pdn_connect -grid report -layers [list $strap $mesh_vertical]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 4_pdn
