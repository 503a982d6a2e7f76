# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The window memories have only a typical view, so their arcs take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Sign-off holds the test inputs at 0 here. The flow leaves them free, so that its hold repair also covers the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set outside [at_mean_arrival clk]

set header_inputs [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -max 425 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 425 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

set update_inputs [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$outside -max 470 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 470 [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

set descriptor_outputs [get_ports {dsc_valid dsc_data[*]}]
set_output_delay {*}$outside -max 470 $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs
set_input_delay {*}$outside -max 470 [get_ports dsc_ready]
set_input_delay {*}$outside -min 0 [get_ports dsc_ready]

set request_outputs [get_ports {ccr_valid ccr_data[*]}]
set_output_delay {*}$outside -max 515 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs
set_input_delay {*}$outside -max 515 [get_ports ccr_credit]
set_input_delay {*}$outside -min 0 [get_ports ccr_credit]

set acknowledge_inputs [get_ports {cca_valid cca_data[*]}]
set_input_delay {*}$outside -max 515 $acknowledge_inputs
set_input_delay {*}$outside -min 0 $acknowledge_inputs

# The flow repairs hold at the context-cache inputs against a budget 10 ps
# tighter than sign-off's, for the change from the placement estimate to the
# extraction (sign-off read them 8 ps short of the flow's repair on run 8).
# With 20 ps, each acknowledge input took two HB4 cells, 292 ps at SS, and
# missed setup by 9 ps after the tree (run 9).
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$outside -min -10 [get_ports {cca_valid cca_data[*] ccr_credit}]
}

# RING PORTS
set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -max 3200 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -max 3200 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# SCAN PORTS
# The chains carry data only in shift mode, which times them. Here the scan
# ports are static, so one core period bounds their wires like the resets'.
set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 941 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Sign-off leaves hold at the scan pins to shift mode. The flow gives them the
# shift mode's hold budgets here instead, so that its hold repair also mends
# the wires from and to the scan pins.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
    set core_scan_input_names {}
    set core_scan_output_names {}
    for {set bit 0} {$bit < 48} {incr bit} {
        if {$bit != 15} {
            lappend core_scan_input_names "scan_in\[$bit\]"
            lappend core_scan_output_names "scan_out\[$bit\]"
        }
    }

    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min 0 [get_ports $core_scan_input_names]
    set_output_delay {*}$outside -min 0 [get_ports $core_scan_output_names]

    set outside [at_mean_arrival ring_clk]
    set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
}

# RESETS
# Both resets are asserted asynchronously and reach only two-flop synchronisers, rst_n one on each clock. One core period bounds the wire to them.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The settings and status handshakes cross between the asynchronous clk and ring_clk. Their data is held while the request
# passes two synchroniser stages, so one core period bounds each crossing wire, and hold across the clocks has no meaning.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 941 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 941 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
