# Hand-off constraints of the doa block: func mode, typical corner, revision B, 1 GHz grade.
# Written by make views with the core period and this layout's reference registers
# of this mode and corner, which differ between corners.
# Vicenza-DOA constraints, functional mode (scan_en low)
# Times are in ps and capacitances in fF, the units of the kit's standard-cell Liberty.

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# test mode
# scan_en is held low in functional operation. The layout flow sets DOA_SCAN_FREE
# and leaves it free, so that the stitched shift paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 3 [get_ports {scan_out[*]}]

# clocks and resets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg rst_core_n rst_reg_n}]

# snapshot stream
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {snap_valid snap_last snap_data[*]}]
set_load 2 [get_ports snap_ready]

# result stream
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports res_ready]
set_load 5 [get_ports {res_valid res_last res_data[*]}]

# register port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_load 3 [get_ports {reg_ack reg_rdata[*]}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port budgets, from the mean clock arrival at the registers
# The clock tree is built. Each budget counts from the clock's arrival at the
# register nearest its mean arrival, as the sign-off chose it at this corner.
set_propagated_clock [all_clocks]
set core_clock [list -clock clk_core -reference_pin [get_pins {u_matrix_engine.u_angle_unit.rotate_y[4][8]$_DFFE_PP_/CLK}]]
set reg_clock [list -clock clk_reg -reference_pin [get_pins {u_reg_front.rdata_q[11]$_DFFE_PP_/CLK}]]

# snapshot stream on clk_core, from the adjacent range-Doppler processor
set snap_inputs [get_ports {snap_valid snap_last snap_data[*]}]
set_input_delay {*}$core_clock -max 470 $snap_inputs
set_input_delay {*}$core_clock -min 0 $snap_inputs
set_output_delay {*}$core_clock -max 470 [get_ports snap_ready]
set_output_delay {*}$core_clock -min 0 [get_ports snap_ready]

# result stream on clk_core, to the tracker across the die
set res_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$core_clock -max 590 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 590 $res_outputs
set_output_delay {*}$core_clock -min 0 $res_outputs

# register port on clk_reg
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 4500 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 4500 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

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
# reg_ack, and clk_core samples them only behind the synchronised request, so they
# cross under the clk_reg to clk_core bound above.

# Both reset pins are asynchronous and go to their own reset synchronisers only.
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# the reset pins have no hold check
set_false_path -hold -from $reset_inputs

# scan ports
# The chains carry no data while scan_en is low, so their ports keep the shift
# budgets for a defined arrival and are not timed in this mode.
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

# scan chain ports are idle while scan_en is held low
set_false_path -from [get_ports {scan_in[*]}]
# scan chain ports are idle while scan_en is held low
set_false_path -to [get_ports {scan_out[*]}]
