# Hand-off constraints of the doa block: shift mode, typical corner, revision B, 1 GHz grade.
# Written by make views with the core period and this layout's reference registers
# of this mode and corner, which differ between corners.
# Vicenza-DOA constraints, scan shift mode (scan_en high, both clocks at 100 MHz)
# Times are in ps and capacitances in fF, the units of the kit's standard-cell Liberty.

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# test mode
# scan_en is held high for the whole shift, which also keeps the macros idle
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 3 [get_ports {scan_out[*]}]

# functional ports
# They carry nothing while the chains shift, so they keep the block's default
# driver and load and no budget.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg rst_core_n rst_reg_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {snap_valid snap_last snap_data[*] res_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_load 3 [get_ports {snap_ready res_valid res_last res_data[*] reg_ack reg_rdata[*]}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The clock tree is built. Each budget counts from the clock's arrival at the
# register nearest its mean arrival, as the sign-off chose it at this corner.
set_propagated_clock [all_clocks]
set core_clock [list -clock clk_core -reference_pin [get_pins {u_matrix_engine.u_angle_unit.rotate_y[4][8]$_DFFE_PP_/CLK}]]
set reg_clock [list -clock clk_reg -reference_pin [get_pins {u_reg_front.rdata_q[11]$_DFFE_PP_/CLK}]]

# crossings, each bounded by one core period
# The request level enters clk_core through a two-flop synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# hold is not checked across the asynchronous request level
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The acknowledge level returns through a two-flop synchroniser, and the read data
# it qualifies are held in clk_core registers until the request falls.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# hold is not checked across the acknowledge and held read data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The master holds address, data and write enable from before reg_req rises until
# reg_ack, and clk_core samples them only behind the synchronised request.
set held_inputs [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay 1000 -ignore_clock_latency -from $held_inputs
# held register port inputs have no hold check
set_false_path -hold -from $held_inputs

# Both reset pins are asynchronous and go to their own reset synchronisers only.
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# the reset pins have no hold check
set_false_path -hold -from $reset_inputs

# functional ports during shift
# The streams and the register port are idle while the chains shift, but their
# pins stay live: each keeps a bound of one core period, with no hold check.
set idle_inputs [get_ports {snap_valid snap_last snap_data[*] res_ready reg_req}]
set idle_outputs [get_ports {snap_ready res_valid res_last res_data[*] reg_ack reg_rdata[*]}]
set_max_delay 1000 -ignore_clock_latency -from $idle_inputs
# idle stream and port inputs have no hold check in shift
set_false_path -hold -from $idle_inputs
set_max_delay 1000 -ignore_clock_latency -to $idle_outputs
# idle stream and port outputs have no hold check in shift
set_false_path -hold -to $idle_outputs

# scan ports
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$reg_clock -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_clock -max 4500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
