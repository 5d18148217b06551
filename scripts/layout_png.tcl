set level $::env(LEVEL)
set stage 7_place
if {[info exists ::env(LAYOUT_STAGE)]} {
    set stage $::env(LAYOUT_STAGE)
}
read_db build/$level/$stage.odb
write_def build/$level/picture_$stage.def
