source flow/corners.tcl
set ::clock_tree_built 1
load_corners $backend/4_cts.odb
free_scan_enable
set reports $backend/reports
file mkdir $reports

# global route
# With the platform's adjustment of a quarter on every layer, the first pass overflowed by 8,490, nearly all of
# it horizontal, west of and over the outer delay buffer's mirrored stack and beside SA way 0. The macros block
# M1 to M4, so a lane that crosses them east to west has only M6, while M6 and M7 carried 26% and 12% of their
# tracks. Lower adjustments on M4 to M7 took the first pass to 1,482.
# Without -allow_congestion a run whose global route still overflows after the congestion iterations stops
# here, before the hours of detailed routing.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6-M7 0
global_route -congestion_iterations 100 -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
stage_report 5_global_route

# repair against global route wires
# Setup repair under incremental global routing stopped in its first pass with an edge usage wrapped to 65535
# (GRT-0229). The setup paths that the tree stage leaves short come from placement, so only slew and hold are
# repaired here.
# Transition aims 30% under its limit. This estimate read two nets a third lower than sign-off did: a BUFx24
# with 26 scan enable loads in route-10 (63.4 ps here, 84.9 ps at sign-off) and a 67 um wire from a BUFx4f in
# a clean build of commit 9c69cb3 (60.2 ps, 81.5 ps), both under the 20% margin used then. At 56 ps that ratio
# stays under the ECO's 76 ps. Hold aims 17 ps over, the largest amount by which this estimate overstated the
# extracted hold slack of any endpoint at FF in release 1.0.1.
global_route -start_incremental
repair_design -slew_margin 30

# split top-size drivers
# After routing, the ECO can only give a driver a faster flavour. In route-10 a BUFx24 drove 26 scan enable
# buffers and flops along 18 um of one row, which this estimate read at 63.4 ps and sign-off at 84.9, 1.34
# times as much and over the 80 ps limit. A BUFx24 with eight or more loads over 56 ps here, which that ratio
# would take past the ECO's 76 ps, gets a twin for its far half.
set splits 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq "" || ![string match BUFx24_* [[$driver getMaster] getName]] || [llength $pins] < 8} {
        continue
    }
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    if {$worst > 56.0} {
        split_driver $net load_split_$splits
        incr splits
    }
}
puts "top-size drivers split: $splits"
repair_timing -hold -hold_margin 17 -max_buffer_percent 20
detailed_placement
mirror_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_congestion_incremental.rpt
estimate_parasitics -global_routing
stage_report 5_global_route_repaired

# antennas
# The kit's technology LEF states no antenna rule and the kit has no diode cell, so the check must find nothing.
check_antennas -report_file $reports/5_antenna_global.rpt

# fill
# Fill and decap cells go in before detailed routing, so that the router sees their M1 shapes. A gap takes fill
# of its neighbors' Vt, so every flavor on the approved list is offered (DPL-0050 with R alone).
set fill_masters [lsearch -all -inline -regexp [read_lines $kit/approved.txt] {^(DECAP|FILLER)}]
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $backend/5_1_grt.odb
