# Writes the partition's timing views of one corner, as flow/views.tcl
# does, on the standard-cell Liberty that eco/lib014.tcl names, from
# ECO_BUILD/final.odb into ECO_BUILD/views. The body of flow/views.tcl is
# run unchanged after the library choice.
source flow/setup.tcl
source eco/lib014.tcl
set build $::env(ECO_BUILD)
file mkdir $build/reports
set file [open flow/views.tcl]
set body [read $file]
close $file
if {![regsub {^source flow/setup.tcl\n} $body {} body]} { error "flow/views.tcl no longer starts with its setup" }
eval $body
