# The flow reads this file without a mode. It then times the functional period
# with test_mode and scan_en left free, so that hold repair also covers the
# scan shift paths. Sign-off names the mode in SIGNOFF_MODE. The timing views
# are written in mode views, which is mode flow without a clock driver.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(BANK_SDC_MODE)]} {
    set mode $::env(BANK_SDC_MODE)
}
if {$mode ni {flow views func shift}} {
    error "fcp_bank.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 941
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory has only a typical view, so its own delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# TEST MODES
if {$mode eq "func"} {
    # Scan is idle and the memory clock gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Chains shift and the memory clock gates stay open.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
# write_timing_model counts the clock port's driving cell into every arc, so
# the views leave the clock undriven.
if {$mode eq "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides. In mode func the top keeps 600 ps of
# each crossing and the partition the rest of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set test_inputs [get_ports {test_mode scan_en}]
set data_inputs [get_ports {rst_n lk_* ins_* scan_in[*]}]
set data_outputs [get_ports {rsp_* sts_* scan_out[*]}]

if {$mode eq "shift"} {
    set input_budget 4000
    set output_budget 4000
} else {
    set input_budget 600
    set output_budget 600
}

set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Test inputs are static outside shift. The flow times them from the clock
# edge, so that their fanout trees do not take a functional budget.
if {$mode in {flow views}} {
    set_input_delay {*}$outside -max 0 $test_inputs
} else {
    set_input_delay {*}$outside -max $input_budget $test_inputs
}
set_input_delay {*}$outside -min 0 $test_inputs
