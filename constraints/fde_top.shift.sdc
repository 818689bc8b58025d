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

# Functional data inputs
# While scan_en is high every register takes SCD and every clock gate passes
# the clock, so no register samples these inputs, and they are held by case
# analysis. Timed at the pin against about 3.7 ns of test clock insertion,
# their paths to D and GATE would need more delay than their functional
# budgets leave. The scan flush (make scan) drives every functional input
# with noise while it shifts and checks each chain bit for bit.
# adc_valid is held high, so that the enables of the sample clock gates stay
# live and their registers are timed in this mode.
set_case_analysis 1 [get_ports adc_valid]
set_case_analysis 0 [get_ports {adc_i* adc_q* ring_in* ring_shift ring_update}]
