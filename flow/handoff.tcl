set level $::env(LEVEL)
set out $::env(OUT)
read_db $::env(DATABASE)

# NETLISTS
# The plain netlist leaves out the core fill cells, as the flow's final.v
# does. The netlist with supplies keeps every cell for LVS.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $out/verilog/$level.v
write_verilog -include_pwr_gnd $out/verilog/$level.pg.v

# CHIP ABSTRACT
# Nothing is routed over a finished die, so one obstruction a layer covers
# all of it, pins included.
if {$level eq "sindhu_tdoa"} {
    write_abstract_lef -bloat_occupied_layers $out/lef/$level.lef
}
