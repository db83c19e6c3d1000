# bme scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk_in]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk_in] -divide_by 1 [get_ports ring_clk_out]

# scan_en is a timed input here, with the 4 ns budget of every port: its tree
# to each scan flop's SE pin and each clock gate's test enable gets setup and
# hold at the 10 ns shift clock. With scan_en free, the capture paths through
# the D pins are timed at 10 ns as well.

# Both resets held inactive while shifting
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_ring_n]

set core_input_delay 4000
set core_output_delay 4000
set link_delay 4000
set link_at_pin 0
set crossing_delay 10000
source constraints/bme_common.tcl

# scan_en against the ring clock
# The ring node's flops count scan_en from the ring clock too, with the same
# 4 ns budget. A path that counts it from the other clock is a crossing, and
# gets the crossing's bound of one core period, 10 ns in this mode.
set_input_delay {*}$ring_clock -max $core_input_delay -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
