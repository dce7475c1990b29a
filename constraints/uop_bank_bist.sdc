create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan and test logic is idle while the collars run
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# bist_en stays high for a whole run, so the macros are timed from the collars only
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] uop_bank_common.sdc]

# scan
set_input_delay {*}$outside -max 550 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
