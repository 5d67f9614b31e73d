source flow/setup.tcl
set_thread_count 4
set corner $::env(HANDOFF_CORNER)

read_db $::env(HANDOFF_ODB)
foreach lib [read_lines $kit/liberty_$corner.txt] {
    read_liberty $lib
}
set_wire_parasitics
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The functional SDC counts every port budget from the register that at_mean_arrival picks for its clock, with
# that register's late arrival for -max and its early arrival for -min. The same choice is made again here on
# the extracted layout, and its arrivals are what the delivered SDC adds to each budget.
set handle [open $::env(HANDOFF_ARRIVALS) w]
puts $handle "# arrivals of the rising clock edge at the budgets' reference registers, $corner, ps"
foreach clock {clk_core clk_axi clk_transit} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        error "$clock has no propagated arrival at $corner: is the clock tree built?"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    set mean [mean_clock_arrival $clock]
    puts $handle [format "%s {reference {%s} late %.3f early %.3f mean %.3f}" \
        $clock [get_full_name $pin] $late $early $mean]
    puts [format "%s %s reference %s late %.1f early %.1f mean %.1f ps" \
        $corner $clock [get_full_name $pin] $late $early $mean]
}
close $handle

# port slacks under the project SDC, against which the delivered SDC is compared
set handle [open $::env(HANDOFF_PORT_SLACKS) w]
foreach port [get_ports *] {
    puts $handle "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $handle

# clk_axi against clk_core
# A later clk_axi takes from the hold of the paths into the AXI slave and from the setup of the paths back, and
# an earlier one the reverse, so the worst of these slacks bounds the difference that the chip may leave between
# the two clock pins.
set slacks {}
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    foreach side {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
        if {![llength $paths]} {
            error "no $side path from $from to $to"
        }
        dict set slacks $from $side [get_property [lindex $paths 0] slack]
    }
}
set late [expr {min([dict get $slacks clk_core min], [dict get $slacks clk_axi max])}]
set early [expr {min([dict get $slacks clk_core max], [dict get $slacks clk_axi min])}]
set handle [open $::env(HANDOFF_CROSSING) w]
puts $handle "clk_axi against clk_core at $corner, from the worst slack of the paths between them, ps"
puts $handle [format "clk_core to clk_axi setup %.1f hold %.1f" [dict get $slacks clk_core max] \
    [dict get $slacks clk_core min]]
puts $handle [format "clk_axi to clk_core setup %.1f hold %.1f" [dict get $slacks clk_axi max] \
    [dict get $slacks clk_axi min]]
puts $handle [format "clk_axi may reach its pin from %.1f ps before to %.1f ps after clk_core" $early $late]
close $handle
