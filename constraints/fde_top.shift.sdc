# fde_top scan shift mode

# Clocks
# Both clock muxes pass scan_clk, so the clk and ring_clk trees carry it.
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode selects scan_clk at both clock muxes and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every register shifts.
set_case_analysis 1 [get_ports scan_en]
# Both resets are held high while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports
set test_inputs [all_inputs -no_clocks]
set_input_delay -clock scan_clk -max 5.0 $test_inputs
set_input_delay -clock scan_clk -min 0.0 $test_inputs
set_output_delay -clock scan_clk -max 5.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# Functional data pins
# While scan_en is high every register takes SCD and every clock gate passes
# the clock, so D and GATE are not sampled, but the cells' hold checks on them
# carry no condition on SCE. The ports are
# timed at the pin against about 5 ns of test clock insertion, and padding
# them for it would break their functional budgets. The scan flush (make scan)
# drives every functional input with noise while it shifts and checks each
# chain bit for bit.
set_false_path -hold -from [get_ports {adc_* ring_in* ring_shift ring_update}] -to [get_pins {*/D */GATE}]
