set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_ch -period 1000 [get_ports clk_ch]
set_clock_uncertainty -setup 30 [get_clocks clk_ch]
set_clock_uncertainty -hold 10 [get_clocks clk_ch]

create_clock -name clk_svc -period 2500 [get_ports clk_svc]
set_clock_uncertainty -setup 75 [get_clocks clk_svc]
set_clock_uncertainty -hold 10 [get_clocks clk_svc]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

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
# In functional mode the scan chains and the test enables of the clock gates are idle.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CH, WEST, AFE
set ch [at_mean_arrival clk_ch]
set afe_ports [get_ports {afe_sample[*] afe_valid}]
set_input_delay {*}$ch -max 450 $afe_ports
set_input_delay {*}$ch -min 0 $afe_ports

# CLK_CH, NORTH, FORMATTER
set fmt_ports [get_ports {fmt_servo_gate fmt_wedge_start fmt_zone[*]}]
set_input_delay {*}$ch -max 550 $fmt_ports
set_input_delay {*}$ch -min 0 $fmt_ports

# CLK_RING, NORTH, REGISTER RING
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLK_SVC, EAST, SERVO CONTROLLER
set svc [at_mean_arrival clk_svc]
set svc_outputs [get_ports {svc_data[*] svc_valid}]
set_output_delay {*}$svc -max 1000 $svc_outputs
set_output_delay {*}$svc -min 0 $svc_outputs
set_input_delay {*}$svc -max 1000 [get_ports svc_ready]
set_input_delay {*}$svc -min 0 [get_ports svc_ready]

# SOUTH, SCAN
# The scan ports carry nothing in this mode. Each is timed on its own chain's clock, with
# half a period on each side, so that its wire stays bounded without a false path.
foreach {clock half chains} {
    clk_ch 500 {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
    clk_svc 1250 {14}
    clk_ring 5000 {15}
} {
    set outside [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# RESETS
# Each reset asserts asynchronously at its synchronizer's first stage. The input delay of 0
# only names its clock. The bound of one period of that clock keeps the wire from the pin to
# the synchronizer short.
set_input_delay 0 -clock clk_ch [get_ports rst_ch_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ch_n]
set_false_path -hold -from [get_ports rst_ch_n]

# Asynchronous reset of the clk_svc synchronizer, bounded at one clk_svc period.
set_input_delay 0 -clock clk_svc [get_ports rst_svc_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_svc_n]
set_false_path -hold -from [get_ports rst_svc_n]

# Asynchronous reset of the clk_ring synchronizer, bounded at one clk_ring period.
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS, RESULT FIFO
# A Gray pointer step moves one bit. The bound of 0.8 ns is one clk_ch period less the launch
# skew, so that two steps on consecutive edges are never sampled out of order.
set write_gray [get_cells {u_results.u_fifo.write_gray*}]
set_max_delay 800 -ignore_clock_latency -from $write_gray -to [get_clocks clk_svc]
set_false_path -hold -from $write_gray -to [get_clocks clk_svc]

# The read pointer returns to clk_ch through a synchronizer under the same Gray bound.
set read_gray [get_cells {u_results.u_fifo.read_gray*}]
set_max_delay 800 -ignore_clock_latency -from $read_gray -to [get_clocks clk_ch]
set_false_path -hold -from $read_gray -to [get_clocks clk_ch]

# FIFO words are read only once the synchronized write pointer covers them, so they stand
# still for two clk_svc cycles at least. Bounded at one period of the faster clock.
set entry [get_cells {u_results.u_fifo.entry*}]
set_max_delay 1000 -ignore_clock_latency -from $entry -to [get_clocks clk_svc]
set_false_path -hold -from $entry -to [get_clocks clk_svc]

# CROSSINGS, REGISTER RING
# The request toggle passes a synchronizer into clk_ch, and the held request registers are
# read only after it. Both are bounded at one clk_ch period.
set request [get_cells {u_ring_if.request_*}]
set_max_delay 1000 -ignore_clock_latency -from $request -to [get_clocks clk_ch]
set_false_path -hold -from $request -to [get_clocks clk_ch]

# The response toggle and the held response go back to clk_ring the same way.
set response [get_cells {u_regs.response_*}]
set_max_delay 1000 -ignore_clock_latency -from $response -to [get_clocks clk_ring]
set_false_path -hold -from $response -to [get_clocks clk_ring]

# CROSSINGS, RESET STATES
# Each domain's reset state reaches the others through a synchronizer, and a reset lasts
# several cycles of the slower clock. Bounded at one period of the faster clock.
set ch_reset [get_cells {u_reset_sync_ch.rst_sync* u_regs.ch_reset_flag*}]
set_max_delay 1000 -ignore_clock_latency -from $ch_reset -to [get_clocks {clk_svc clk_ring}]
set_false_path -hold -from $ch_reset -to [get_clocks {clk_svc clk_ring}]

# The clk_svc reset state seen on clk_ch, bounded at one clk_ch period.
set svc_reset [get_cells {u_reset_sync_svc.rst_sync*}]
set_max_delay 1000 -ignore_clock_latency -from $svc_reset -to [get_clocks clk_ch]
set_false_path -hold -from $svc_reset -to [get_clocks clk_ch]

# The clk_ring reset state and its acknowledge of the clk_ch reset flag, seen on clk_ch.
set ring_reset [get_cells {u_reset_sync_ring.rst_sync* u_ring_if.reset_ack*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_reset -to [get_clocks clk_ch]
set_false_path -hold -from $ring_reset -to [get_clocks clk_ch]
