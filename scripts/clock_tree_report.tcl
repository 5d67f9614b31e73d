source flow/setup.tcl
set_thread_count 4
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

read_db $::env(CLOCK_ODB)
foreach lib [read_lines $kit/liberty_$corner.txt] {
    read_liberty $lib
}
set_wire_parasitics
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
set ::sdc_corner $corner
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay is read without the OCV derates, so that early and late arrivals agree.
unset_timing_derate

# sinks
# Each tree is walked from its port through buffers, inverters and clock gates. A register's clock pin or a
# macro's pin ends the walk.
set registers {}
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
}
set block [ord::get_db_block]
set rows {}
set failed 0
foreach clock {clk_core clk_axi clk_transit} {
    set pending [list [$block findNet $clock]]
    set seen {}
    set sinks {registers {} macros {}}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[[$inst getMaster] isBlock]} {
                dict lappend sinks macros $pin
                continue
            }
            if {[dict exists $registers [get_full_name $pin]]} {
                dict lappend sinks registers $pin
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    dict set sinks sinks [concat [dict get $sinks registers] [dict get $sinks macros]]
    if {![llength [dict get $sinks sinks]]} {
        puts "CLOCK TREE FAIL: $clock reaches no register or macro"
        set failed 1
        continue
    }

    # insertion delay of the rising edge at every sink
    foreach group {sinks registers macros} {
        set pins [dict get $sinks $group]
        if {![llength $pins]} {
            continue
        }
        set first ""
        set last ""
        set total 0.0
        set missing 0
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                incr missing
                continue
            }
            set total [expr {$total + $arrival}]
            if {$first eq "" || $arrival < [lindex $first 0]} {
                set first [list $arrival [get_full_name $pin]]
            }
            if {$last eq "" || $arrival > [lindex $last 0]} {
                set last [list $arrival [get_full_name $pin]]
            }
        }
        if {$missing} {
            puts "CLOCK TREE FAIL: $missing $group of $clock have no arrival at $corner"
            set failed 1
            continue
        }
        lappend rows [format "%-12s %-10s %6d %7.1f %7.1f %7.1f %6.1f  %s  %s" $clock $group [llength $pins] \
            [lindex $first 0] [expr {$total / [llength $pins]}] [lindex $last 0] \
            [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
    }
}

set handle [open $report w]
puts $handle "clock tree at $corner on the extracted final database, from the clock pin, without derates, ps"
puts $handle [format "%-12s %-10s %6s %7s %7s %7s %6s  %s  %s" clock group count min mean max skew earliest latest]
foreach row $rows {
    puts $handle $row
}
close $handle
puts [string trim [exec cat $report]]
if {$failed} {
    puts "CLOCK TREE FAIL"
    exit 1
}
