# One statement of the model loses its colon.
/^    pin("clk") {$/,/^    }$/ s/timing_type : max_clock_tree_path;/timing_type max_clock_tree_path;/
