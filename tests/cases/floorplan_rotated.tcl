# way 1 of the SA table turned by 90 degrees in a copy of the placed layout
read_db $::env(CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_sa_table\W+u_way1\W+u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUT)
