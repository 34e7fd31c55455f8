# Tile constraints, scan shift mode, 1.1 GHz grade

# Define the shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable high
# Shift mode only moves the chains, so every flop takes SI and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the boundary against the mean clock arrival
# The tile keeps the same 250 ps as in function mode. Hold at the chain ends is what shift checks.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Constrain the scan chain ends
set_input_delay {*}$outside -max 9750 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 9750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Constrain the functional ports
# Their values are ignored while the chains shift, but they keep a budget so that no endpoint goes untimed.
set functional_inputs [get_ports {lane_data[*] bcast_data[*] beat_valid beat_slot[*] beat_first beat_last drain_sel drain_slot[*]}]
set_input_delay {*}$outside -max 9750 $functional_inputs
set_input_delay {*}$outside -min 50 $functional_inputs
set_output_delay {*}$outside -max 9750 [get_ports {drain_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_data[*]}]
