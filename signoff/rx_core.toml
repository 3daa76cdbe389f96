include = "signoff/rx_core.limits.toml"
design = "designs/rx_core.json"

[vars]
stage = "final"
stdcell = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "build/rx_core/1_synth.v"
odb = "build/rx_core/$stage.odb"
gds = "build/rx_core/final.gds"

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
