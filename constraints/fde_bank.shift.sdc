# fde_bank scan shift mode

# Clocks
# In test mode the top drives both clock pins from scan_clk.
create_clock -name scan_clk -period 20.0 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode selects the scan clock and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every register shifts.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports
# The top's own chain registers launch into the bank across the boundary, so
# the budgets count from the mean clock arrival inside the bank, as in
# functional mode.
source /opt/signoff/sdc.tcl
set shift_reference [at_mean_arrival scan_clk]
set test_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_reference -max 5.0 $test_inputs
set_input_delay {*}$shift_reference -min 0.0 $test_inputs
set_output_delay {*}$shift_reference -max 5.0 [all_outputs]
set_output_delay {*}$shift_reference -min 0.0 [all_outputs]
