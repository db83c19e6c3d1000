# bme flow constraints
# The functional clocks and budgets, with scan_en and both resets left free so
# that placement and repair also see the shift and reset paths.

create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk_in]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk_in] -divide_by 1 [get_ports ring_clk_out]

set core_input_delay 360
set core_output_delay 400
set link_delay 4000
set crossing_delay 889
set link_at_pin 1
source constraints/bme_common.tcl

# Scan enable
# scan_en reaches every scan flop and clock gate. Sign-off holds it at 0 in
# func and ring and times it in shift, as a port with a 4 ns budget at the
# 10 ns shift clock, so the flow drops only its setup check at the 889 ps
# clock here and keeps the hold check that the shift paths need for repair.
set_false_path -setup -from [get_ports scan_en]
