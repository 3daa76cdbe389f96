# CORE_CLK
create_clock -name core_clk -period 7.3 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ADC_CLK
create_clock -name adc_clk -period 10.016 [get_ports adc_clk]
set_clock_uncertainty -setup 0.3 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# SPI_SCK
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# In functional mode the clock muxes pass the ADC and SPI clocks, and every
# domain takes its reset from its own synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Shift is a mode of its own, so scan enable is held low here. The flow
# sets ::scan_free while it repairs hold after the clock tree, so that the
# paths along the chains get their hold buffers in the same pass.
# The scan flops' shift enable is scan_en AND test_mode (the flow's gate
# scan_shift_gate), so with test_mode held low here the chains would stay
# untimed; while the flow repairs, that gate's test_mode input alone is
# taken as high. STA warns that the value differs from the one propagated.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {[llength [get_cells -quiet scan_shift_gate]]} {
    set_case_analysis 1 [get_pins scan_shift_gate/B]
}

# DRIVERS
# Board drivers into the pads, clock pins included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Each crossing is bounded to one core
# cycle, which keeps the Gray pointer bits and the handshakes' held data
# within one period of the faster clock, and its hold check is dropped.
# ADC FIFO write pointer and words, write-side release
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation, and the bound above stays
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# ADC FIFO read pointer and configuration levels into the ADC domain
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# Asynchronous clocks have no hold relation, and the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
# SPI request with its held address and data
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation, and the bound above stays
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# SPI acknowledge and the held read data
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# Asynchronous clocks have no hold relation, and the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# RESET
# rst_n is asynchronous. Its assertion is bounded to one core cycle, and
# its release is timed inside the synchronizers. The input delay only
# gives the bound a start.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 7.3 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to the core clock
set_false_path -hold -from [get_ports rst_n]

# ADC
set_input_delay -clock adc_clk -max 4.5 [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -min 1.0 [get_ports {adc_data[*]}]

# SPI
# Mode 0: MOSI and chip select are sampled on the SCK rise, and MISO is
# launched on the fall, so its 12 ns before the next rise is half a cycle
# after its launch.
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
# spi_cs_n also enters the core domain at the frame block's synchronizer,
# which samples it at any phase. The bound is its input delay against SCK
# plus one core cycle.
set_max_delay 27.3 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
# The synchronizer's first stage has no hold relation to SCK
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks core_clk]
set_load 2.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 12.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# STROBES AND IRQ
# Clock-to-pad is 10 ns from the core clock edge into the board's 10 pF,
# which is 2.7 ns after the next edge.
set_load 10.0 [get_ports {strobe_pd strobe_sfd irq}]
set_output_delay -clock core_clk -max -2.7 [get_ports {strobe_pd strobe_sfd irq}]
set_output_delay -clock core_clk -min 0.0 [get_ports {strobe_pd strobe_sfd irq}]

# SCAN
set_input_delay -clock core_clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_load 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
# The scan outputs carry chain data, which the tester reads only in shift mode
set_false_path -to [get_ports {scan_out[*]}]
