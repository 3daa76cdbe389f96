# Extracts IN_DB in a session of its own, as the flow's extraction does,
# into SPEF_DIR/parasitics/{slow,typ,fast}.spef
source flow/setup.tcl
source eco/lib014.tcl
set build $::env(SPEF_DIR)
read_db $::env(IN_DB)
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_libraries $corner [used_macros] [list -corner $corner]
}
read_extracted_parasitics {slow typ fast}
