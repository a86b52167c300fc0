# ----------------------------------------------------------------------------
# route_settings.tcl  Settings of the global-route and route stages
# ----------------------------------------------------------------------------

# They stand here rather than in settings.tcl, which every stage reads, so
# that a change reruns the global-route and route stages alone. The route
# stage takes the same capacity adjustments, since its antenna repair
# routes the diodes incrementally on the global routes.

# Capacity held back from global routing on each layer for the detailed
# router, which needs met1 and met2 beside the cell pins. With 0.30 and
# 0.20 on met1 and met2 the placement of route_18 left 282 overflows, most
# on met3 in the channels; with 0.20 and 0.15 the horizontal routes share
# met1 and the same placement routed with none (run route_19, trial a).
set route_layer_adjustments {met1 0.20 met2 0.15 met3 0.05 met4 0.0}

# Rounds of antenna repair on the detailed routes, each with its own
# detailed route
set route_antenna_rounds    3

# Congestion rounds of each incremental reroute after a repair. The full
# 40 of the first global route would run again for each.
set route_incremental_iterations 2
