# Release 1.2: the partition on the kit's own standard-cell Liberty,
# revision 0.1.4, in place of the flow platform's copy (0.1.3) that
# releases 1.0 and 1.1 were signed off on. Its files are those in the
# folder $partition (the ECO's, or 1.0's with -D partition=build/rx_core).
include = "signoff/rx_core.limits.toml"
design = "designs/rx_core.json"

# 0.1.4 takes the partition's setup slack from 0.192 ns (1.0, r38) to
# 0.032 ns, past the record's tolerance of 0.146 ns, so the run has a
# variant name and figures of its own in runs/signoff.csv
name = "rx_core-lib014"

# The standard-cell Liberty is the kit's own (0.1.4); the timing group is
# also run with -D stdcell=$FLOW_HOME/platforms/ihp-sg13g2/lib (0.1.3)
[vars]
partition = "build/rx_core_eco2"
stdcell = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

# Equivalence is against release 1.0's synthesized netlist
[files]
synth = "build/rx_core/1_synth.v"
odb = "$partition/final.odb"
gds = "$partition/final.gds"

# Release 1.0's final database
[frozen]
start = "build/rx_core/final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "placement", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/rx_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_core/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The bench runs rx_core inside the chip, whose report SRAMs and pads need models
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
lib = "$stdcell/sg13g2_stdcell_slow_1p08V_125C.lib"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$stdcell/sg13g2_stdcell_typ_1p20V_25C.lib"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORT BUDGETS
# Derived from the chip floorplan in the port budgets note: each input's
# budget is the delay of its driver in the top and the wire to the pin.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["beat_valid", "beat_data*"]
modes = ["func"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = ["reg_write", "reg_read", "reg_addr*", "reg_wdata*", "result_ready", "rx_rst_n"]
modes = ["func"]
input_ns = [0.1, 1.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 2.0]

[[timing.port]]
name = ["reg_rdata*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["result_valid", "result_seq*", "result_time*", "result_quality*", "time_lost"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["strobe_pd", "strobe_sfd"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["beat_valid", "beat_data*", "reg_write", "reg_read", "reg_addr*", "reg_wdata*", "result_ready", "rx_rst_n", "rst_n", "scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.1, 10.0]

[[timing.port]]
name = ["reg_rdata*", "scan_out*", "result_valid", "result_seq*", "result_time*", "result_quality*", "time_lost", "strobe_pd", "strobe_sfd"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["result_quality[24]", "result_quality[25]", "result_quality[26]"]
reason = "quality bits 24 and 25 are zero by the report format and bit 26, the unsynchronized flag, is set by the tracker at the chip level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops, gives them the shift enable scan_en AND test_mode, and stitches the four segments after synthesis; in function mode scan_en is low"
