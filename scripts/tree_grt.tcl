source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# the flow's layers and adjustments, no repair
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# one file a corner, named TREE_SPEF with the corner before .spef
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $::env(TREE_SPEF)
