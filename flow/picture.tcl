read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_SHAPES) w]

proc shape {kind rect} {
    global handle dbu
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$rect xMin] / double($dbu)}] \
        [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

shape die [$block getDieArea]
shape core [$block getCoreArea]
foreach region [$block getRegions] {
    foreach rect [$region getBoundaries] {
        shape region $rect
    }
}

# cells by kind
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[$inst getGroup] ne "NULL"} {
        set kind transit
    } elseif {[string match SDFH* $master]} {
        set kind flop
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set kind buffer
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        set kind tap
    } else {
        set kind logic
    }
    shape $kind [$inst getBBox]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            shape pin $box
        }
    }
}
close $handle
