source flow/setup.tcl
open_stage $::env(STAGE) {slow fast}
read_extracted_parasitics {slow fast}
