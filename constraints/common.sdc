set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# electrical limits
set_max_transition 80 [current_design]
set_max_transition 50 -clock_path [all_clocks]
set_max_transition 80 -data_path [all_clocks]
set_max_fanout 32 [current_design]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so their delays carry 10% in place of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk_core interfaces
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 450 [get_ports mac_*]
set_input_delay {*}$outside -min 0 [get_ports mac_*]
set_output_delay {*}$outside -max 550 [get_ports cry_*]
set_output_delay {*}$outside -min 0 [get_ports cry_*]
set_input_delay {*}$outside -max 500 [get_ports pt_*]
set_input_delay {*}$outside -min 0 [get_ports pt_*]
set_output_delay {*}$outside -max 450 [get_ports cls_*]
set_output_delay {*}$outside -min 0 [get_ports cls_*]
set_input_delay {*}$outside 0 [get_ports rst_core_n]

# scan chains 0 to 9 and the scan enable
set core_scan_in {scan_en}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# clk_transit interface and scan chain 10
set outside [at_mean_arrival clk_transit]
set_input_delay {*}$outside -max 350 [get_ports tr_in*]
set_input_delay {*}$outside -min 0 [get_ports tr_in*]
set_output_delay {*}$outside -max 350 [get_ports tr_out*]
set_output_delay {*}$outside -min 0 [get_ports tr_out*]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[10]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[10]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[10]}]

# clk_axi interface and scan chain 11
set outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_input_delay {*}$outside 0 [get_ports rst_axi_n]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[11]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11]}]

# asynchronous resets
# rst_core_n and rst_axi_n enter two-flop synchronizers, so their input delays above only start the path. The wire
# to the first stage is bounded to one core period without the clock's latency, so that a release reaches both
# domains within a cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
# The resets change with no relation to either clock, and the synchronizer absorbs a release near the edge, so
# their hold is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
