s/(lane_clock_enable | port_rst)/(lane_clock_enable | 1'b1)/
