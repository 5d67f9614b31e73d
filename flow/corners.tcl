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
