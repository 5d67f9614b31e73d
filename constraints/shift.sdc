create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_transit -period 10000 [get_ports clk_transit]

# every scan flop shifts while scan_en is held high
set_case_analysis 1 [get_ports scan_en]

set scan_budget 3000
source constraints/common.sdc
