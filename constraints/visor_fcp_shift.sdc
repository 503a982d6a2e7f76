# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The window memories have only a typical view, so their arcs take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Chains shift, and the memory clock gates stay open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set outside [at_mean_arrival clk]

set core_inputs [get_ports {hdr_valid hdr_data[*] upd_valid upd_data[*] dsc_ready ccr_credit cca_valid cca_data[*] test_mode scan_en}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set core_outputs [get_ports {hdr_ready upd_ready dsc_valid dsc_data[*] ccr_valid ccr_data[*]}]
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING PORTS
set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# SCAN PORTS
# Each chain shifts the flops of one clock. Top chain 15 holds the ring_clk
# flops, and every other chain, the partitions' too, holds clk flops, so each
# scan port takes its delay against its own chain's clock.
set ring_scan_inputs [get_ports {scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[15]}]
set core_scan_input_names {}
set core_scan_output_names {}
for {set bit 0} {$bit < 48} {incr bit} {
    if {$bit != 15} {
        lappend core_scan_input_names "scan_in\[$bit\]"
        lappend core_scan_output_names "scan_out\[$bit\]"
    }
}
set core_scan_inputs [get_ports $core_scan_input_names]
set core_scan_outputs [get_ports $core_scan_output_names]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 4000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 $ring_scan_inputs
set_input_delay {*}$outside -min 0 $ring_scan_inputs
set_output_delay {*}$outside -max 4000 $ring_scan_outputs
set_output_delay {*}$outside -min 0 $ring_scan_outputs

# RESETS
# Both resets are asserted asynchronously and reach only two-flop synchronisers, rst_n one on each clock. One core period bounds the wire to them.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The settings and status handshakes keep their functional bound in shift mode. Their data is held while the request
# passes two synchroniser stages, so one core period bounds each crossing wire, and hold across the clocks has no meaning.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 941 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 941 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
