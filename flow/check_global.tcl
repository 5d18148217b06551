source flow/openroad.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "CHECK FAIL: $message"
}

read_libraries SS
read_db $build/5_global.odb

# every constraint matches something
utl::redirectStringBegin
read_constraints
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
        fail "constraints: $line"
    }
}

# every endpoint constrained, every register clocked, no loop
set unchecked [with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}]
if {[string trim $report] ne ""} {
    fail "timing setup:\n$report"
}

# macros legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [block_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# supplies connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# the grid is checked with the fixed instances alone (macros and taps), since the cells are not yet on rows
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] problems in $level after global placement"
    exit 1
}
puts "CHECK PASS: $level after global placement"
