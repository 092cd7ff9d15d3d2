set core_period 1017.25
set apb_period 10000.0

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test pins
set flow_copy [info exists ::env(FLOW_TEST_PINS_FREE)]
if {$flow_copy} {
    # flow only: both pins stay free so that hold repair sees the shift paths through the clock gates
    set_input_delay 0 -clock clk [get_ports {scan_en test_mode}]
    # they settle in the idle cycles around a shift, so only their setup is kept
    set_false_path -hold -from [get_ports {scan_en test_mode}]
    # test_mode reaches the outputs only through the reset bypass, which the shift mode times
    set_false_path -from [get_ports {scan_en test_mode}] -to [all_outputs]
} else {
    # functional mode holds shift and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    # scan data is ignored while scan_en is low, and scan_en gates every scan output low
    set_case_analysis 0 [get_ports scan_in*]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have a typical view only, so their own delays take a wider margin
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# tone stream
set tone_inputs [get_ports -filter "direction == input" tone_*]
set_input_delay {*}$core_arrival -max 660 $tone_inputs
set_input_delay {*}$core_arrival -min 0 $tone_inputs
set_output_delay {*}$core_arrival -max 660 [get_ports tone_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports tone_ready]

# result port
set_input_delay {*}$core_arrival -max 460 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set result_outputs [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_arrival -max 460 $result_outputs
set_output_delay {*}$core_arrival -min 0 $result_outputs

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# scan ports (flow only), chains 0 to 7 on clk and chain 8 on pclk, at the mean arrival as in the shift mode
if {$flow_copy} {
    set_input_delay 0 {*}$core_arrival [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_output_delay 0 {*}$core_arrival [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_input_delay 0 {*}$apb_arrival [get_ports {scan_in[8]}]
    set_output_delay 0 {*}$apb_arrival [get_ports {scan_out[8]}]
}

# Flow only: every port input is repaired for hold against an input delay FLOW_PORT_HOLD_MARGIN earlier than the
# specification's. The port registers are clocked up to 46 ps after the mean arrival that the budgets count from,
# and the step from estimated to extracted parasitics took 18 ps from such a path (tone_data[9], run clean2).
if {$flow_copy} {
    set port_hold_margin $::env(FLOW_PORT_HOLD_MARGIN)
    set_input_delay {*}$core_arrival -min -$port_hold_margin $tone_inputs
    set_input_delay {*}$core_arrival -min -$port_hold_margin [get_ports res_ready]
    set_input_delay {*}$apb_arrival -min -$port_hold_margin $apb_inputs
    set_input_delay {*}$core_arrival -min -$port_hold_margin [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay {*}$apb_arrival -min -$port_hold_margin [get_ports {scan_in[8]}]
}

# raw resets
set_input_delay 0 {*}$core_arrival [get_ports rst_n]
set_input_delay 0 {*}$apb_arrival [get_ports presetn]
# rst_n and presetn assert asynchronously into their reset synchronizers and release through them, so each is bounded to one core period
if {$flow_copy} {
    # flow only: through the free reset bypass the raw resets reach every register, and their input delay carries the
    # reference register's arrival once the tree is built, so the bound is raised by the mean arrival (0 before the tree)
    set_max_delay [expr {$core_period + [mean_clock_arrival clk slow]}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # through the bypass the resets also reach the outputs, which only the shift mode times
    set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
} else {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # the raw resets are asynchronous to both clocks, so they have no hold check
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# clock domain crossings
# clk and pclk are asynchronous, and every path between them ends on a two-flop synchronizer or on APB data that the request handshake holds, so each is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
