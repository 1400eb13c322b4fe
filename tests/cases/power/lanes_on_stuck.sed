s/^\(\s*assign lane_clock_enable = \)lanes_on_q;/\11'b1;/
