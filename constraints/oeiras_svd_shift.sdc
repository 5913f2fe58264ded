set_units -time ps -capacitance fF

# CLOCKS
# The tester applies scan_clk at all three clock ports, so every domain shifts on one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk_ch clk_svc clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% both ways, on access and on their checks.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# MODE
# In shift mode every scan flop takes its scan input, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the three resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_ch_n rst_svc_n rst_ring_n}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN_CLK, SOUTH, SCAN PORTS
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# SCAN_CLK, FUNCTIONAL PORTS
# The functional ports are idle in shift and keep half a scan_clk period on each side.
set data_inputs [get_ports {afe_sample[*] afe_valid fmt_servo_gate fmt_wedge_start fmt_zone[*] ring_in_data[*] ring_in_valid svc_ready}]
set_input_delay {*}$scan -max 5000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set data_outputs [get_ports {ring_out_data[*] ring_out_valid svc_data[*] svc_valid}]
set_output_delay {*}$scan -max 5000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
