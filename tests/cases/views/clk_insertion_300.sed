# The latest clk insertion of the model drops to 300 ps.
/^    pin("clk") {$/,/^    }$/ {
  /max_clock_tree_path/,/values/ s/values("[0-9.]*")/values("300.00000")/
}
