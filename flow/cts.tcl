source flow/corners.tcl
load_corners $backend/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# clk_transit root, and the repair cuts only wires over 151 um by default. It is cut into segments of 60 um, by
# BUFx12 and stronger LVT buffers only, since the repair otherwise picks BUFx3 to BUFx6f of any flavour.
set weak_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_* */BUFx6f_* */BUFx8_* */BUFx10_* \
    */BUFx*_ASAP7_75t_R */BUFx*_ASAP7_75t_SL}]
set_dont_use $weak_buffers
repair_clock_nets -max_wire_length 60
unset_dont_use $weak_buffers
restrict_cells

# branch balance
# The builder balances gated branches against the register tree only coarsely. On the frozen RTL, at SS before
# repair, the mean clock arrival of the 103 gated groups ranged from 425 to 560 ps against 528 ps at the ungated
# flops, and the macros came 35 ps after those. The CSR groups that write the SRAMs were among the earliest,
# which is why the SRAM inputs, with their 50 ps of hold, took most of the 13,537 hold buffers. Moving the clock
# gates to earlier or later tree nets loaded those nets and made the spread worse, so early branches only get
# delay buffers at their heads here, toward the mean arrival of the ungated flops.
# The macros are clocked 130 ps at SS before that mean, which buys hold at their inputs and time on the read
# path, and costs setup into them, where the tree stage had 518 ps to spare. Clock delays at FF are about half
# those at SS, so the lead meets the macros' 50 ps of input hold and the 8 ps of uncertainty at FF with the
# flops' own clock-to-output delay, where the 60 ps of release 1.0.1 left hold buffers on SRAM inputs.
set balance_tolerance 10.0
set macro_advance 130.0

# nets below clk_core through buffers only, each with its driver
proc ungated_nets {} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [$block findNet clk_core]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]
                && ![regexp {^(macro_clock_|clock_feed_|clock_relay_|clock_balance_)} [$inst getName]]
                && !([info exists ::port_leaves] && [dict exists $::port_leaves [$inst getName]])} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend found [list $output $inst]
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

proc net_driver_instance {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst]]
        }
    }
    return {}
}

proc branch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# mean arrival at the flops and macro pins below an instance's output
proc branch_mean {inst} {
    set total 0.0
    set count 0
    set pending [list [branch_output $inst]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [string match SDFH* [$master getName]]} {
                set total [expr {$total + [arrival $load [[$iterm getMTerm] getName]]}]
                incr count
            } else {
                lappend pending [branch_output $load]
            }
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# clock gates of clk_core and the macro clock buffers, each with its input pin and target offset
proc branch_heads {} {
    set ungated [dict create clk_core 1]
    foreach entry [ungated_nets] {
        dict set ungated [[lindex $entry 0] getName] 1
    }
    set heads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set head [list $inst CLK 0]
        } elseif {[string match macro_clock_buffer_* [$inst getName]]} {
            set head [list $inst A $::macro_advance]
        } elseif {[info exists ::port_leaves] && [dict exists $::port_leaves [$inst getName]]} {
            set head [list $inst A $::port_lead]
        } else {
            continue
        }
        # fed heads hang below their feeds and delay buffers, which the ungated nets leave out
        set net [[$inst findITerm [lindex $head 1]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [lindex [net_driver_instance $net] 0]
        set fed [expr {$driver ne "" && [regexp {^clock_(feed|relay|balance)_} [$driver getName]]}]
        if {([dict exists $ungated [$net getName]] || [lindex $head 2] > 0 || $fed) && [branch_mean $inst] ne ""} {
            lappend heads $head
        }
    }
    return $heads
}

proc ungated_flop_mean {} {
    set total 0.0
    set count 0
    foreach entry [ungated_nets] {
        foreach iterm [[lindex $entry 0] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match SDFH* [[$load getMaster] getName]]} {
                set total [expr {$total + [arrival $load CLK]}]
                incr count
            }
        }
    }
    return [expr {$total / $count}]
}

proc branch_spread {target} {
    set early 0.0
    set late 0.0
    foreach head [branch_heads] {
        lassign $head inst pin offset
        set error [expr {[branch_mean $inst] - ($target - $offset)}]
        set early [expr {min($early, $error)}]
        set late [expr {max($late, $error)}]
    }
    return [format "%.1f to %.1f ps" $early $late]
}

# a new buffer that drives a head pin from a given net
proc insert_head_buffer {iterm parent master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
set target [ungated_flop_mean]
puts [format "branch balance: %d heads, target %.1f ps, branches %s off" [llength [branch_heads]] $target \
    [branch_spread $target]]

# input port registers
# The port budgets count from the mean register arrival with no minimum input delay, so a register that takes
# a port's data after the mean needs that much delay on the port's path, and release 1.0.1 carried 3,804 hold
# buffers on paths from input ports. A leaf net whose flops are mostly input port registers is therefore fed
# ahead of the target by a lead, as the macros are, which costs those registers setup from their ports only.
# The lead is 30 ps, since at 40 ps route-7 spread its port registers 56.8 ps from the mean at SS, against the
# port skew limit of 55.55 ps.
set ::port_lead 30.0
proc input_port_register {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [lindex [net_driver_instance $net] 0]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set ::port_leaves [dict create]
foreach entry [ungated_nets] {
    lassign $entry net driver
    set flops 0
    set ported 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$load getMaster] getName]]} {
            incr flops
            incr ported [input_port_register $load]
        }
    }
    if {$flops && $ported >= 0.75 * $flops} {
        dict set ::port_leaves [$driver getName] 1
    }
}
puts "input port registers: [dict size $::port_leaves] leaf nets fed $::port_lead ps ahead"

# feeds
# Each macro clock buffer and each input port leaf is fed from the ungated tree net whose driver's arrival is
# nearest the one wanted, by a feed buffer beside that driver, so that the long wire to it loads no tree net. A
# tap more than 60 um away also gets a relay buffer halfway, which keeps the feed wire's transition low.
set feed_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set taps [ungated_nets]
set feeds 0

proc remove_feed {iterm} {
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
        }
    }
    if {![regexp {^clock_(feed|relay|balance)_} [$inst getName]]} {
        return
    }
    set parent [[$inst findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_feed $iterm
}

proc feed_head {inst pin wanted {forced ""}} {
    global taps feed_cell feeds
    set iterm [$inst findITerm $pin]
    lassign [$inst getLocation] x y
    set best $forced
    set best_error [expr {$forced eq "" ? 1e9 : 0}]
    foreach reach {60 120} {
        foreach tap $taps {
            lassign $tap net driver
            lassign [$driver getLocation] tap_x tap_y
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
            if {$distance > $reach} {
                continue
            }
            set error [expr {abs([arrival $driver Y] - $wanted)}]
            if {$error < $best_error} {
                set best [list $net $driver $distance]
                set best_error $error
            }
        }
        if {$best_error <= 15.0} {
            break
        }
    }
    if {$best eq ""} {
        return
    }
    set ::feed_tap([$inst getName]) $best
    remove_feed $iterm
    lassign $best net driver distance
    lassign [$driver getLocation] tap_x tap_y
    insert_head_buffer $iterm $net $feed_cell clock_feed_$feeds $tap_x $tap_y
    if {$distance > 60} {
        insert_head_buffer $iterm [$iterm getNet] $feed_cell clock_relay_$feeds \
            [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}]
    }
    incr feeds
}

# The first pass takes a feed as 20 ps at SS. After each pass the feed's delay is fitted over every fed head as
# a constant plus a delay per micron from the tap, and each head is tapped again where the fit says that another
# tap comes nearer its aim. The best tap seen for each head is kept.
proc macro_heads {} {
    return [lsearch -all -inline -index 2 -not -exact [branch_heads] 0]
}

proc tap_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set driver [lindex [net_driver_instance $net] 0]
    while {$driver ne "" && [regexp {^clock_(feed|relay|balance)_} [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
        set driver [lindex [net_driver_instance $net] 0]
    }
    return $driver
}

proc head_distance {inst driver} {
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] tap_x tap_y
    return [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
}

set feed_fixed 20.0
set feed_per_micron 0.0
foreach head [macro_heads] {
    lassign $head inst pin offset
    set below [expr {[branch_mean $inst] - [arrival $inst $pin]}]
    feed_head $inst $pin [expr {$target - $offset - $below - $feed_fixed}]
}
global_connect
estimate_parasitics -placement
set samples {}
for {set pass 0} {$pass < 4} {incr pass} {
    set worst 0.0
    foreach head [macro_heads] {
        lassign $head inst pin offset
        set name [$inst getName]
        set driver [tap_of $inst $pin]
        set error [expr {[branch_mean $inst] - ($target - $offset)}]
        set worst [expr {max($worst, abs($error))}]
        if {![info exists best_feed($name)] || abs($error) < [lindex $best_feed($name) 0]} {
            set best_feed($name) [list [expr {abs($error)}] [list [[$driver findITerm Y] getNet] $driver \
                [head_distance $inst $driver]]]
        }
        lappend samples [list [head_distance $inst $driver] \
            [expr {[branch_mean $inst] - [arrival $driver Y] - ([branch_mean $inst] - [arrival $inst $pin])}]]
    }
    # least squares over every tap tried so far
    set n [llength $samples]
    set sum_d 0.0
    set sum_t 0.0
    set sum_dd 0.0
    set sum_dt 0.0
    foreach sample $samples {
        lassign $sample d t
        set sum_d [expr {$sum_d + $d}]
        set sum_t [expr {$sum_t + $t}]
        set sum_dd [expr {$sum_dd + $d * $d}]
        set sum_dt [expr {$sum_dt + $d * $t}]
    }
    set spread [expr {$n * $sum_dd - $sum_d * $sum_d}]
    if {$spread > 0} {
        set feed_per_micron [expr {($n * $sum_dt - $sum_d * $sum_t) / $spread}]
        set feed_fixed [expr {($sum_t - $feed_per_micron * $sum_d) / $n}]
    }
    puts [format "macro feed pass %d: worst %.1f ps from aim, feed fitted as %.1f ps + %.3f ps/um" $pass $worst \
        $feed_fixed $feed_per_micron]
    if {$worst <= 10.0 || $pass == 3} {
        break
    }
    foreach head [macro_heads] {
        lassign $head inst pin offset
        set below [expr {[branch_mean $inst] - [arrival $inst $pin]}]
        set aim [expr {$target - $offset - $below}]
        set best ""
        set best_error 1e9
        foreach tap $taps {
            lassign $tap net driver
            set d [head_distance $inst $driver]
            if {$d > 120} {
                continue
            }
            set predicted [expr {[arrival $driver Y] + $feed_fixed + $feed_per_micron * $d}]
            if {abs($predicted - $aim) < $best_error} {
                set best_error [expr {abs($predicted - $aim)}]
                set best [list $net $driver $d]
            }
        }
        if {$best ne "" && [lindex $best 1] ne [tap_of $inst $pin]} {
            feed_head $inst $pin 0 $best
        }
    }
    global_connect
    estimate_parasitics -placement
}
foreach head [macro_heads] {
    lassign $head inst pin offset
    set name [$inst getName]
    set error [expr {[branch_mean $inst] - ($target - $offset)}]
    if {abs($error) > [lindex $best_feed($name) 0] + 0.5} {
        feed_head $inst $pin 0 [lindex $best_feed($name) 1]
    }
}
global_connect
estimate_parasitics -placement

# A tree buffer whose every load went to a feed is removed, with any buffer above it left driving nothing.
set idle 1
set removed 0
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set idle 1
        }
    }
}
estimate_parasitics -placement
puts [format "branch balance: %d feeds, %d idle tree buffers removed, branches %s off" $feeds $removed \
    [branch_spread $target]]

# delay buffers at the heads of early branches
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delays 0
for {set pass 0} {$pass < 6} {incr pass} {
    set added 0
    foreach head [branch_heads] {
        lassign $head inst pin offset
        if {$target - $offset - [branch_mean $inst] <= $balance_tolerance} {
            continue
        }
        set iterm [$inst findITerm $pin]
        lassign [$inst getLocation] x y
        insert_head_buffer $iterm [$iterm getNet] $delay_cell clock_balance_$delays $x $y
        incr delays
        incr added
    }
    global_connect
    estimate_parasitics -placement
    puts [format "branch balance pass %d: %d delay buffers, branches %s off" $pass $added [branch_spread $target]]
    if {!$added} {
        break
    }
}
detailed_placement
global_connect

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
# clock net whose worst sink is over that gets a stronger driver, one size at a time. The builder's own long-wire
# repair leaves BUFx3 to BUFx6f of any flavour on the root wires, which read up to 60.8 ps here in route-10, so
# the table takes those sizes too and steps each flavour up to LVT.
set clock_slew_target 45.0
set stronger {}
foreach flavour {L R SL} {
    foreach {size next} {2 4 3 4 4 8 4f 8 5 8 6f 8 8 12 10 12 12 16f 12f 16f 16f 24} {
        dict set stronger BUFx${size}_ASAP7_75t_$flavour BUFx${next}_ASAP7_75t_L
    }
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

# split roots
# A BUFx24 with twelve or more loads cannot be made stronger, and in route-7 one with sixteen BUFx12 loads over
# 11 by 30 um left 50.3 ps at them at SS. It is split in two.
set splits 0
foreach net [clock_tree_nets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "BUFx24_ASAP7_75t_L" && $loads >= 12} {
        split_driver $net clock_split_$splits
        incr splits
    }
}
global_connect
puts "clock roots split: $splits"

# clock gates
# Synthesis gives every clock gate an ICGx1. One that drives a BUFx16f or BUFx24 root, or a wire over 10 um,
# becomes an ICGx3. In route-7 an ICGx1 drove a BUFx24 root at 42 ps of routed transition, which left 50.3 ps
# at that root's 16 loads at SS. The loop above misses such a gate: after the builder, the session reads 37 ps
# at its output, as if its clock input were ideal, where a new session with propagated clocks reads 43 ps.
set gates_sized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set box [$net getTermBBox]
    set long [expr {[$box dx] + [$box dy] > 10 * $dbu}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ($long || [regexp {^BUFx(16f|24)_} [[[$iterm getInst] getMaster] getName]])} {
            replace_cell [get_cells [$inst getName]] ICGx3_ASAP7_75t_R
            incr gates_sized
            break
        }
    }
}
puts "clock gates made ICGx3: $gates_sized"
detailed_placement

# trunk rule
# Every clock net that drives only buffers and clock gates over more than 40 um is routed at the minimum width
# with twice the minimum spacing on M4 to M7, a free track on each side. The layers allow no width between the
# minimum and five times it. Leaf nets, which reach the flops and macro pins, and short nets keep the default
# rule. On all 676 nets above the leaves, the rule doubled the detailed route's time in route-7. In route-10,
# with the rule above 60 um only, a BUFx24 45 um from its seven loads over 59 um left 51.1 ps at them at SS,
# where route-7's rule had held the same net to 41.9 ps.
create_ndr -name clock_trunk \
    -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.04 M9 0.04} \
    -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.04 M9 0.04}
set trunk_nets 0
foreach net [clock_tree_nets] {
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [string match SDFH* [$master getName]])} {
            set leaf 1
        }
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {!$leaf && [llength [$net getBTerms]] == 0 && $span > 40.0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "trunk rule on $trunk_nets clock nets"

# timing repair against the built tree
# Port budgets now follow the tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
estimate_parasitics -placement
stage_report 4_cts_tree
write_db $backend/4_cts_tree.odb

# Clock gate enables reached 264 ps of transition after the tree, since nothing repaired them since placement.
# The margins follow the correlation of this stage's estimate with the extraction of release 1.0.1. Transition
# aims 20% under its limit, since the extraction read up to 1.45 times this estimate at the 95th percentile of
# the pins over 64 ps. No driver came within 75% of its capacitance limit, so capacitance has no margin. Setup
# aims 20 ps over, against the 5th percentile of -27.6 ps over the 500 worst endpoints. Hold is repaired here to
# 5 ps only, since this estimate errs by up to 29 ps at FF and global routing repairs hold again on a better one.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
stage_report 4_cts

report_clock_skew > $backend/reports/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $backend/reports/4_cts_limits.rpt
write_db $backend/4_cts.odb
