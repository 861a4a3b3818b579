# ============================================================================
# post_cts.tcl : constraints read again behind the tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival once the tree exists. Without
# this read the ports keep the ideal clock's arrival, and hold repair put about
# 4,500 buffers into the slice where 600 were needed.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
