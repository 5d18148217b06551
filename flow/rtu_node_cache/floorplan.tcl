# outline
# four bank rows, each 49.14 um high (182 cell rows), so that a 46.8 um data macro and its keep-outs fit
# (Floorplan, Node cache), and the die is 198.72 um high. the width follows from the starting utilization
# both are multiples of the top's placement grid of 1.728 um by 4.32 um
set utilization 0.48
set bank_height 49.14
set margin 1.08
set keep_out 1.0
set core_height [expr {4 * $bank_height}]
set height [expr {$core_height + 2 * $margin}]
set needed [expr {([standard_cell_area] + [macro_area]) / $utilization}]
set width [snap [expr {$needed / $core_height + 2 * $margin}] 1.728]
if {[info exists ::env(CACHE_WIDTH)]} {
    set width $::env(CACHE_WIDTH)
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set west $margin
set east [expr {$width - $margin}]
set north [expr {$height - $margin}]

# bank rows, bank 0 to the north, each facing the lane of its number
# the crossbar takes the west 40%. every horizontal cut between bank rows 1 and 2 is crossed by about
# 2,048 response wires (two banks' 512-bit lines going to the two lanes on the other side, each way)
# and the 512 fill wires, on M3 and M5 in the crossbar column. a quarter of the core overflowed 7,700
# global-route tiles there and 35% still 3,558 (Node cache from placement to detailed routing). the
# west data macro faces the crossbar, so that its half of the line is captured on the crossbar side.
# the east macro stands at the east edge and faces west into the bank logic and the tag macro, which
# sit between the two
set tags [instances_of fakeram_32x46]
set data [instances_of fakeram7_64x256]
set data_width [width_of [lindex $data 0]]
set data_height [height_of [lindex $data 0]]
set tag_height [height_of [lindex $tags 0]]
set crossbar_share 0.40
if {[info exists ::env(CROSSBAR_SHARE)]} {
    set crossbar_share $::env(CROSSBAR_SHARE)
}
set west_column [expr {$west + $crossbar_share * ($east - $west)}]
set east_column [expr {$east - $keep_out - $data_width}]
set tag_column [expr {($west_column + $data_width + $east_column) / 2.0}]
# each macro's bank is the number after "bank" in its instance name, and the data macro named "hi" or
# "high", which holds the high half of the line, is the east one
foreach inst [concat $tags $data] {
    if {![regexp {bank[^0-9]{0,3}([0-3])} [$inst getName] -> bank]} {
        error "macro [$inst getName] names no bank"
    }
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_32x46"} {
        set role tag
    } elseif {[regexp -nocase {(^|[^a-z])(hi|high)([^a-z]|$)} [$inst getName]]} {
        set role east
    } else {
        set role west
    }
    if {[info exists bank_macro($bank,$role)]} {
        error "bank $bank has two $role macros: [$bank_macro($bank,$role) getName] and [$inst getName]"
    }
    set bank_macro($bank,$role) $inst
}
for {set bank 0} {$bank < 4} {incr bank} {
    set row_bottom [expr {$north - ($bank + 1) * $bank_height}]
    set data_bottom [expr {$row_bottom + ($bank_height - $data_height) / 2.0}]
    set tag_bottom [expr {$row_bottom + ($bank_height - $tag_height) / 2.0}]
    place_block $bank_macro($bank,west) $west_column $data_bottom R0
    place_block $bank_macro($bank,tag) $tag_column $tag_bottom R0
    place_block $bank_macro($bank,east) $east_column $data_bottom R0
}
