# Settings common to every bme mode, sourced after the mode's clocks and case analysis

source /opt/signoff/sdc.tcl

# Port groups
# Scan chains 0 to 14 shift on clk and chain 15 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [list blk_valid blk_first blk_data* win_pix_valid win_pix_addr* win_pix_data* \
    win_hash_valid win_hash_data* scan_en {*}$core_scan_in]]
set core_outputs [get_ports [list win_pix_ready win_hash_ready res_valid res_data* {*}$core_scan_out]]
set ring_inputs [get_ports {scan_in[15]}]
set ring_outputs [get_ports {scan_out[15]}]
set ring_link_inputs [get_ports {ring_valid_in ring_data_in*}]
set ring_link_outputs [get_ports {ring_valid_out ring_data_out*}]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Lambda crossing
# The request, the acknowledge and the eight shadow bits are the only paths
# between the two clocks. The request and acknowledge each enter a two-flop
# synchronizer and the shadow is held while the core can copy it, so each
# path is bounded to one core period (crossing_delay), clock trees left out
# and hold cut.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Reset pins
# Both resets are asynchronous at the pin and enter two-flop synchronizers
# (rst_n one in each domain), so they get a bound instead of a port budget,
# with hold cut.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Core ports, against the core clock's mean arrival
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $core_input_delay $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_output_delay $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring reset and ring scan chain, against the ring clock's mean arrival
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max $core_input_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $core_output_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Ring links
# Outputs count from the forwarded clock at its own pin. Inputs count from the
# ring clock pin where the budget is given at the pin, else from the mean.
if {$link_at_pin} {
    set link_clock {-clock ring_clk}
} else {
    set link_clock $ring_clock
}
set_input_delay {*}$link_clock -max $link_delay $ring_link_inputs
set_input_delay {*}$link_clock -min 0 $ring_link_inputs
set_output_delay -clock ring_clk_out -max $link_delay $ring_link_outputs
set_output_delay -clock ring_clk_out -min 0 $ring_link_outputs
