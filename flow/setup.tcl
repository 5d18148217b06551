set level $::env(LEVEL)
set build build/$level
# a scratch build folder for trial runs
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
file mkdir $build

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7

# kit views
# the first threshold flavour gives the flops, tie cells and clock buffers
set flavours {L R SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

proc kit_libs {corner} {
    global platform flavours
    set files {}
    foreach flavour $flavours {
        foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# DFFHQx4 has no scan twin, and SDF cells come in only at scan insertion
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# macros each level holds, found again by query in the layout
set macros {}
set partitions {}
set global_args {}
set flatten 1

# a level whose flow constraints hold the test ports by case analysis gets the case back after each
# repair_design, which leaves nets under a case alone
set test_ports_held 1
# clock wires are estimated on M5, where the partitions' trees run, unless the level names another
# layer. the platform's default is a resistance of 51 ohm/um, M5 has 19
set clock_wire_layer M5
source flow/$level/setup.tcl

set macro_lefs {}
set macro_libs {}
foreach name $macros {
    lappend macro_lefs $platform/lef/$name.lef
    lappend macro_libs $platform/lib/NLDM/$name.lib
}
