source flow/corners.tcl
set_thread_count 8
set ::clock_tree_built 1
load_corners $backend/5_route.odb
free_scan_enable
set block [ord::get_db_block]
set reports $backend/reports

# The routed layout was extracted in a session of its own, since extraction drops the router's patches from the
# database that this one writes.
foreach corner {slow fast} {
    read_spef -corner $corner $backend/5_route.spef
}

# instance and net signatures, to find what the repair touched
proc instance_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $table
}

proc net_table {} {
    set table [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set table [$net getName] [lsort $pins]
    }
    return $table
}

# Global routing takes the wires off every net that repair touched, even where repair undid its move or where
# a fenced flop got its master back. The nets that still have wires hold them through it.
proc end_global_route_holding_wires {} {
    set held {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            $wire detach
            lappend held $net $wire
        }
    }
    global_route -end_incremental
    foreach {net wire} $held {
        $wire attach $net
    }
    puts "eco nets holding their wires through global route: [expr {[llength $held] / 2}]"
}

# The router visits every tile of the die in its first two iterations, however few nets are left to route,
# and those two take most of an ECO's time. Its iterations therefore run one at a time here. The first routes
# the nets without wires and leaves the others in place. When it leaves 100 violations or fewer, the count
# under which the router itself works only around markers, repair in DRC mode follows at once. Otherwise the
# router's own two incremental iterations come first, since DRC mode over the whole die rips up old nets.
proc eco_detailed_route {report} {
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1 -single_step_dr
    # size, offset, maze iterations, DRC, marker and fixed shape costs, decay, ripup (0 DRC, 3 incremental), guides
    set incremental {{7 0 3 8 0 8 0.95 3 1} {7 -2 3 8 8 8 0.95 3 1} {7 -5 3 8 8 8 0.95 3 1}}
    set repair {}
    foreach {drc fixed} {8 16 16 24 32 32} {
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            lappend repair [list 7 $offset 8 $drc 32 $fixed 0.95 0 0]
        }
    }
    set steps [lrange $incremental 0 0]
    for {set iteration 0} {$iteration <= 20} {incr iteration} {
        drt::step_dr {*}[lindex $steps $iteration]
        set violations [detailed_route_num_drvs]
        puts "eco route iteration $iteration: $violations violations"
        if {$violations == 0} {
            break
        }
        if {$iteration == 0} {
            if {$violations > 100} {
                set steps [concat $incremental $repair]
            } else {
                set steps [concat [lrange $incremental 0 0] $repair]
            }
        }
    }
    drt::step_end
}

# timing on the extracted layout
stage_report 5_3_eco_before
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/5_3_eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/5_3_eco_before_hold.rpt

# repair
# Fill and decap cells come out first, since with only the fillers gone 516 of 725 new and resized cells found
# no room within legalization's reach (DPL-0036). Both go back after legalization and before routing, so that
# the router sees the decap cells' M1 shapes.
set fill_masters [lsearch -all -inline -regexp [read_lines $kit/approved.txt] {^(DECAP|FILLER)}]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco fill and decap cells removed: $fillers"
set instances_before [instance_table]
set nets_before [net_table]

# The transit flops keep their masters, which are put back after repair. Their regions are as tight as the
# bands, so a larger flop finds no room there among the locked cells, and legalization stopped with DPL-0017.
# Marking them dont_touch instead stopped repair_design, which then could not buffer their inputs (RSZ-3006).
set fenced {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
        lappend fenced $inst [$inst getMaster]
    }
}
global_route -start_incremental
# Sign-off's extraction found 934 pins over the 80 ps limit at SS where the flow's own found 388, so repair
# aims 20% under the limit.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set restored 0
foreach {inst master} $fenced {
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
}
puts "eco fenced cells given back their masters: $restored"
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]
        || [lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco instances new or resized: [llength $changed]"

# nets at the detailed route's markers
set marker_nets {}
set marker_report ""
if {[file exists $reports/5_route_drc.rpt]} {
    set handle [open $reports/5_route_drc.rpt]
    set marker_report [read $handle]
    close $handle
}
foreach line [split $marker_report "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        continue
    }
    foreach source [split [string trim $sources]] {
        regsub {^net:} $source {} name
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $marker_nets} {
            lappend marker_nets $net
        }
    }
}
puts "eco nets at route markers: [llength $marker_nets]"

if {[llength $changed] > 0 || [llength $marker_nets] > 0} {
    # Only new and resized cells may move. The rest are locked for legalization and get their status back after.
    set held {}
    set changed_names [dict create]
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_masters
    check_placement -verbose

    # Every net whose pins changed, or whose pins sit on a cell that moved, loses its wires and is routed again.
    set moved [dict create]
    foreach inst $changed {
        dict set moved [$inst getName] 1
    }
    set rerouted 0
    set nets_after [net_table]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$dirty} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    foreach net $marker_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco nets rerouted: $rerouted"

    end_global_route_holding_wires
    set unrouted 0
    foreach net [$block getNets] {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {![$net isSpecial] && [$net getWire] eq "NULL" && $pins > 1} {
            incr unrouted
        }
    }
    puts "eco nets without wires before detailed route: $unrouted"

    # The router can stop with DRT-1231, a pin without an access point, on a net that the repair never touched.
    # The nets that its message names lose their wires too, and the route runs again, at most twice more.
    set attempt 0
    while {[catch {eco_detailed_route $reports/5_3_eco_drc.rpt} message]} {
        incr attempt
        set stuck {}
        foreach token [regexp -all -inline {[^\s(){}]+} $message] {
            set token [string trimright $token ".,:"]
            set net [$block findNet $token]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && $net ne "" && ![$net isSpecial] && $net ni $stuck} {
                lappend stuck $net
            }
        }
        puts "eco route attempt $attempt stopped: $message"
        if {$attempt > 2 || [llength $stuck] == 0} {
            error $message
        }
        foreach net $stuck {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco nets unrouted after attempt $attempt: [llength $stuck]"
    }

    set markers 0
    if {[file exists $reports/5_3_eco_drc.rpt]} {
        set handle [open $reports/5_3_eco_drc.rpt]
        set markers [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    puts "eco route ends with $markers violations"
} else {
    filler_placement $fill_masters
    end_global_route_holding_wires
}
global_connect
check_placement -verbose
write_db $backend/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file delete $backend/5_3_eco.spef
write_spef $backend/5_3_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $backend/5_3_eco.spef
}
stage_report 5_3_eco_after
