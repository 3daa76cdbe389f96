# The last repaired database with its DEF, netlist and LEF list
source flow/setup.tcl
set build $::env(ECO_BUILD)
read_db $build/repaired.odb
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [setting fill_cells] $build/final.v
file copy -force $::env(LEFS) $build/final.lefs
