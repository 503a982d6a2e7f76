source $::env(BANK_COMMON)/scan.tcl

# Eight chains of at most 800 flops, all on clk
scan_stitch scan_in scan_out 800
estimate_parasitics -placement
