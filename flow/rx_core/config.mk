# SYNTHESIS
top = rx_core
rtl = lib rx
blackboxes =
abc_script = flow/abc_delay.script
keep_modules = rx_fold_lane rx_detector
clock_period_ps = 7300

# FLOORPLAN
die = 0 0 1222.08 1493.10
core_margin = 9.6
macro_master = RM_IHPSG13_2P_256x32_c2_bm_bist
bank_channel = 80
bank_back_gap = 10
macro_halo = 4.8
min_routing_layer = Metal2
max_routing_layer = Metal5
pin_layer_horizontal = Metal3
pin_layer_vertical = Metal4

# POWER GRID
rail_layer = Metal1
bank_strap_layer = Metal5
top_strap_layer = TopMetal1
supply_pin_layer = TopMetal1

# PLACEMENT
place_density = 0.60
channel_buffer = sg13g2_buf_4
fence_free = ^(product_[iq]|energy)\[
timing_driven = 1

# SCAN CHAINS
chain_count = 4
chain_strip_height = 15.12
chain_port_buffer = sg13g2_buf_4

# CLOCK TREE
cts_buffers = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
cts_root_buffer = sg13g2_buf_16
cts_cluster_size = 8
cts_cluster_diameter = 60
cts_buffer_distance = 250
cts_late_macros = RM_IHPSG13_*
cts_skew_window = 0.25
cts_skew_rounds = 6
cts_delay_buffer = sg13g2_buf_4
cts_setup_margin = 0.05
cts_hold_margin = 0.05

# GLOBAL ROUTE
grt_adjustments = Metal2 0.5 Metal3 0.1 Metal4 0.15 Metal5 0
grt_iterations = 100
grt_allow_congestion = 0
grt_repair_timing = 1
# The placement estimate misses long wires that drive-1 cells without a
# larger size take to the lanes' product and energy registers (r15, r17)
grt_max_slew = 0.6
grt_setup_margin = 0.05
grt_repair_tns = 100
grt_repair_passes = 10000
grt_antennas = 1
antenna_diode = sg13g2_antennanp

# DETAILED ROUTE
route_iterations = 64
route_antenna_rounds = 3

# ECO
# The ECO repairs the hold misses that routing leaves (scan hops behind the
# lanes' read clock gates, r29). It routes the nets on the banks' pins
# again before it extracts, so that its detailed route does not stop on
# the jogs to their off-grid pins (DRT-1010, r17). Setup passes after
# routing, so setup repair may only size cells. Hold is repaired to 0.05 ns,
# because flat timing over both levels read hold up to 0.03 ns worse inside
# the partition than its own run did (r29).
eco_repair = 1
eco_setup_moves = sizeup,swap
eco_repair_tns = 100
eco_repair_passes = 10000
eco_setup_margin = 0.02
eco_hold_margin = 0.05
# Two buffers at most: with three, the lane sum register's clock arrived
# 0.656 ns after the earliest register's in flat timing, over the
# specification's skew of 0.6 ns, and 3.53 ns after the pad (r46)
eco_skew_steps = 2
eco_skew_buffer = sg13g2_buf_2
eco_skew_room_ns = 0.3
eco_macro_input_slew = 0.5
eco_macro_input_buffer = sg13g2_buf_2

# FINISH
fill_cells = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
antenna_margin = 10

# CHECKS
max_row_utilization = 65
