# global route
# a fifth of every track is held back for the detailed router. with a crossbar column of a quarter of
# the core and the platform's quarter held back, 7,800 tiles overflowed beside the middle banks' west
# macros (design review, DR8); at a tenth none did, but detailed routing then left 5,862 violations
# after six passes. with the column at 40% of the core, a quarter left 626 tiles and -382 ps before
# repair, where detours lengthened the crossbar's wires, and a fifth 135 tiles and -46 ps. ten
# iterations take a fifth of the time of thirty
set layer_adjustment 0.20
set congestion_iterations 10
