# Top constraints, function mode, 1.1 GHz grade

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Register-port clock
# It runs unrelated to clk. Only the crossings below join the two, each under its own bound, so no clock groups are set.
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable held low
# Function mode never shifts, so every scan flop takes D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Link lanes
set link_inputs [get_ports {link_data[*] link_valid}]
set_input_delay {*}$core_outside -max 400 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 400 [get_ports link_ready]
set_output_delay {*}$core_outside -min 0 [get_ports link_ready]

# Vector stream
set vector_inputs [get_ports {vec_data[*] vec_valid}]
set_input_delay {*}$core_outside -max 450 $vector_inputs
set_input_delay {*}$core_outside -min 0 $vector_inputs
set_output_delay {*}$core_outside -max 450 [get_ports vec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports vec_ready]

# Result stream
set result_outputs [get_ports {res_data[*] res_valid}]
set_input_delay {*}$core_outside -max 500 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# Register port, half of the reg_clk period
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 2000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan chain ends, half of the period of the chain's clock
# Chains 0 to 10 shift on clk and chain 11 on reg_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 454.5 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 454.5 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 2000 [get_ports {scan_in[11]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_outside -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[11]}]

# Asynchronous resets
# A reset pin is referred to the clock of its first chain only so that every input has a clock. The bound below,
# not this delay, times it, also where rst_n enters the chain on reg_clk. The delay is given at the clock's
# source, not at the mean arrival, because a reference pin would add the tree's 640 ps to the bound and leave
# the wire about 300 ps.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Each reset pin reaches only the first flop of its three-flop chains. The bound keeps both chains of rst_n
# within one core cycle of the pin, so the core and the register port see a reset in the same cycle or the next.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
# A reset pin has no clock, so there is no hold relation to check.
set_false_path -hold -from $reset_ports

# Register request into the core
set request_flop [get_pins {u_reg_port.request_q*/CLK}]
set request_sync [get_pins {u_config.u_request_sync.first_stage*/D}]
# The request flop feeds a two-flop synchronizer on clk. One core cycle of wire leaves most of a cycle for settling.
set_max_delay 909 -ignore_clock_latency -from $request_flop -to $request_sync
# The two clocks are unrelated, so hold is covered by the synchronizer and not by timing.
set_false_path -hold -from $request_flop -to $request_sync

# Held access into the core
set held_flops [get_pins {u_reg_port.held_*/CLK}]
# Direction, address and write data are loaded before the request rises and stay until the core has answered,
# so the core reads them two clk edges or more after they settle. One core cycle of delay keeps that margin.
set_max_delay 909 -ignore_clock_latency -from $held_flops -to [get_clocks clk]
# The held values are still while the core reads them, so there is no hold relation between the clocks.
set_false_path -hold -from $held_flops -to [get_clocks clk]

# Core acknowledge into the register port
set ack_flop [get_pins {u_config.ack_q*/CLK}]
set ack_sync [get_pins {u_reg_port.u_ack_sync.first_stage*/D}]
# The acknowledge flop feeds a two-flop synchronizer on reg_clk, under the same bound as the request.
set_max_delay 909 -ignore_clock_latency -from $ack_flop -to $ack_sync
# The two clocks are unrelated, so hold is covered by the synchronizer and not by timing.
set_false_path -hold -from $ack_flop -to $ack_sync

# Read data into the register port
set read_flops [get_pins {u_config.core_rdata*/CLK}]
set read_capture [get_pins {u_reg_port.reg_rdata*/D}]
# core_rdata is loaded with the access, before the acknowledge rises, and holds until the next access, which
# cannot start before reg_rdata has taken it. One core cycle of delay leaves the two synchronizer edges as margin.
set_max_delay 909 -ignore_clock_latency -from $read_flops -to $read_capture
# The read data is still while reg_rdata takes it, so there is no hold relation between the clocks.
set_false_path -hold -from $read_flops -to $read_capture
