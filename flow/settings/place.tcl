# Placement settings

# Spread the cells below the utilization target, because at 0.50 the lane quadrant
# packed to 57% and every overflowed edge of the trial route lay in it
set place_density 0.45

# Reweight timing-critical nets once, at 30% overflow, because each reweight is a full
# virtual repair of the netlist
set timing_reweight_overflow {30}

# Lane register columns in the south-west quadrant
set lane_prefix {u_engine.g_lane[%d].u_lane.}
set slice_bits 32
set slice_height_fraction 0.85

# Leave space between the fixed flops for the lane logic that they feed
set slice_flop_density 0.40

# Setup repair before legalization: the worst 5% of the violating endpoints,
# bounded in passes to keep the stage near half an hour
set setup_repair_tns_percent 5
set setup_repair_passes 3

# Input and output port buffers
set port_buffer BUFx4_ASAP7_75t_L

# Buffer trees on high-fanout nets such as scan_en
set fanout_limit 64
set fanout_group 24
set fanout_buffer BUFx4_ASAP7_75t_L

# Trial global route. Clock nets wait for their tree, and overflow removal is cut short to bound
# the run time.
set trial_route_iterations 10
set trial_route_fanout 1000
