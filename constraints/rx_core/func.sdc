# CORE_CLK
create_clock -name core_clk -period 7.3 [get_ports core_clk]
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
# Shift is a mode of its own, so scan enable and test mode are held low
# here. The flow sets ::scan_free while it repairs hold after the clock
# tree, so that the paths between chained flops, whose shift enable is
# scan_en AND test_mode, get their hold buffers in the same pass.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The top drives every input from a register or repeater and buffers every
# output next to the pin. The timing views are written without the clock's
# driving cell (::timing_view is set), because write_timing_model would
# count it into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}
set_load 0.02 [all_outputs]

# PARTITION BUDGETS
# Delays outside the partition at the slow corner, derived from where each
# port's partner register sits in the top. Each counts from the mean clock
# arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Beats from the gearbox, which sits against the west edge
set_input_delay {*}$outside -max 1.0 [get_ports {beat_valid beat_data[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {beat_valid beat_data[*]}]

# Register bus to and from the SPI block south of the report SRAMs
set_input_delay {*}$outside -max 1.5 [get_ports {reg_write reg_read reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {reg_write reg_read reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata[*]}]

# Results to the tracker's holding register, whose enable follows
# result_valid through the tracker's handshake logic
set_input_delay {*}$outside -max 1.5 [get_ports result_ready]
set_input_delay {*}$outside -min 0.1 [get_ports result_ready]
set_output_delay {*}$outside -max 3.5 [get_ports {result_valid result_seq[*] result_time[*] result_quality[*] time_lost}]
set_output_delay {*}$outside -min 0.0 [get_ports {result_valid result_seq[*] result_time[*] result_quality[*] time_lost}]

# Strobes to the output registers at their pads, across the north channel
set_output_delay {*}$outside -max 1.0 [get_ports {strobe_pd strobe_sfd}]
set_output_delay {*}$outside -min 0.0 [get_ports {strobe_pd strobe_sfd}]

# Resets from the top's synchronizers, timed for recovery and removal.
# rst_n shares the top's own reset tree and clears only the configuration
# registers, and rx_rst_n has a branch of its own.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]
set_input_delay {*}$outside -max 1.5 [get_ports rx_rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rx_rst_n]

# Scan segment ends
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
