# fde_bank functional mode

# Clocks
create_clock -name clk -period 6.516 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls are held low in functional use.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low in functional use.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core ports
# The top registers every core port next to the bank, so its share is one
# clock-to-output and a short wire. The budgets count from the mean arrival.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set core_inputs [get_ports {fwd_valid fwd_start fwd_re[*] fwd_im[*] mask_valid mask}]
set core_outputs [get_ports {flag_valid flag bwd_valid bwd_start bwd_re[*] bwd_im[*]}]
set_input_delay {*}$core_reference -max 3.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 3.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# Ring ports
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_shift ring_update ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]
set_input_delay {*}$ring_reference -max 10.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 10.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# Scan ports
# The chains carry no data in functional use. Their ports take the budgets of
# the first link (a core register) and the last (a ring register), so that
# no port is left untimed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max 3.0 $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$ring_reference -max 10.0 $scan_outputs
set_output_delay {*}$ring_reference -min 0.0 $scan_outputs

# Resets
# Both resets are released through their own synchronizers, so only the wire
# to the asynchronous pins is bounded, by one core period.
set_max_delay 6.516 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset release is timed by the synchronizers, not by a hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# The toggle handshake holds each word until the far side acknowledges it, and
# the request needs two core edges, so one core period bounds every crossing.
set_max_delay 6.516 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 6.516 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
