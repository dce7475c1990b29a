set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros have one typical view, which serves every corner, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# lookup
set_input_delay {*}$outside -max 800 [get_ports {lk_*}]
# every lk_ driver in the top starts at an issue register and crosses a select level and the spine's wire,
# so nothing arrives before 100 ps; the flat hold check of both levels holds the top to it
set_input_delay {*}$outside -min 100 [get_ports {lk_*}]

# next-line pointers
set_output_delay {*}$outside -max 780 [get_ports {nl_*}]
set_output_delay {*}$outside -min 0 [get_ports {nl_*}]

# response
set_output_delay {*}$outside -max 850 [get_ports {rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_*}]

# fill and training
set fill_inputs [get_ports {fl_valid fl_set* fl_key* fl_count* fl_uops* fl_invalidate tr_*}]
set_input_delay {*}$outside -max 550 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 600 [get_ports {fl_done fl_done_set*}]
set_output_delay {*}$outside -min 0 [get_ports {fl_done fl_done_set*}]

# memory test
set_input_delay {*}$outside -max 550 [get_ports {bist_en bist_req bist_write bist_addr* bist_data bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {bist_en bist_req bist_write bist_addr* bist_data bist_clear}]
set_output_delay {*}$outside -max 550 [get_ports {bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail*}]
