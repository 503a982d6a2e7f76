source $::env(TOP_COMMON)/scan.tcl

# The reset synchronizers' flops have an asynchronous reset, which no scan
# flop has, so they stay out of the chains.
scan_swap_flops scan_en {DFFASRHQN*}
