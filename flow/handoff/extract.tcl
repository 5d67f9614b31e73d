source flow/setup.tcl
set_thread_count 4
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)

read_db $::env(HANDOFF_ODB)

# The kit ships one model in its rules file, so every corner reads model 0 of the rules that it is given.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)

file delete $spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction at $corner gave no parasitics"
}
