yosys -import
source flow/config.tcl

set top [setting top]
set out $::env(OUT)
set corner [dict get $corner_files slow]
set cell_lib $stdcell_lib_folder/sg13g2_stdcell_[lindex $corner 0].lib
set pad_lib $io_lib_folder/sg13g2_io_[lindex $corner 1].lib

set files {}
set folders {}
foreach folder [setting rtl] {
    set folder $::env(RTL_ROOT)/$folder
    lappend files {*}[lsort [glob -nocomplain $folder/*.sv]]
    lappend folders -I $folder
}
if {![llength $files]} { error "no SystemVerilog in [setting rtl] under $::env(RTL_ROOT)" }

set macros {}
foreach file $files {
    set handle [open $file]
    lappend macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]
    close $handle
}

# LIBRARIES AS BLACK BOXES
read_liberty -lib $cell_lib
read_liberty -lib $pad_lib
foreach name [lsort -unique $macros] {
    read_liberty -lib [macro_view $name lib slow]
}

# ELABORATION
set blackboxes {}
foreach name [setting blackboxes] { lappend blackboxes --blackboxed-module $name }
# Modules in keep_modules are elaborated apart, one per instance, so
# that synthesis shares no logic between their instances and each cell
# keeps its instance's name for the floorplan's fences.
set kept [setting_or keep_modules {}]
set hierarchy [expr {[llength $kept] ? "--best-effort-hierarchy" : ""}]
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions --threads 1 {*}$hierarchy {*}$folders {*}$blackboxes {*}$files
setattr -unset init
hierarchy -check -top $top

# A black box is instantiated bare, as its own views will know no parameters
foreach name [setting blackboxes] {
    set cells [tee -q -s result.string dump t:$name]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $parameter t:$name
    }
}

# GENERIC SYNTHESIS
# Carries map to a Kogge-Stone prefix network. The default ripple carry
# costs 24-bit accumulators several nanoseconds at the slow corner. The
# generic pass's own ABC run, which knows no delays, folds those networks
# back into ripple chains; a level with generic_abc = 0 leaves that run out,
# so that the networks reach the cell mapping whole.
foreach name $kept { setattr -mod -set keep_hierarchy 1 $name* }
synth -flatten -top $top -run :fine
set generic_abc [expr {[setting_or generic_abc 1] ? {} : {-noabc}}]
synth -top $top -run fine:check {*}$generic_abc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Registers are named after the nets they drive, so that equivalence
# checking can pair them with the RTL.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
# Pads are kept out of mapping, or ABC uses input pads as buffers. The
# platform also bars the bare clock gates, the sighold cell and dfrbp_2.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints $::env(OUT_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script [setting abc_script] -liberty $cell_lib {*}$dont_use_args -constr $constraints -D [setting clock_period_ps]

splitnets
foreach name $kept {
    yosys rename -enumerate -pattern [string map {_ {}} $name]_cell_% $name*/c:*
    setattr -mod -unset keep_hierarchy $name*
}
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# CHECKS AND NETLIST
tee -o $::env(OUT_DIR)/reports/synth_check.txt check -mapped
tee -o $::env(OUT_DIR)/reports/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $out
