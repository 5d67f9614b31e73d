source flow/corners.tcl
set_thread_count 12
load_corners $backend/5_1_grt.odb
set reports $backend/reports

# detailed route
# The router takes its layers from set_routing_layers, M2 to M7 for signals. On the frozen RTL it fell from
# 28,414 violations to 4 in sixteen iterations and then held there, about three minutes an iteration, so it
# stops after twenty. Nets left at a marker are ripped up and routed again in the ECO stage.
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 20 -verbose 1

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
    set handle [open $reports/5_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "detailed route ends with $markers violations"
check_antennas -report_file $reports/5_antenna.rpt
write_db $backend/5_route.odb
