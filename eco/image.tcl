read_db $::env(DATABASE)

# Signal layers up to Metal3 and the cells, without the grid and fillers
set hidden {Layers/Metal4 Layers/Via3 Layers/Metal5 Layers/Via4 Layers/TopVia1 Layers/TopMetal1 Layers/TopVia2
    Layers/TopMetal2 Nets/Power Nets/Ground {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -area $::env(AREA) -width 1600 {*}$options $::env(IMAGE)
