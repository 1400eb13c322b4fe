# The chip tree reaches the front end and the decoder 150 ps after the block's insertion cap, which must
# break setup from llr_ready.
set_clock_latency -source 500 [get_clocks clk_chip]
puts "chip_tree_late.tcl: clk_chip 500 ps after the clk pin edge"
