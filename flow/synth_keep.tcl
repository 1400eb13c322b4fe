# The arithmetic units stay modules of their own through mapping, so that ABC maps each against its own
# critical path. Mapped with the whole design, their multiplier and adder stages came out about 250 ps
# slower than the same RTL mapped alone.
setattr -mod -set keep_hierarchy 1 dmrs_est* cordic_vec* phase_loop* cordic_rot* weight_gen* comb_lane* gold_seq* dot_product* gauss_multiplier*
