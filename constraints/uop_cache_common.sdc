set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# slew limit, banks' input pins included
# The bank's views carry no transition limit on their inputs, and their arcs
# hold at the port driver's slew only. Without a design limit the repair left
# nets into bank pins at up to 1.8 ns. The value is the cell library's own.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test [at_mean_arrival tck]

# fetch targets and redirects
set_input_delay {*}$core -max 450 [get_ports {ft_valid* ft_addr*}]
set_input_delay {*}$core -min 0 [get_ports {ft_valid* ft_addr*}]
set_output_delay {*}$core -max 550 [get_ports ft_ready]
set_output_delay {*}$core -min 0 [get_ports ft_ready]
set_input_delay {*}$core -max 610 [get_ports {redir_*}]
set_input_delay {*}$core -min 0 [get_ports {redir_*}]

# line fills and miss requests
set_input_delay {*}$core -max 560 [get_ports {fill_valid fill_addr* fill_count* fill_uops* fill_req_ready}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr* fill_count* fill_uops* fill_req_ready}]
set_output_delay {*}$core -max 550 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]
set_output_delay {*}$core -max 500 [get_ports {fill_req_valid fill_req_addr*}]
set_output_delay {*}$core -min 0 [get_ports {fill_req_valid fill_req_addr*}]

# uop queue
set_output_delay {*}$core -max 500 [get_ports {uq_valid* uq_uops*}]
set_output_delay {*}$core -min 0 [get_ports {uq_valid* uq_uops*}]
set_input_delay {*}$core -max 500 [get_ports {uq_credit*}]
set_input_delay {*}$core -min 0 [get_ports {uq_credit*}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# test access port, tdo launched on the falling edge of tck
set_input_delay {*}$test -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 2000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_input_delay {*}$test 0 [get_ports trst_n]

# rst_n and hresetn are raw resets that only their reset synchronisers sample, so the wire to the first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# trst_n resets the test access port's flops asynchronously and is synchronised into the core, so it is bounded likewise
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# AHB-Lite reaches the core registers by a request and acknowledge handshake over two-flop synchronisers, with
# address and data held while the request is up, so each crossing is bounded to one core period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# the acknowledge, the read data held under it and the core's reset state go back the same way
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# the BIST start toggle and the synchronised trst_n enter the core through two-flop synchronisers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# busy and done are synchronised into tck, and the pass and fail flags are static while done is set
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
