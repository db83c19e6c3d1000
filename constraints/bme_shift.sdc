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
source constraints/bme_common.tcl
