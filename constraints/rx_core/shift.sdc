# CORE_CLK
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
# The chains shift in this mode: every scan flop's shift enable is
# scan_en AND test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# A quarter of the 40 ns cycle outside the partition for the scan ports
# and resets. Functional ports carry no data while shifting.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*] rst_n rx_rst_n}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*] rst_n rx_rst_n}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

set_input_delay {*}$outside -max 10.0 [get_ports {beat_valid beat_data[*] reg_write reg_read reg_addr[*] reg_wdata[*] result_ready}]
set_input_delay {*}$outside -min 0.1 [get_ports {beat_valid beat_data[*] reg_write reg_read reg_addr[*] reg_wdata[*] result_ready}]
set_output_delay {*}$outside -max 10.0 [get_ports {reg_rdata[*] result_valid result_seq[*] result_time[*] result_quality[*] time_lost strobe_pd strobe_sfd}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata[*] result_valid result_seq[*] result_time[*] result_quality[*] time_lost strobe_pd strobe_sfd}]
