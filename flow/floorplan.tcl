source flow/setup.tcl
read_kit_lef
read_kit_liberty
read_verilog $out/1_synth.v
link_design daqing_prs
restrict_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_and_macro_area {} {
    global block dbu
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

set synthesized_area [lindex [cell_and_macro_area] 0]

# scan flops
# Every DFFHQN becomes the SDFH of its drive and Vt. The kit's scan flops have only QN and keep D, CLK and QN, so
# the flop keeps its name and nets. SI is left open until the chains are stitched after global placement.
set scan_en_net [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan flops swapped: $swapped"

# outline
# The outline is fixed at the RTL freeze, so that a new synthesis cannot move it. Its derivation is kept in the
# floorplan section of the plan. Margin and core height are multiples of 2.16 um, where rows (0.27 um) meet M4
# tracks (0.048 um), so that place_macro keeps the SA row on its tracks and flush with the north edge.
lassign [cell_and_macro_area] cell_area macro_area
set margin 2.16
set site_width 0.054
set row_height 0.270
set core_width 170.154
set core_height 222.480
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "synthesized cell area %.1f um2, after scan swap %.1f um2, macros %.1f um2" \
    $synthesized_area $cell_area $macro_area]
puts [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by master and hierarchical name
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc master_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set ways [find_macros fakeram_256x128 {u_sa_table\W+u_way(\d)\W+u_macro$}]
set outer [find_macros fakeregfile_64x64 {u_outer_buffer\W+u_bank(\d)\W+u_macro$}]
set inner [find_macros fakeregfile_64x64 {u_inner_buffer\W+u_bank(\d)\W+u_macro$}]
if {[dict size $ways] != 4 || [dict size $outer] != 5 || [dict size $inner] != 5} {
    error "expected 4 SA ways and 5 banks in each delay buffer, found [dict size $ways],\
        [dict size $outer] and [dict size $inner]"
}
lassign [master_size [dict get $ways 0]] ram_width ram_height
lassign [master_size [dict get $outer 0]] regfile_width regfile_height
# banks stack at the next M4 track above their height
set regfile_pitch [expr {ceil($regfile_height / 0.048) * 0.048}]
set channel 15.12
set clearance 15.12

# SA table
# Two facing pairs, flush with the north edge and centered. fakeram pins lie on the left edge, so the mirrored
# ways 0 and 2 face east into channels A and B, and the unmirrored ways 1 and 3 face west into them.
set row_width [expr {4 * $ram_width + 2 * $channel}]
set x [expr {$core_left + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set sa_bottom [expr {$core_top - $ram_height}]
set sa_left $x
place_at [dict get $ways 0] $x $sa_bottom MY
set x [expr {$x + $ram_width + $channel}]
place_at [dict get $ways 1] $x $sa_bottom R0
set x [expr {$x + $ram_width}]
place_at [dict get $ways 2] $x $sa_bottom MY
set x [expr {$x + $ram_width + $channel}]
place_at [dict get $ways 3] $x $sa_bottom R0
set sa_right [expr {$x + $ram_width}]

# delay buffer blocks
# Three mirrored banks stacked on the west and two unmirrored on the east, facing each other across a channel.
proc place_buffer_block {banks left top} {
    global regfile_width regfile_pitch channel
    set top [expr {floor($top / 0.048) * 0.048 + 0.032}]
    foreach bank {0 1 2} {
        place_at [dict get $banks $bank] $left [expr {$top - ($bank + 1) * $regfile_pitch}] MY
    }
    set east [expr {$left + $regfile_width + $channel}]
    foreach bank {3 4} {
        place_at [dict get $banks $bank] $east [expr {$top - ($bank - 2) * $regfile_pitch}] R0
    }
}

set block_width [expr {2 * $regfile_width + $channel}]
set block_height [expr {3 * $regfile_pitch}]
set third [expr {$core_width / 3}]

# transit bands
# Both stages of the 1,024-bit bus sit in the middle third, stage 1 just south of the SA row and stage 2 about
# 20 um above the south edge. The flops are placed here in bit order, in columns under their pins, so that bit i
# of both stages and of tr_out lies under bit i of tr_in. They stay fixed through global placement, which
# diverges on a region this small, and the placement stage then holds them in regions over these bands.
proc transit_flops {stage} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_transit\\W+stage${stage}\\W+(\\d+)\\W" [$inst getName] -> bit]
                && [[$inst getMaster] isSequential]} {
            dict set found $bit $inst
        }
    }
    return $found
}

proc row_orientation {y} {
    global dbu
    foreach row [[ord::get_db_block] getRows] {
        if {abs([[$row getBBox] yMin] - round($y * $dbu)) < 2} {
            return [$row getOrient]
        }
    }
    error "no row at y = $y um"
}

# tap cells by row, as {left right} in um
proc taps_by_row {} {
    global dbu
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend found [$box yMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    return $found
}

proc place_band {name flops left bottom right rows} {
    global dbu row_height site_width
    set taps [taps_by_row]
    set width [expr {[[[dict get $flops 0] getMaster] getWidth] / double($dbu)}]
    set columns [expr {int(ceil([dict size $flops] / double($rows)))}]
    set pitch [expr {($right - $left) / $columns}]
    if {$pitch < $width} {
        error "$name needs [expr {$columns * $width}] um for $columns columns of flops, and has [expr {$right - $left}]"
    }
    dict for {bit inst} $flops {
        set column [expr {$bit / $rows}]
        set row [expr {$column % 2 ? $rows - 1 - $bit % $rows : $bit % $rows}]
        set x [expr {$left + round((($column + 0.5) * $pitch - $width / 2) / $site_width) * $site_width}]
        set y [expr {$bottom + $row * $row_height}]
        # a flop that would cover a tap moves to its nearer side
        set row_taps [expr {[dict exists $taps [expr {round($y * $dbu)}]] ? [dict get $taps [expr {round($y * $dbu)}]] : {}}]
        foreach tap [lsort -real -index 0 $row_taps] {
            lassign $tap tap_left tap_right
            if {$x < $tap_right && $x + $width > $tap_left} {
                set x [expr {$tap_right - $x < $x + $width - $tap_left ? $tap_right : $tap_left - $width}]
            }
        }
        $inst setOrient [row_orientation $y]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    puts [format "%s: %d flops in %d columns of %d rows, %.2f %.2f %.2f %.2f" $name [dict size $flops] \
        $columns $rows $left $bottom $right [expr {$bottom + $rows * $row_height}]]
}

set band_left [expr {$core_left + round($third / $site_width) * $site_width}]
set band_right [expr {$core_left + round(2 * $third / $site_width) * $site_width}]
set stage1 [transit_flops 1]
set stage2 [transit_flops 2]
if {[dict size $stage1] != 512 || [dict size $stage2] != 512} {
    error "expected 512 flops in each transit stage, found [dict size $stage1] and [dict size $stage2]"
}
# about 45% of each band is flops, which leaves room for the inverters beside them
set band_rows 20
set band1_top [expr {floor(($sa_bottom - 1.08 - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set band1_bottom [expr {$band1_top - $band_rows * $row_height}]
set band2_bottom [expr {$core_bottom + round(20 / $row_height) * $row_height}]
set band2_top [expr {$band2_bottom + $band_rows * $row_height}]

# outer delay buffer under the stage 1 band, in the middle third
set outer_left [expr {$core_left + round(($core_width - $block_width) / 2 / $site_width) * $site_width}]
set outer_top [expr {min($band1_bottom - 2.16, $sa_bottom - $clearance)}]
if {$outer_top - $block_height < $band2_top + 2.16} {
    error [format "the outer delay buffer (bottom %.2f) does not clear the stage 2 band (top %.2f)" \
        [expr {$outer_top - $block_height}] $band2_top]
}
place_buffer_block $outer $outer_left $outer_top

# inner delay buffer in the south-east
# It keeps the clearance from the outer block and from the east and south edges, centered in the room left over.
set outer_right [expr {$outer_left + $block_width}]
set room [expr {$core_right - $clearance - $block_width - ($outer_right + $clearance)}]
if {$room < 0} {
    error [format "the inner delay buffer lacks %.2f um between the outer block and the east edge" [expr {-$room}]]
}
set inner_left [expr {$outer_right + $clearance + floor($room / 2 / $site_width) * $site_width}]
set inner_top [expr {$core_bottom + 2 * $clearance + $block_height}]
place_buffer_block $inner $inner_left $inner_top

# pins
# Pins are placed in bit order along each interface, on M4 at the east and west edges and M5 at the north and
# south edges. Pins in one slot list share a pitch, so that tr_out bit i lies under tr_in bit i.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_edge {pins edge from to} {
    global die_width die_height
    set count [llength $pins]
    set pitch [expr {($to - $from) / $count}]
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        incr index
        if {$pin eq ""} {
            continue
        }
        switch $edge {
            north { set location [list $along $die_height]; set size {0.024 0.288} }
            south { set location [list $along 0]; set size {0.024 0.288} }
            east { set location [list $die_width $along]; set size {0.288 0.024} }
            west { set location [list 0 $along]; set size {0.288 0.024} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

proc stream_pins {prefix extra} {
    set pins [list ${prefix}_valid ${prefix}_sop ${prefix}_eop {*}[bus ${prefix}_bytes 6] ${prefix}_err]
    lappend pins {*}[bus ${prefix}_data 256] {*}$extra
    return $pins
}

set third_die [expr {$die_width / 3}]

set mac [stream_pins mac {}]
place_edge [lreverse $mac] west $core_bottom $core_top

set cry [stream_pins cry [concat [bus cry_auth_mask 32] [bus cry_dec_mask 32] [bus cry_icv_mask 32] cry_hit \
    [bus cry_kind 2] [bus cry_sa_index 16] [bus cry_cipher 4] [bus cry_exception 4]]]
set pt [stream_pins pt [concat [bus pt_kind 2] [bus pt_proto 8] pt_decrypted [bus pt_sa_index 16]]]
set east_middle [expr {$core_bottom + $core_height / 2}]
place_edge [lreverse $cry] east $east_middle $core_top
place_edge [lreverse $pt] east $core_bottom $east_middle

set axi [list axi_awvalid {*}[bus axi_awaddr 16] axi_awready axi_wvalid {*}[bus axi_wdata 32] {*}[bus axi_wstrb 4] \
    axi_wready axi_bvalid {*}[bus axi_bresp 2] axi_bready axi_arvalid {*}[bus axi_araddr 16] axi_arready axi_rvalid \
    {*}[bus axi_rdata 32] {*}[bus axi_rresp 2] axi_rready]
place_edge $axi north $core_left $third_die

# clk_transit takes the middle slot of the transit bus, and tr_out leaves that slot empty
set transit_in [concat [bus tr_in 256] clk_transit [lrange [bus tr_in 512] 256 end]]
set transit_out [concat [bus tr_out 256] {""} [lrange [bus tr_out 512] 256 end]]
place_edge $transit_in north $third_die [expr {2 * $third_die}]
place_edge $transit_out south $third_die [expr {2 * $third_die}]

place_edge {clk_core clk_axi rst_core_n rst_axi_n} north [expr {2 * $third_die}] [expr {$die_width - $margin}]

set scan [list scan_en]
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend scan scan_in\[$chain\] scan_out\[$chain\]
}
place_edge $scan south $core_left $third_die

set cls [stream_pins cls [concat [bus cls_l3_kind 2] [bus cls_l3_offset 6] [bus cls_l4_kind 2] [bus cls_l4_offset 6] \
    [bus cls_proto 8] [bus cls_src_port 16] [bus cls_dst_port 16] [bus cls_sa_index 16] cls_decrypted \
    [bus cls_exception 4]]]
place_edge $cls south [expr {2 * $third_die}] $core_right

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pin [$bterm getName] was not placed"
    }
}

# taps
# Rows run right up to the macros. A halo would shorten the rows in the 15 um channels below 14 um, and
# such rows get no taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0 -halo_width_y 0

# The transit flops go in after the taps, which tapcell would otherwise leave out under them.
place_band transit_stage1 $stage1 $band_left $band1_bottom $band_right $band_rows
place_band transit_stage2 $stage2 $band_left $band2_bottom $band_right $band_rows

# macro keep-outs
# The macros' signal pins are 24 nm squares on M4 at the very edge, and the M4 obstruction starts 0.1 um inside.
# Each pin leaves on an M4 stub to its own M5 track, so a band of 3 um along the pin edge is kept free of cells,
# repair buffers included, for about 60 M5 tracks of fan-out. The other edges keep 1 um, since a cell pin that
# reaches M4 there runs into the obstruction. In route-3 all four router markers lay at such edges.
# A blockage over a tap or an end cap fails the placement check, so each keep-out is laid row by row in the
# gaps between the fixed cells.
set pin_keepout 3.0
set edge_keepout 1.0
set fixed_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set keepouts 0
foreach inst [concat [dict values $ways] [dict values $outer] [dict values $inner]] {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set west [expr {$pins_east ? $edge_keepout : $pin_keepout}]
    set east [expr {$pins_east ? $pin_keepout : $edge_keepout}]
    set left [expr {[$box xMin] - round($west * $dbu)}]
    set right [expr {[$box xMax] + round($east * $dbu)}]
    set bottom [expr {[$box yMin] - round($edge_keepout * $dbu)}]
    set top [expr {[$box yMax] + round($edge_keepout * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $top || [$row_box yMax] <= $bottom
                || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
            continue
        }
        set from [expr {max($left, [$row_box xMin])}]
        set to [expr {min($right, [$row_box xMax])}]
        set cells [expr {[dict exists $fixed_by_row [$row_box yMin]] ? [dict get $fixed_by_row [$row_box yMin]] : {}}]
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell cell_left cell_right
            if {$cell_right <= $from || $cell_left >= $to} {
                continue
            }
            if {$cell_left > $from} {
                odb::dbBlockage_create $block $from [$row_box yMin] $cell_left [$row_box yMax]
                incr keepouts
            }
            set from [expr {max($from, $cell_right)}]
        }
        if {$to > $from} {
            odb::dbBlockage_create $block $from [$row_box yMin] $to [$row_box yMax]
            incr keepouts
        }
    }
}
puts "macro keep-outs: $keepouts blockages"

write_db $out/2_floorplan.odb
