source flow/setup.tcl
set_thread_count 4
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_CHECK_SDC)

read_db $::env(HANDOFF_ODB)
foreach lib [read_lines $kit/liberty_$corner.txt] {
    read_liberty $lib
}
set_wire_parasitics
read_spef $::env(HANDOFF_SPEF)
set ::sdc_corner $corner
read_sdc $sdc

# Every port's worst setup and hold slack under the delivered SDC must equal its slack under the project SDC at
# the same corner. The delays are written to 0.1 ps, so 0.1 ps is allowed.
set expected {}
foreach line [read_lines $::env(HANDOFF_PORT_SLACKS)] {
    lassign $line name setup hold
    dict set expected $name [list $setup $hold]
}
set worst 0.0
set worst_at ""
set differ {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $expected $name]} {
        lappend differ "$name has no slack under the project SDC"
        continue
    }
    foreach side {max min} value [dict get $expected $name] {
        set slack [get_property $port slack_$side]
        if {$slack eq $value} {
            continue
        }
        if {![string is double -strict $slack] || ![string is double -strict $value]} {
            lappend differ "$name $side slack $slack, $value under the project SDC"
            continue
        }
        set difference [expr {abs($slack - $value)}]
        if {$difference > $worst} {
            set worst $difference
            set worst_at "$name $side"
        }
        if {$difference > 0.1} {
            lappend differ [format "%s %s slack %.2f ps, %.2f ps under the project SDC" $name $side $slack $value]
        }
    }
}
puts [format "sdc %s at %s: %d port slacks, worst difference %.3f ps at %s" [file tail $sdc] $corner \
    [expr {[dict size $expected] * 2}] $worst $worst_at]
foreach line [lrange $differ 0 19] {
    puts "  $line"
}
if {[dict size $expected] == 0 || [llength $differ]} {
    puts "SDC FAIL: [llength $differ] port slacks differ from the project SDC"
    exit 1
}
puts "SDC PASS"
