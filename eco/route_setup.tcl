# ROUTING LAYERS
source $::env(FASTROUTE_TCL)

# DETAILED ROUTE
set route_args [list -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
