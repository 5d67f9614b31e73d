source flow/setup.tcl
source flow/scan.tcl
load_stage $out/2_power.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The scan enable is left free while placing, so that repair also sees the shift paths. Held by case analysis,
# every edit to its buffer tree sends the timer through all 12,000 flops again, and repair stalls.
unset_case_analysis [get_ports scan_en]

# tie cells
# Synthesis left one tie cell of each kind. Each load gets its own, placed beside it.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0.5 $tie
}

# The scan enable gets its buffer tree on the initial placement, so that the timing-driven passes of global
# placement do not stall on it. A tree that repair has not already rebuilt is built again once the flops settle.
global_placement -skip_nesterov_place
buffer_scan_enable

# CI places without the timing-driven passes, which take most of this stage, since it judges only the
# constraints, the taps and the floorplan targets of the placed design.
set timing_driven [expr {[info exists ::env(PLACE_TIMING)] && $::env(PLACE_TIMING) eq "off" ? "" : "-timing_driven"}]
global_placement -skip_initial_place {*}$timing_driven -density 0.60 -pad_left 1 -pad_right 1
buffer_scan_enable
stitch_scan_chains

# port buffers
# Every data port gets a buffer of its own at its pin, so that the chip sees one small load or driver there.
# The clock ports get theirs with the tree.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# transit regions
# The transit flops stayed fixed in their bands through global placement. From here on a region over each band
# holds them, so that legalization and the later stages keep every stage in its band.
set block [ord::get_db_block]
foreach stage {1 2} {
    set name transit_stage$stage
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_transit\\W+stage$stage\\W" [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    set boxes {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops {
        $group addInst $inst
        $inst setPlacementStatus PLACED
    }
    puts "region $name: [llength $flops] flops"
}

detailed_placement
mirror_cells
check_placement -verbose

write_db $out/3_place.odb
write_verilog $out/3_place.v
