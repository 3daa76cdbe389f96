# SYNTHESIS
top = sindhu_tdoa
rtl = lib top rx
blackboxes = rx_core
abc_script = flow/abc_delay.script
generic_abc = 0
clock_period_ps = 7300

# FLOORPLAN
core = 2063.52 1572.48
pad_gap = 35
pad_depth = 180
bond_depth = 70
seal_margin = 70
partition_master = rx_core
report_master = RM_IHPSG13_1P_256x64_c2_bm_bist
report_channel = 60
macro_halo = 10
min_routing_layer = Metal2
max_routing_layer = Metal5

# POWER GRID
ring_layers = TopMetal1 TopMetal2
mesh_layers = TopMetal1 TopMetal2
sram_strap_layer = Metal5

# PLACEMENT
place_density = 0.60
timing_driven = 1
threads = 4

# SCAN CHAINS
chain_count = 4
chain_lockup_cell = sg13g2_dllrq_1
chain_sync_first_stage = *stage1_q*
chain_port_buffer = sg13g2_buf_4
board_outputs = irq strobe_pd strobe_sfd
board_output_scan_buffer = sg13g2_buf_2

# CLOCK TREE
cts_buffers = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
cts_root_buffer = sg13g2_buf_16
cts_cluster_size = 8
cts_cluster_diameter = 60
cts_buffer_distance = 200
cts_late_macros = RM_IHPSG13_*
cts_skew_window = 0.25
cts_skew_rounds = 0
cts_delay_buffer = sg13g2_buf_4
cts_setup_margin = 0.05
cts_hold_margin = 0.05
# The board outputs' registers hang on a buffer of their own this many
# tree levels above their leaves, where the tree passes near their pads
board_output_tap_levels = 2
mux_tree_buffer = sg13g2_buf_16
partition_delay_buffer = sg13g2_buf_4
partition_delay_step = 0.15
partition_delay_limit = 30
cts_balance_wire_layer = Metal4
shift_clock_repeat_um = 600
late_sink_margin = 0.1
far_sink_um = 300
far_sink_buffer = sg13g2_buf_8

# GLOBAL ROUTE
grt_adjustments = Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15
grt_iterations = 100
grt_allow_congestion = 0
grt_setup_margin = 0.05
grt_repair_tns = 100
grt_repair_passes = 10000
grt_repair_hold = 1
grt_repair_timing = 1
grt_antennas = 1
antenna_diode = sg13g2_antennanp
sram_output_buffer = sg13g2_buf_2
sram_input_buffer = sg13g2_buf_2
test_mode_buffer = sg13g2_buf_8
# A clock net whose global route spans more than this beyond its pins' box
# stops the stage (um)
clock_detour_um = 1000

# DETAILED ROUTE
route_iterations = 64
route_antenna_rounds = 3

# ECO
eco_repair = 1
# Buffering in the ECO needs trees from the global routes, which failed on
# u_host.request_data[19] (RSZ-0074, r29), so setup is repaired by sizing
eco_setup_moves = sizeup,swap
eco_repair_tns = 100
# The kit's fanout limit, which a removed rebuffer chain must keep
eco_max_fanout = 8
eco_repair_passes = 10000
eco_setup_margin = 0.02
eco_hold_margin = 0.05
# Hold is repaired with test_mode set as well, for the shift paths between
# the domains' trees (r29)
eco_shift_hold = 1
weak_driver_buffer = sg13g2_buf_4
# Edge on a failing path above which a drive-1 cell gets a buffer (ns)
weak_driver_slew = 0.2
# Paths within this slack (ns, flow's extraction) count as failing for it
weak_driver_margin = 0.1
# Buffer beside the driver of a routed wire over the slew or load limit
long_wire_buffer = sg13g2_buf_8
# Closing rounds timed with the routed extraction, and their useful skew:
# buffers per register, the setup slack they aim at and the slack that the
# register's outputs must keep (ns)
eco_closing_rounds = 3
useful_skew_buffer = sg13g2_buf_2
useful_skew_buffers = 3
useful_skew_margin = 0.03
useful_skew_room = 0.5
sram_input_slew = 0.5
# Buffer in front of an input that misses hold in a closing round, and the
# setup slack (ns) that input must keep for it
eco_hold_buffer = sg13g2_buf_1
eco_hold_buffer_room = 1.0

# FINISH
fill_cells = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
antenna_margin = 10

# CHECKS
partition_channel = 40
target_utilization = 52

# GDS
fill_keep_out = 1.5
fill_tile = 5.0
fill_activ = 3.4
# A shift hold estimate at global route below this stops the stage: the
# real misses between the domains' trees are tenths of a nanosecond (r29,
# r31), and r32 saw an estimate of -5 ns from stale incremental routes
shift_hold_floor = -1.0
