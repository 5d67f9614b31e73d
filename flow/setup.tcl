set kit $::env(KIT_DIR)
set out $::env(FLOW_BUILD)
set_thread_count 8
suppress_message STA 1212
suppress_message PPL 70

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

proc read_kit_lef {} {
    foreach lef [read_lines $::kit/lef.txt] {
        read_lef $lef
    }
}

proc read_kit_liberty {} {
    foreach lib [read_lines $::kit/liberty_slow.txt] {
        read_liberty $lib
    }
}

# timing repair sees only the approved list, and never a flop without a scan twin
proc restrict_cells {} {
    foreach cell [read_lines $::kit/dont_use.txt] {
        set_dont_use $cell
    }
    set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
}

proc set_wire_parasitics {} {
    source flow/wire_rc.tcl
    # M8 and M9 carry only supply, and the platform gives them no resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {odb} {
    read_db $odb
    read_kit_liberty
    restrict_cells
    set_wire_parasitics
    read_sdc constraints/func.sdc
}
source flow/mirror.tcl
