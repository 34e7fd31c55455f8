# Top constraints, scan shift mode, 1.1 GHz grade

# Shift clocks
# Both shift at 100 MHz from their own pins and stay unrelated. Only the crossings below join them, each under its
# own bound, so no clock groups are set.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable held high
# Shift mode only moves the chains, so every scan flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Tester budget, 40 percent of the shift period on every port
# The functional ports keep a budget in shift too, so that no endpoint goes untimed.
set core_inputs [get_ports {link_data[*] link_valid vec_data[*] vec_valid res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {link_ready vec_ready res_data[*] res_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[11]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[11]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Asynchronous resets
# A reset pin is referred to the clock of its first chain only so that every input has a clock. The bound below,
# not this delay, times it, also where rst_n enters the chain on reg_clk. The delay is given at the clock's
# source, not at the mean arrival, because a reference pin would add the tree's 640 ps to the bound and leave
# the wire about 300 ps.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# Each reset pin reaches only the first flop of its three-flop chains. The wires are those of function mode,
# so they keep the function-mode bound of one core cycle.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
# A reset pin has no clock, so there is no hold relation to check.
set_false_path -hold -from $reset_ports

# Register request into the core
set request_flop [get_pins {u_reg_port.request_q*/CLK}]
set request_sync [get_pins {u_config.u_request_sync.first_stage*/D}]
# The request flop feeds a two-flop synchronizer on clk, under the function-mode bound of one core cycle.
set_max_delay 909 -ignore_clock_latency -from $request_flop -to $request_sync
# The two clocks are unrelated, so hold is covered by the synchronizer and not by timing.
set_false_path -hold -from $request_flop -to $request_sync

# Held access into the core
set held_flops [get_pins {u_reg_port.held_*/CLK}]
# While the chains shift, the core registers take SI and these paths carry no data. They keep the
# function-mode bound of one core cycle, because the wires are the same.
set_max_delay 909 -ignore_clock_latency -from $held_flops -to [get_clocks clk]
# The two clocks are unrelated, and the captured D value is not used in shift, so hold is not checked.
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
# While the chains shift, reg_rdata takes SI and this path carries no data. It keeps the function-mode bound.
set_max_delay 909 -ignore_clock_latency -from $read_flops -to $read_capture
# The two clocks are unrelated, and the captured D value is not used in shift, so hold is not checked.
set_false_path -hold -from $read_flops -to $read_capture
