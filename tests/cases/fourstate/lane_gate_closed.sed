# The lane clock gate never opens, so the lanes miss the reset and keep unknown state.
s/\.ENA(\\u_lane_gate\.enable )/.ENA(1'b0)/
