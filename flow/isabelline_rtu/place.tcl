# global placement
set density 0.60
set padding 1

# repair
set slew_margin 20
set cap_margin 20
set setup_margin 0
