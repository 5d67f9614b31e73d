create_clock -name clk_core -period 1111 [get_ports clk_core]

# clk_axi is clk_core divided by two outside the block. Its rising edges fall on every second clk_core rising
# edge, so the two clocks are timed together.
create_clock -name clk_axi -period 2222 -waveform {0 1111} [get_ports clk_axi]

# clk_transit is asynchronous to both other clocks, and no path crosses to or from it, so it needs no clock group.
create_clock -name clk_transit -period 1000 [get_ports clk_transit]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

set scan_budget 300
source constraints/common.sdc
