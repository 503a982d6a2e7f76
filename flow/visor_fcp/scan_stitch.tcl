source $::env(TOP_COMMON)/scan.tcl

# CHAIN LAYOUT
# scan_in[14:0] and scan_out[14:0] carry fifteen chains of clk flops, and
# scan_in[15] and scan_out[15] the one chain of ring_clk flops. Bits
# 8n+23:8n+16 are the chains of u_bankn, which its own flow stitches.
set layout [dict create \
    clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} \
    ring_clk {15}]
scan_stitch_clocks scan_in scan_out 800 $layout
estimate_parasitics -placement
