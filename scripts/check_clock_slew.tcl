source flow/setup.tcl
set_thread_count 4
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set parasitics $::env(CHECK_PARASITICS)
set report $::env(CHECK_REPORT)

# the limit stands once, in the locked limits
set handle [open signoff/daqing_prs.limits.toml]
set limits [read $handle]
close $handle
if {![regexp -line {^clock_slew_ps\s*=\s*([0-9.]+)} $limits -> limit]} {
    error "no clock_slew_ps in signoff/daqing_prs.limits.toml"
}

read_db $::env(CHECK_ODB)
foreach lib [read_lines $kit/liberty_$corner.txt] {
    read_liberty $lib
}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the gated branches would
# have no slew at all. The flops' SE pins are held instead and the clock gates' SE is left free, which is the
# gates' state in shift.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach cell [get_cells *] {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend scan_enables [get_pins -of_objects $cell -filter "direction == input && name == SE"]
        }
    }
    set_case_analysis 1 $scan_enables
}

if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# tree pins
# Every pin on a net below a clock port, through buffers, inverters and clock gates, down to the clock pins of
# flops and macros.
set block [ord::get_db_block]
set pins {}
foreach clock {clk_core clk_axi clk_transit} {
    set pending [list [$block findNet $clock]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend pins [list $clock "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![$iterm isInputSignal] || [$master isBlock] || [string match SDFH* [$master getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

set handle [open $report w]
set worst 0.0
set worst_pin ""
set over 0
set unknown 0
foreach entry $pins {
    lassign $entry clock name
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts $handle "UNKNOWN $clock $name"
        incr unknown
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        puts $handle [format "OVER %s %s %.1f ps" $clock $name $slew]
        incr over
    }
}
set summary [format "clock slew %s %s: %d pins, worst %.1f ps at %s, %d over %s ps, %d without a slew" \
    $mode $corner [llength $pins] $worst $worst_pin $over $limit $unknown]
puts $handle $summary
close $handle
puts $summary
if {[llength $pins] == 0 || $over > 0 || $unknown > 0} {
    puts "CLOCK SLEW FAIL"
    exit 1
}
puts "CLOCK SLEW PASS"
