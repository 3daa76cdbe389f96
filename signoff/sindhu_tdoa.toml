include = "signoff/sindhu_tdoa.limits.toml"
design = "designs/sindhu_tdoa.json"

# The filled chip holds about 830,000 fill squares, and the deck's parts
# took up to 23 minutes each on a loaded machine (runs/r26)
patience = 3

[vars]
stage = "final"
stdcell = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "build/sindhu_tdoa/1_synth.v"
odb = "build/sindhu_tdoa/$stage.odb"
gds = "build/sindhu_tdoa/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/sindhu_tdoa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sindhu_tdoa/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The receive partition, hardened on its own and read here through its views
[[macro]]
name = "rx_core"
lef = "build/rx_core/views/rx_core.lef"
gds = "build/rx_core/final.gds"
lib = { slow = "build/rx_core/views/rx_core_slow.lib", typical = "build/rx_core/views/rx_core_typ.lib", fast = "build/rx_core/views/rx_core_fast.lib" }

# The board's 10 pF lies inside the pads' timing tables but above their Liberty max_capacitance of 2.63 pF
[[timing.macro_pin]]
name = ["u_pad_strobe_pd/pad", "u_pad_strobe_sfd/pad", "u_pad_irq/pad"]
reason = "the 10 pF board load lies inside the 30 mA pad's timing tables but above its Liberty max_capacitance of 2.63 pF"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Board drivers: the testers and the transceiver are taken as a strong buffer
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Scan data in function mode: quiet, but timed against the tester's strobe
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 2000

[[timing.port]]
name = "spi_miso"
modes = ["func"]
load_ff = 2000

# Shift: every input and output at a quarter of the 40 ns tester cycle
[[timing.port]]
name = ["adc_clk", "spi_sck", "adc_data*", "spi_cs_n", "spi_mosi", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_miso", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 2000

[[timing.port]]
name = ["strobe_pd", "strobe_sfd", "irq"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.u_write_gray_sync.g_bit[*].u_sync.d", "u_adc_fifo.u_read_gray_sync.g_bit[*].u_sync.d", "u_adc_fifo.drop_toggle", "u_host.u_spi_bridge.u_write_sync.d", "u_host.read_toggle", "u_host.pop_toggle", "u_host.acknowledge_toggle"]
reason = "Gray pointers of the ADC FIFO, the overflow toggle, and the SPI request and acknowledge toggles, each through a two-stage sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_enable", "rx_reset", "u_clock_reset.u_adc_reset.release_n"]
modes = ["func"]
reason = "rst_n, the receiver enable and the receive reset bit assert the ADC and core resets asynchronously; each domain releases through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.storage"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_host.request_address", "u_host.request_data"]
reason = "SPI address and write data, held in the SPI domain from the request toggle until the core domain has taken them"

[[crossing]]
scheme = "qualified"
from = ["u_host.read_data"]
reason = "read data, held in the core domain until the acknowledge toggle, synchronized on SCK, loads the SPI shift register"

# The SPI frame logic has no reset synchronizer because SCK idles between
# frames. The core reset clears it asynchronously and the falling edge of
# spi_cs_n releases it, which sign-off times as recovery against the first
# SCK rise. The core reset's release reaches it only for a frame whose
# spi_cs_n fell after rst_n rose: the frame block holds it otherwise.
[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_core_reset.release_n"]
to = ["u_host.u_spi_slave.bit_count*", "u_host.u_spi_slave.command_shift*", "u_host.u_spi_slave.read_frame*", "u_host.u_spi_slave.shift_out*", "spi_miso_out"]
modes = ["func"]
reason = "the core reset releases the SPI frame logic only for a frame whose spi_cs_n fell after rst_n rose, and its two synchronizer stages end before the first SCK rise, which comes at least 30 ns after spi_cs_n falls (DR-8); any other frame is held clear until spi_cs_n has been high"

# The request toggles, held words and the acknowledge synchronizer leave the
# core reset while the frame logic is still clear, so their inputs hold the
# reset values then. The list names those registers only, so that any other
# reset crossing into the SPI slave fails the check.
[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_core_reset.release_n"]
to = ["u_host.u_spi_slave.u_acknowledge_sync.stage1_q*", "u_host.u_spi_slave.acknowledge_sync*", "u_host.request_address*", "u_host.request_data*", "u_host.read_toggle*", "u_host.pop_toggle*", "u_host.u_spi_bridge.u_write_sync.d*"]
modes = ["func"]
reason = "the core reset releases the SPI request toggles, held address and data and the acknowledge synchronizer while the frame logic is clear, so no SCK rise changes them and each input equals its reset value at the release"

# spi_cs_n enters the core domain only at the frame block
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_host.u_spi_slave.cs_high_meta_q*"]
modes = ["func"]
reason = "spi_cs_n through the frame block's two-stage synchronizer on the core clock"

[[crossing]]
scheme = "other"
from = ["u_host.u_spi_slave.frame_blocked_q*"]
modes = ["func"]
reason = "the frame block flop holds the SPI frame logic clear; it rises only during the core reset and falls only once spi_cs_n has been high for two core cycles, which spi_cs_n's 50 ns between frames outlasts, so each change comes while the frame logic is held by the core reset or by spi_cs_n"

[[crossing]]
scheme = "static"
from = ["u_rx_core.result_quality[24]", "u_rx_core.result_quality[25]", "u_rx_core.result_quality[26]"]
reason = "rx_core ties quality bits 24 to 26 low; bits 24 and 25 are zero in the report and the tracker sets bit 26, the unsynchronized flag, in its own copy"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain changes clock tree"

[[inserted]]
hold = { scan_en = 0, "u_rx_core/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops, gives them the shift enable scan_en AND test_mode, and stitches the four chains after synthesis, each through a lockup latch into the partition's scan_in pin, which synthesis ties low; in function mode scan_en is low, and the partition, whose own scan_en pin it drives, then reads no scan_in (its sign-off proves its function with scan_in held as here)"
