kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.3
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 10.016
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = ["strobe_pd", "strobe_sfd", "irq"]
modes = ["func"]
output_ns = [0.0, -2.7]
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_frame_cycles"
max = 12000

# Outline at 52% starting utilization: die 2,773.92 x 2,283.12 um
[[goal]]
figure = "die_area_um2"
max = 6333200
