# CORE_CLK
# Every domain shifts on the core clock, through the clock muxes.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode selects the core clock in both clock muxes and takes every
# domain's reset straight from rst_n.
set_case_analysis 1 [get_ports test_mode]
# The chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

# DRIVERS
# Board drivers into the pads, clock pins included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# RESET
# rst_n stays high while shifting and resets every domain directly. Its
# assertion is bounded to one shift cycle.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to the core clock
set_false_path -hold -from [get_ports rst_n]

# SCAN
set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_load 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# OTHER PORTS
# The tester drives and strobes the functional pins a quarter cycle from
# the shift clock. The ADC and SPI clock pins are data here, and the clock
# muxes keep them from every register.
set_input_delay -clock core_clk -max 10.0 [get_ports {adc_clk spi_sck adc_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -min 0.0 [get_ports {adc_clk spi_sck adc_data[*] spi_cs_n spi_mosi}]
# In test mode spi_cs_n reaches no core-clock register but the data input
# of the frame block's first synchronizer stage, which the scan enable
# leaves out while shifting: that stage shifts its scan input. That input
# is asynchronous, bounded to one shift cycle like rst_n.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks core_clk]
set_load 2.0 [get_ports spi_miso]
set_load 10.0 [get_ports {strobe_pd strobe_sfd irq}]
set_output_delay -clock core_clk -max 10.0 [get_ports {spi_miso strobe_pd strobe_sfd irq}]
set_output_delay -clock core_clk -min 0.0 [get_ports {spi_miso strobe_pd strobe_sfd irq}]
