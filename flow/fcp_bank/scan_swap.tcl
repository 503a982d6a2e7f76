source $::env(BANK_COMMON)/scan.tcl

scan_swap_flops scan_en
