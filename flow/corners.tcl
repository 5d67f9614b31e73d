source flow/setup.tcl
set_thread_count 4
set backend $::env(BACKEND_BUILD)

# A stage after the tree reads the slow and the fast corner in one session, so that repair sees setup at SS and
# hold at both. Macros have only their typical view, which each corner lists.
proc load_corners {odb} {
    read_db $odb
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [read_lines $::kit/liberty_$corner.txt] {
            read_liberty -corner $corner $lib
        }
    }
    restrict_cells
    set_wire_parasitics
    read_sdc constraints/func.sdc
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Repair leaves the scan enable free, so that hold repair also sees the shift paths into SI. Its own paths to the
# SE pins are never timed at sign-off, where every mode holds it constant, and left free they run from a
# clk_core input delay to clk_transit and clk_axi flops as if the clocks were related.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc stage_report {name} {
    set report $::backend/reports/$name.rpt
    file mkdir [file dirname $report]
    set handle [open $report w]
    foreach corner {slow fast} {
        foreach side {max min} {
            set slack [sta::worst_slack_scene $corner $side]
            set tns [sta::total_negative_slack_scene_cmd $corner $side]
            puts $handle [format "%s %s %s wns %.1f ps tns %.1f ps" $name $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] [expr {min(0, $slack) * 1e12}] [expr {$tns * 1e12}]]
        }
    }
    close $handle
    puts [string trim [exec cat $report]]
}

# split a driver
# A twin of the driver joins its input net and takes the loads beyond the middle of the net's longer side. Each
# of the two buffers goes to the centre of its own loads.
proc load_centre {entries} {
    set x 0
    set y 0
    foreach entry $entries {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}

proc split_driver {net name} {
    set block [ord::get_db_block]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set box [$net getTermBBox]
    set loads [lsort -integer -index [expr {[$box dx] >= [$box dy] ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    set kept [lrange $loads 0 [expr {$half - 1}]]
    set moved [lrange $loads $half end]
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block $name]
    $twin_net setSigType [$net getSigType]
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach entry $moved {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation {*}[load_centre $moved]
    $twin setPlacementStatus PLACED
    $driver setLocation {*}[load_centre $kept]
}
