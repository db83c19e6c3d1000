# bme ring mode: configuration at bring-up, before the core clock runs

create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk_in]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk_in] -divide_by 1 [get_ports ring_clk_out]

# Core clock stopped during ring configuration
# clk is defined as in the other modes, but the case analysis on its pin
# stops it, so no path that starts or ends on a clk register is timed here:
# neither the core ports nor the crossing. This mode times the ring clock's
# own registers, the ring ports and the forwarded clock; func times the rest.
set_case_analysis 0 [get_ports clk]

# Scan chains idle in this mode
set_case_analysis 0 [get_ports scan_en]

set core_input_delay 360
set core_output_delay 400
set link_delay 4000
set crossing_delay 889
set link_at_pin 1
source constraints/bme_common.tcl
