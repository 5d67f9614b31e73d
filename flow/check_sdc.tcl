source flow/setup.tcl
set mode $::env(SDC_MODE)
read_db $out/$::env(FLOW_STAGE).odb
read_kit_liberty
set_wire_parasitics
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed in shift mode. This check holds the flops' SE pins instead and leaves the clock gates' SE free.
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

check_setup -verbose
report_checks -unconstrained -path_delay max -format end -group_path_count 5
