# GLOBAL ROUTE
# The platform derates every layer by a quarter. The top's routes use 42% of
# the derated tracks, but the spine between the partitions' facing edges
# overflowed locally (112 gcells after ten iterations, mostly M4 at the
# partitions' insert-key pins), so M3 to M7 are derated less. The setting is
# made just before the route, since the placer reads it too.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
