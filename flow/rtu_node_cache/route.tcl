# global route
# the platform's quarter of every track is held back for the detailed router. with a crossbar column of
# a quarter of the core, 7,800 tiles overflowed beside the middle banks' west macros (design review,
# DR8); at a tenth none did, but detailed routing then left 5,862 violations after six passes. the
# column is now 40% of the core (floorplan)
set layer_adjustment 0.25
set congestion_iterations 30
