# The database is written as DEF, with its route guides beside it, so that its digest depends on neither the
# date nor the path of the build.
read_db $::env(DIGEST_ODB)
set block [ord::get_db_block]
write_def $::env(DIGEST_DEF)

set handle [open $::env(DIGEST_GUIDES) w]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $handle [format "%s %s %d %d %d %d" [$net getName] [[$guide getLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $handle
