# Tile constraints, function mode, 1.1 GHz grade

# Define the core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable low
# Function mode never shifts, so the flops take D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the boundary against the mean clock arrival
# Every port is registered next to its pin and keeps 250 ps of the cycle, so the top gets 659 ps. The 1.0 GHz
# tile's port paths took at most 203 ps of their 300, and the top's drain merge needs the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Constrain the lane, broadcast and beat control
set beat_inputs [get_ports {lane_data[*] bcast_data[*] beat_valid beat_slot[*] beat_first beat_last}]
set_input_delay {*}$outside -max 659 $beat_inputs
set_input_delay {*}$outside -min 50 $beat_inputs

# Constrain the drain command and data
set_input_delay {*}$outside -max 659 [get_ports {drain_sel drain_slot[*]}]
set_input_delay {*}$outside -min 50 [get_ports {drain_sel drain_slot[*]}]
set_output_delay {*}$outside -max 659 [get_ports {drain_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_data[*]}]

# Constrain the scan chain ends
set_input_delay {*}$outside -max 659 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 659 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
