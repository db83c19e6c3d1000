# bme functional mode

create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk_in]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk_in] -divide_by 1 [get_ports ring_clk_out]

# Scan chains idle in this mode
set_case_analysis 0 [get_ports scan_en]

set core_input_delay 360
set core_output_delay 400
set link_delay 4000
set crossing_delay 889
set link_at_pin 1
source constraints/bme_common.tcl
