source flow/setup.tcl
source flow/scan.tcl
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

proc box {rect} {
    return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set facts {}
lappend facts "\"die\": [box [$block getDieArea]]"
lappend facts "\"core\": [box [$block getCoreArea]]"

# cells and macros
set macros {}
set cell_area 0
set cell_count 0
set macro_area 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
\"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \"box\": [box [$inst getBBox]]}"
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
lappend facts "\"cell_area\": $cell_area" "\"cell_count\": $cell_count" "\"macro_area\": $macro_area"
lappend facts "\"unplaced\": $unplaced"
lappend facts "\"macros\": \[[join $macros ",\n"]\]"

# pins
set pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend shapes "{\"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [box $shape]}"
        }
    }
    lappend pins "{\"name\": [quote [$bterm getName]], \"direction\": [quote [$bterm getIoType]],\
\"use\": [quote [$bterm getSigType]], \"shapes\": \[[join $shapes ", "]\]}"
}
lappend facts "\"pins\": \[[join $pins ",\n"]\]"

# placement regions
set regions {}
foreach region [$block getRegions] {
    set boxes {}
    foreach rect [$region getBoundaries] {
        lappend boxes [box $rect]
    }
    set members 0
    set outside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set location [location $inst]
            set inside 0
            foreach rect [$region getBoundaries] {
                lassign $location x y
                if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
    lappend regions "{\"name\": [quote [$region getName]], \"boxes\": \[[join $boxes ", "]\],\
\"members\": $members, \"outside\": $outside}"
}
lappend facts "\"regions\": \[[join $regions ",\n"]\]"

# the scan input or output port reached from a net, through the buffers and inverters that repair inserted
proc next_in_chain {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return {}
}

# scan chains, traced from each scan_in port along SI and QN
set scan_flops 0
set open_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_inputs
        }
    }
}
set chains {}
set clock_of [dict create]
for {set chain 0} {$chain < 12} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set end ""
    set last ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_in_chain $net] kind found
        if {$kind eq "port"} {
            set end $found
            break
        }
        if {$kind ne "flop"} {
            break
        }
        set next $found
        incr length
        set last $next
        set clock_net [[$next findITerm CLK] getNet]
        if {![dict exists $clock_of [$clock_net getName]]} {
            dict set clock_of [$clock_net getName] [clock_port $clock_net]
        }
        set clock [dict get $clock_of [$clock_net getName]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$next findITerm QN] getNet]
    }
    set ends_on_sync 0
    if {$last ne "" && [string match rst_* [data_port [[$last findITerm D] getNet]]]} {
        set ends_on_sync 1
    }
    set quoted {}
    foreach clock $clocks {
        lappend quoted [quote $clock]
    }
    lappend chains "{\"chain\": $chain, \"length\": $length, \"clocks\": \[[join $quoted ", "]\],\
\"end\": [quote $end], \"ends_on_sync\": $ends_on_sync}"
}
lappend facts "\"scan_flops\": $scan_flops" "\"open_scan_inputs\": $open_inputs"
lappend facts "\"chains\": \[[join $chains ",\n"]\]"

set handle [open $::env(FACTS_JSON) w]
puts $handle "{[join $facts ",\n"]}"
close $handle
