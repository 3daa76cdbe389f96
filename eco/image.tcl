read_db $::env(DATABASE)

# Signal layers up to Metal3 and the cells, without the grid and fillers
set hidden {Layers/Metal4 Layers/Via3 Layers/Metal5 Layers/Via4 Layers/TopVia1 Layers/TopMetal1 Layers/TopVia2
    Layers/TopMetal2 Nets/Power Nets/Ground {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -area $::env(AREA) -width $width {*}$options $::env(IMAGE)
