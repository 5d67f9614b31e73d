# Cells are mirrored where that shortens their nets, visited in database order. The tool's optimize_mirroring
# visits them in an order taken from the heap addresses of its nets, so that ties between neighbours fall
# differently from run to run, and a rebuild came out with other orientations.
proc net_length {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cells {} {
    set block [ord::get_db_block]
    # supply, clock and other nets of over 100 pins are left out of the sum
    set counted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 100} {
            continue
        }
        dict set counted [$net getId] 1
    }
    set flipped 0
    set before_total 0
    set after_total 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![$inst isCore]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $counted [$net getId]] && $net ni $nets} {
                lappend nets $net
            }
        }
        if {![llength $nets]} {
            continue
        }
        set before 0
        foreach net $nets {
            incr before [net_length $net]
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        set after 0
        foreach net $nets {
            incr after [net_length $net]
        }
        if {$after < $before} {
            incr flipped
            incr before_total $before
            incr after_total $after
        } else {
            $inst setLocationOrient $orient
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "mirrored %d cells, their nets %.1f um shorter" $flipped \
        [expr {double($before_total - $after_total) / $dbu}]]
}
