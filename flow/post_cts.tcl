# BALANCE
source $::env(FLOW_DIR)/clock_balance.tcl

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before repair. The clock gates' copies share one enable net each, so
# repair_design buffers those nets before setup repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
