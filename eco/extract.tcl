source flow/setup.tcl
set build $::env(ECO_BUILD)/$::env(STAGE)
file mkdir $build
read_db $::env(ECO_BUILD)/$::env(STAGE).odb
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_libraries $corner [used_macros] [list -corner $corner]
}
read_extracted_parasitics {slow typ fast}
