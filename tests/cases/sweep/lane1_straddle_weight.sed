# Damaged input of the LANES = 2 sweep: lane 1 takes the current word's weights for an odd RE that
# straddles into the next PRB, where it needs the next PRB's. With one lane this code is not built.
s/lane_w0\[1\] <= straddle_q ? next_weight_q\[31:0\] : cur_weight_q\[31:0\];/lane_w0[1] <= cur_weight_q[31:0];/
s/lane_w1\[1\] <= straddle_q ? next_weight_q\[63:32\] : cur_weight_q\[63:32\];/lane_w1[1] <= cur_weight_q[63:32];/
