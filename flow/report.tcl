source flow/setup.tcl
set stage $::env(FLOW_STAGE)
load_stage $out/$stage.odb
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set report $out/${stage}_timing.rpt
set handle [open $report w]

# setup at SS per clock, ideal clocks, OCV derates and uncertainty from the SDC
puts $handle "stage $stage, mode func, corner SS, clocks ideal"
puts $handle [format "%-12s %10s %10s %10s" clock wns_ps tns_ps endpoints]
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_name [$path target_clk]]
    set slack [$path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
    }
    if {$slack < 0} {
        dict incr failing $clock
        if {![dict exists $total $clock]} {
            dict set total $clock 0.0
        }
        dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
}
foreach clock {clk_core clk_axi clk_transit} {
    if {![dict exists $worst $clock]} {
        error "no path ends on $clock"
    }
    set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
    set count [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]
    set line [format "%-12s %10.1f %10.1f %10d" $clock [expr {min(0, [dict get $worst $clock]) * 1e12}] \
        [expr {$tns * 1e12}] $count]
    puts $handle $line
    puts $line
}
puts $handle ""
close $handle

# worst paths of each clock
foreach clock {clk_core clk_axi clk_transit} {
    report_checks -path_delay max -to [all_registers -clock $clock -data_pins] -group_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay max -from [all_registers -clock $clock -clock_pins] -to [all_outputs] \
        -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# constraint coverage
check_setup -verbose > $out/${stage}_check_setup.rpt
