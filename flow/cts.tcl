source flow/corners.tcl
load_corners $backend/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and above, and M5 has 19.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would give the macros a branch of their own, balanced against the registers only coarsely.
# Their clock pins leave the net here and are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# tree
# LVT buffers, as the flops. Sinks are clustered ten at a time within 30 um: the builder's default put up to 18
# clock gates on one leaf, at 80 ps of transition at SS, and clusters of 16 within 40 um still left 36 pins over
# 50 ps. Dummy loads are left out, since with two corners loaded the builder stops at its dummy inverter
# (CTS-0118).
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 10 \
    -sink_clustering_max_diameter 30 -repair_clock_nets -dont_use_dummy_load

# nets below a clock port, through buffers only, that clock flops directly
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# A macro clock pin loads as much as 55 flops, so each gets a buffer of its own, a sibling of the nearest
# register leaf buffer on that buffer's input net. It stands at the macro's pin, since driving the wire to the
# pin from beside the leaf buffer left up to 57 ps of transition at the pin at SS.
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf [leaf_nets [$block findNet $root_name]] {
        set location [net_driver_location $leaf]
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        error "no register leaf below $root_name for [[$iterm getInst] getName]"
    }
    foreach driver [$nearest getITerms] {
        if {[$driver isOutputSignal]} {
            set leaf_buffer [$driver getInst]
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$count]
    set net [odb::dbNet_create $block macro_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [[$iterm getInst] getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        $buffer setLocation [expr {[$macro_box xMin] - 2 * $dbu - [$macro_buffer getWidth]}] $y
    } else {
        $buffer setLocation [expr {[$macro_box xMax] + 2 * $dbu}] $y
    }
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on %s below %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$nearest getName] [expr {$best / double($dbu)}]]
    incr count
}
global_connect

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock port buffers
# The builder puts each root buffer at the middle of its sinks, far from the pin, and the port's driver then
# sees the whole wire. A strong buffer at each pin drives it instead. clk_axi gets its delay line there.
proc pin_location {port} {
    global dbu
    set block [ord::get_db_block]
    set box [[lindex [[$block findNet $port] getBTerms] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

foreach clock {clk_core clk_transit} {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $clock -location [pin_location $clock] \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port
}
# The wire from a pin buffer to the middle of the die runs up to 140 um, which left 227 ps of slew at the
# clk_transit root, and the repair cuts only wires over 151 um by default. It is cut into segments of 60 um.
repair_clock_nets -max_wire_length 60

# clk_axi against clk_core
# The AXI tree has about a hundred sinks and comes out far shorter than the core tree, while the handshake between
# prs_axi_slave and prs_csr is timed in one cycle each way. A delay line at the clk_axi pin brings the mean
# arrival at the registers that capture from clk_core to that at the clk_core registers that capture from
# clk_axi, at the slow corner.
proc crossing_latency {} {
    set mean {}
    foreach {from to} {clk_axi clk_core clk_core clk_axi} {
        set arrivals {}
        foreach path_end [find_timing_paths -path_delay max -scenes slow \
                              -from [all_registers -clock $from] -to [all_registers -clock $to] \
                              -group_path_count 100000 -endpoint_path_count 1] {
            dict set arrivals [get_full_name [$path_end pin]] [[$path_end target_clk_path] arrival]
        }
        if {![dict size $arrivals]} {
            error "no path crosses from $from to $to"
        }
        set values [dict values $arrivals]
        lappend mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $mean
}

# The line's buffers are spread evenly from the pin to the clk_axi root buffer, so that they also carry its wire.
proc add_delay_buffers {count} {
    global step dbu
    set block [ord::get_db_block]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net clk_axi -location [pin_location clk_axi] \
            -buffer_name axi_delay_$step -net_name axi_delay_$step
        incr step
    }
    set line {}
    set net [$block findNet clk_axi]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {![string match axi_delay_* [$next getName]]} {
            break
        }
        lappend line $next
        set net [[$next findITerm Y] getNet]
    }
    lassign [pin_location clk_axi] pin_x pin_y
    lassign [$next getLocation] root_x root_y
    set root_x [expr {$root_x / double($dbu)}]
    set root_y [expr {$root_y / double($dbu)}]
    set n [llength $line]
    for {set i 0} {$i < $n} {incr i} {
        set fraction [expr {($i + 1.0) / ($n + 1)}]
        [lindex $line $i] setLocation [expr {round(($pin_x + $fraction * ($root_x - $pin_x)) * $dbu)}] \
            [expr {round(($pin_y + $fraction * ($root_y - $pin_y)) * $dbu)}]
    }
    estimate_parasitics -placement
    lassign [crossing_latency] core axi
    puts [format "crossing latency with %d delay buffers: clk_core %.1f ps, clk_axi %.1f ps" $step \
        [expr {$core * 1e12}] [expr {$axi * 1e12}]]
    return [expr {$core - $axi}]
}

# The first buffer also unloads the port's driver, so the second one measures the step. Most of the rest go
# in at once. Each step shortens the wire that the others carry, so the last few are added one at a time while
# one more brings the difference nearer to zero.
set step 0
set difference [add_delay_buffers 0]
if {$difference > 10e-12} {
    set first [add_delay_buffers 1]
    set difference [add_delay_buffers 1]
    set gain [expr {$first - $difference}]
    if {$gain <= 1e-12} {
        error "a delay buffer at the clk_axi pin does not delay clk_axi"
    }
    set bulk [expr {max(0, int(floor($difference / $gain)) - 2)}]
    if {$bulk > 0} {
        set difference [add_delay_buffers $bulk]
    }
    while {$difference > $gain / 2} {
        set previous $difference
        set difference [add_delay_buffers 1]
        set gain [expr {$previous - $difference}]
        if {$gain <= 1e-12 || $step > 60} {
            error "the clk_axi delay line stops converging at $step buffers"
        }
    }
}
detailed_placement

# clock sink slew
# The tree is built for 50 ps of transition at SS on routed wires, and on estimated wires it aims at 45. A
# clock net whose worst sink is over that gets a stronger driver, one size at a time.
set clock_slew_target 45.0
set stronger {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock {clk_core clk_axi clk_transit} {
        set pending [list [$block findNet $clock]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            lappend nets $net
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || [$master isBlock] || [string match SDFH* [$master getName]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    set over 0
    foreach net [clock_tree_nets] {
        set worst 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$worst <= $clock_slew_target} {
            continue
        }
        incr over
        if {$driver ne "" && [dict exists $stronger [[$driver getMaster] getName]]} {
            replace_cell [get_cells [$driver getName]] [dict get $stronger [[$driver getMaster] getName]]
            incr resized
        }
    }
    puts "clock slew pass $pass: $over nets over $clock_slew_target ps, $resized drivers made stronger"
    if {!$resized} {
        break
    }
}
detailed_placement

# timing repair against the built tree
# Port budgets now follow the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
estimate_parasitics -placement
stage_report 4_cts_tree
write_db $backend/4_cts_tree.odb

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_report 4_cts

report_clock_skew > $backend/reports/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $backend/reports/4_cts_limits.rpt
write_db $backend/4_cts.odb
