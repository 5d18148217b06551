# outline
# four bank rows of 94.5 um (350 cell rows), each as high as a lane and facing it, so that each lane's
# response crosses the top's central channel straight (Floorplan, Node cache). a row holds two data
# macros stacked, 93.96 um on the row grid. the die is 380.16 um high, a multiple of the top's grid of
# 1.728 um by 4.32 um
set bank_height 94.5
set margin 1.08
set keep_out 2.0
set core_height [expr {4 * $bank_height}]
set height [expr {$core_height + 2 * $margin}]

# the width follows from the crossbar, not from the starting utilization. the cut between bank rows 1
# and 2 is crossed by about 2,900 wires (a 512-bit line for each lane from a bank across the cut, the
# 512-bit fill and the requests), on M3 beside the data macros and on M5 over the whole width. at 48%
# the core was 103 um wide, and these wires with about 2,200 of the cells' own overflowed the middle
# rows' vertical tracks by up to a third at global route. the core is widened until both fill at most
# 72% of the tracks, and the starting utilization falls with it (DR15)
set cut_wires 2900
set cell_wires 2200
set track_share 0.72
set data_keep_out [expr {[width_of [lindex [instances_of fakeram7_64x256] 0]] + $keep_out}]
set m5_free 0.94
set per_um [expr {1.0 / 0.036 + $m5_free / 0.048}]
set core_width [expr {(($cut_wires + $cell_wires) / $track_share + $data_keep_out / 0.036) / $per_um}]
set width [snap [expr {$core_width + 2 * $margin}] 1.728]
set utilization [expr {([standard_cell_area] + [macro_area]) / (($width - 2 * $margin) * $core_height)}]
puts [format "outline: %.3f by %.3f um, starting utilization %.1f%%" $width $height [expr {100 * $utilization}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set west $margin
set east [expr {$width - $margin}]
set north [expr {$height - $margin}]

# bank rows, bank 0 to the north, each facing the lane of its number
# both data macros of a bank stand stacked at the east edge with their pins facing west into the bank
# logic, the low half of the line above the high half, so no line bit crosses a macro. the tag macro
# stands in the bank logic, 24 um west of the data macros' pins, and the crossbar takes the west of the
# core
set tags [instances_of fakeram_32x46]
set data [instances_of fakeram7_64x256]
set data_width [width_of [lindex $data 0]]
set data_height [height_of [lindex $data 0]]
set tag_width [width_of [lindex $tags 0]]
set tag_height [height_of [lindex $tags 0]]
set stack_pitch [expr {ceil($data_height / 0.27 - 1e-9) * 0.27}]
# the data macros snap east on the site grid, so that their keep-out reaches the core edge and leaves
# no sliver of row, too narrow for its end caps, east of them
set data_column [expr {ceil(($east - $keep_out - $data_width) / 0.054 - 1e-9) * 0.054}]
set tag_column [expr {$data_column - 24.0 - $tag_width}]

# each macro's bank is the number after "bank" in its instance name, and the data macro named "hi" or
# "high" holds the high half of the line
foreach inst [concat $tags $data] {
    if {![regexp {bank[^0-9]{0,3}([0-3])} [$inst getName] -> bank]} {
        error "macro [$inst getName] names no bank"
    }
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_32x46"} {
        set role tag
    } elseif {[regexp -nocase {(^|[^a-z])(hi|high)([^a-z]|$)} [$inst getName]]} {
        set role high
    } else {
        set role low
    }
    if {[info exists bank_macro($bank,$role)]} {
        error "bank $bank has two $role macros: [$bank_macro($bank,$role) getName] and [$inst getName]"
    }
    set bank_macro($bank,$role) $inst
}
for {set bank 0} {$bank < 4} {incr bank} {
    set row_bottom [expr {$north - ($bank + 1) * $bank_height}]
    set stack_bottom [expr {$row_bottom + ($bank_height - $stack_pitch - $data_height) / 2.0}]
    set tag_bottom [expr {$row_bottom + ($bank_height - $tag_height) / 2.0}]
    place_block $bank_macro($bank,high) $data_column $stack_bottom R0
    place_block $bank_macro($bank,low) $data_column [expr {$stack_bottom + $stack_pitch}] R0
    place_block $bank_macro($bank,tag) $tag_column $tag_bottom R0
}

# pin side of the data macros
# each data macro has 523 pins on M4 along its west edge, on almost every track. a strip of 4 um more
# in front of the pins keeps cells back, so the pins can turn to M3 and M5 there. it stops 0.27 um
# short of the rows' ends, where the end caps stand
set pin_strip 4.0
set strip_east [expr {$data_column - $keep_out - 0.27}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
odb::dbBlockage_create [ord::get_db_block] [expr {round(($strip_east - $pin_strip) * $dbu)}] \
    [expr {round($margin * $dbu)}] [expr {round($strip_east * $dbu)}] [expr {round($north * $dbu)}]

