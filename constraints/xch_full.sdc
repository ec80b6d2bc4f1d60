# The flow sets scan_free to 1 and views set clock_port_drivers to 0.
if {![info exists scan_free]} {
    set scan_free 0
}
if {![info exists clock_port_drivers]} {
    set clock_port_drivers 1
}

# source clocks
set core_period 888.9
create_clock -name clk_a -period $core_period [get_ports clk_a]
create_clock -name clk_b -period 1142.8 [get_ports clk_b]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# clk_core from clk_a
create_generated_clock -name clk_core -combinational -source [get_ports clk_a] [get_pins u_clocks.u_core_mux.u_out/Y]

# The clk_b enable of the mux output stage comes from a falling-edge flop, which no case analysis on a port reaches.
# It is low at full rate.
set_case_analysis 0 [get_pins u_clocks.u_core_mux.u_out/B2]

# test mode is off at full rate
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in sign-off. The flow leaves scan_en free, so that the scan paths get hold repair as well.
if {!$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Outside test mode the ring registers run on clk_ring. The ring mux's clk_scan arc is cut as well, since case analysis
# on its select alone leaves clk_scan on the ring registers as a second clock.
set_disable_timing -from B1 -to Y [get_cells u_clocks.u_ring_mux]

# uncertainty
set_clock_uncertainty -setup 27 [get_clocks {clk_a clk_core}]
set_clock_uncertainty -setup 34 [get_clocks clk_b]
set_clock_uncertainty -setup 300 [get_clocks {clk_ring clk_scan}]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$clock_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_a clk_b clk_ring clk_scan}]
}
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# link ports
set link_inputs [get_ports {link*_rx_flit* link*_rx_side* link*_rx_valid link*_tx_credit}]
set link_outputs [get_ports {link*_rx_credit link*_tx_flit* link*_tx_side* link*_tx_valid}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# fabric ports
set fabric_inputs [get_ports {fab_in_tdata* fab_in_tvalid fab_in_tlast fab_out_tready}]
set fabric_outputs [get_ports {fab_in_tready fab_out_tdata* fab_out_tvalid fab_out_tlast}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# frame sync, test and scan ports
set core_inputs [get_ports {frame_sync test_mode scan_en scan_in*}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# ring ports
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Both resets are asserted asynchronously and released through two-flop synchronizers in every domain they reach, so
# they have no clocked budget. The bound keeps the raw reset's arrival at those synchronizers within one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The port enables gate the valid, ready and credit outputs with the raw core reset and its synchronizer's output, so
# that they fall as soon as the reset is asserted. Such a path crosses the block and gets two core cycles, the output's
# budget included.
set port_enabled [get_ports {link*_rx_credit link*_tx_valid fab_in_tready fab_out_tvalid}]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n] -to $port_enabled

# The synchronizer's output falls at a clock edge, when the internal reset has held the port registers clear for at
# least one edge, so the enable's rise never reaches a pin. An assertion at each port register checks this in the
# testbench.
set_false_path -from [get_pins u_clocks.u_core_sync.u_stage_1/CLK] -to $port_enabled

# The raw ring reset and its synchronizer gate ring_out_valid in the same way, within one ring cycle, the output's
# budget included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]

# Ring words and commands cross into the core as held data, qualified by a toggle behind a two-flop synchronizer, and
# the reset flags of the handshakes through two-flop synchronizers. CONFIG crosses in the same way, and the core takes
# its own copy during a core reset. The data must settle within one core cycle, before the toggle is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Status, acknowledges and reset flags return to the ring in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The rate select and the clk_a enable reach the clk_b side of the mux only through its two-flop synchronizer.
set clk_b_sync [get_pins u_clocks.u_core_mux.u_sync_b_0/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_a clk_core}] -to $clk_b_sync
set_false_path -hold -from [get_clocks {clk_a clk_core}] -to $clk_b_sync

# The clk_b enable reaches the clk_a side of the mux only through its two-flop synchronizer.
set clk_a_sync [get_pins u_clocks.u_core_mux.u_sync_a_0/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_b] -to $clk_a_sync
set_false_path -hold -from [get_clocks clk_b] -to $clk_a_sync
