set level $::env(LEVEL)
read_db build/$level/7_place.odb
write_def build/$level/7_place.def
