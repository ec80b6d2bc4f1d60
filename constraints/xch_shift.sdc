# views set clock_port_drivers to 0
if {![info exists clock_port_drivers]} {
    set clock_port_drivers 1
}

# source clocks
set core_period 10000
create_clock -name clk_a -period 888.9 [get_ports clk_a]
create_clock -name clk_b -period 1142.8 [get_ports clk_b]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name clk_scan -period $core_period [get_ports clk_scan]

# clk_core from clk_scan
create_generated_clock -name clk_core -combinational -source [get_ports clk_scan] [get_pins u_clocks.u_core_mux.u_out/Y]

# Scan shift: test mode selects clk_scan for the core and the ring and forces both rate enables of the mux low, and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# In test mode the ring registers shift on clk_scan. The ring mux's clk_ring arc is cut as well, since case analysis
# on its select alone leaves clk_ring on the ring registers as a second clock.
set_disable_timing -from A1 -to Y [get_cells u_clocks.u_ring_mux]

# uncertainty
set_clock_uncertainty -setup 27 [get_clocks clk_a]
set_clock_uncertainty -setup 34 [get_clocks clk_b]
set_clock_uncertainty -setup 300 [get_clocks {clk_ring clk_scan clk_core}]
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
set ring [at_mean_arrival clk_scan]

# link, fabric, frame sync, test and scan ports
set core_inputs [get_ports {link*_rx_flit* link*_rx_side* link*_rx_valid link*_tx_credit fab_in_tdata* fab_in_tvalid fab_in_tlast fab_out_tready frame_sync test_mode scan_en scan_in*}]
set core_outputs [get_ports {link*_rx_credit link*_tx_flit* link*_tx_side* link*_tx_valid fab_in_tready fab_out_tdata* fab_out_tvalid fab_out_tlast scan_out*}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Test mode bypasses the reset synchronizers, but the resets stay asynchronous inputs without a clocked budget.
# The bound keeps the raw reset's arrival at every register and gated output that it reaches within one shift cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The rate select reaches each side of the mux only through that side's two-flop synchronizer. Test mode holds both
# enables low, so neither side's enable crosses.
set mux_syncs [get_pins {u_clocks.u_core_mux.u_sync_a_0/D u_clocks.u_core_mux.u_sync_b_0/D}]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to $mux_syncs
set_false_path -hold -from [get_clocks clk_core] -to $mux_syncs
