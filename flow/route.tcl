source flow/corners.tcl
set_thread_count 12
load_corners $backend/5_1_grt.odb
set reports $backend/reports

# detailed route
# The router takes its layers from set_routing_layers, M2 to M7 for signals.
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# A run that ends with markers writes its database under another name and stops.
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
    set handle [open $reports/5_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
if {$markers > 0} {
    write_db $backend/5_route_unfinished.odb
    error "detailed route ends with $markers violations, listed in $reports/5_route_drc.rpt"
}
check_antennas -report_file $reports/5_antenna.rpt
write_db $backend/5_route.odb
