# REGION BUFFERS
# The tree builder's detailed placement has just moved the new clock buffers
# of an exclusive region outside it. They join its group here and come back
# at the detailed placement below.
source $::env(PROJECT_ROOT)/flow/common/region_buffers.tcl

# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
source $::env(PROJECT_ROOT)/flow/common/region_buffers.tcl
detailed_placement
check_placement -verbose
