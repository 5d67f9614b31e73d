source flow/setup.tcl
read_db $out/2_floorplan.odb
read_kit_liberty
set_wire_parasitics

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows along macro edges
# A row whose edge lies on a macro's edge gets its rail centred on that edge, half inside the macro's obstruction.
# The banks of the inner delay buffer end at y = 60.48 um, a row boundary, and route-3 had VSS shorted into
# u_inner_buffer.u_bank4 there. Such a row is cut back under the macro, with the taps that stood there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_clearance [expr {round(0.027 * $dbu)}]
set rows_cut 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
            continue
        }
        set below [expr {[$macro yMin] - [$box yMax]}]
        set above [expr {[$box yMin] - [$macro yMax]}]
        if {!(($below >= 0 && $below < $rail_clearance) || ($above >= 0 && $above < $rail_clearance))} {
            continue
        }
        set site [$row getSite]
        set site_width [$row getSpacing]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set first [expr {max(0, ([$macro xMin] - $rail_clearance - $origin_x) / $site_width)}]
        set last [expr {([$macro xMax] + $rail_clearance - $origin_x + $site_width - 1) / $site_width}]
        set name [$row getName]
        set orient [$row getOrient]
        set count [$row getSiteCount]
        set gap_left [expr {$origin_x + $first * $site_width}]
        set gap_right [expr {$origin_x + $last * $site_width}]
        foreach cell [$block getInsts] {
            set cell_box [$cell getBBox]
            if {[$cell_box yMin] >= [$box yMin] && [$cell_box yMax] <= [$box yMax]
                    && [$cell_box xMax] > $gap_left && [$cell_box xMin] < $gap_right} {
                if {![string match TAPCELL* [[$cell getMaster] getName]]} {
                    error "[$cell getName] stands in row $name under [$inst getName]"
                }
                odb::dbInst_destroy $cell
            }
        }
        odb::dbRow_destroy $row
        if {$first > 0} {
            odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $first $site_width
        }
        if {$last < $count} {
            odb::dbRow_create $block ${name}_b $site $gap_right $origin_y $orient HORIZONTAL [expr {$count - $last}] \
                $site_width
        }
        incr rows_cut
    }
}
puts "rows cut at macro edges: $rows_cut"

# standard cell grid
# Rails on M1 and M2, straps north-south on M5 and M7 and east-west on M6 and M8, and the block's supply pins on
# the M9 straps. The M5 straps also cross every macro and reach its M4 supply stripes. M8 and M9 carry no signal,
# so their straps are set at twice the density of M7 and spaced for the wide-wire rule.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SA table macros
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid rams -layers {M4 M5}

# delay buffer banks
# A bank is 8.36 um wide, so the core's M5 straps give it one strap of each net, and its 7 mW of static load
# entered the grid through that one strap. Two straps of each net over every bank hold the drop to about 2%.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# no rail in a macro's obstruction
# Both macros' obstructions cover the whole outline on M1 to M3.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M1 M2 M3}} {
                    continue
                }
                if {[$wire xMax] > [$macro xMin] && [$wire xMin] < [$macro xMax]
                        && [$wire yMax] > [$macro yMin] && [$wire yMin] < [$macro yMax]} {
                    error [format "%s %s wire at (%.3f, %.3f) um runs into %s" $net \
                        [[$wire getTechLayer] getName] [expr {[$wire xMin] / double($dbu)}] \
                        [expr {[$wire yMin] / double($dbu)}] [$inst getName]]
                }
            }
        }
    }
}

# every supply pin must reach the grid
foreach net {VDD VSS} {
    set errors $out/power_$net.rpt
    file delete $errors
    check_power_grid -net $net -error_file $errors
    if {[file exists $errors] && [file size $errors] > 0} {
        error "$net has unconnected shapes or supply pins, listed in $errors"
    }
}

write_db $out/2_power.odb
