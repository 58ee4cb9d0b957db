# ============================================================================
# report_detours.tcl   signal nets whose route runs far longer than their span
# ============================================================================
#
# usage: env CHECK_DB=DB [CHECK_REPORT=FILE] [DETOUR_RATIO=3] [DETOUR_MIN=300]
#            openroad -no_init -exit scripts/report_detours.tcl
#
# A net of at most DETOUR_PINS pins (8, antenna diodes not counted, since
# run r26's detour carried seven) is a detour when its routed length
# is more than DETOUR_RATIO times the half perimeter of its pins' box and
# longer than that half perimeter by more than DETOUR_MIN um. Nets of more
# pins are left out, since the half perimeter understates their tree (on
# run r22's final database three nets of 62 to 73 pins read 3.1 to 3.9
# times it). Supply nets and the clock trunks (nets with a non-default
# rule) are left out too. In run r22 the third fix round's split
# buffer drove a net routed about 2.1 mm for a 370 um span, and its load
# read 1.303 ns of slew in sign-off. The script fails when it finds a
# detour, or when the database has no routed signal net.

set db_file $::env(CHECK_DB)
set ratio   [expr {[info exists ::env(DETOUR_RATIO)] ? $::env(DETOUR_RATIO) : 3.0}]
set excess  [expr {[info exists ::env(DETOUR_MIN)] ? $::env(DETOUR_MIN) : 300.0}]
set max_pins [expr {[info exists ::env(DETOUR_PINS)] ? $::env(DETOUR_PINS) : 8}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set iterator [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set piece    [odb::dbWirePathShape]
set routed 0
set detours {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    # Length of the wire's segments, each less its two half-width ends
    set length 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {![$shape isVia]} {
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                incr length [expr {max($dx, $dy) - min($dx, $dy)}]
            }
        }
    }
    set xs {}
    set ys {}
    set pins 0
    foreach iterm [$net getITerms] {
        if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            incr pins
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        incr pins
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2 || $pins > $max_pins} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set um [expr {double($length) / $dbu}]
    if {$um > $ratio * $span && $um - $span > $excess} {
        lappend detours [list [$net getName] $um $span $pins]
    }
}

set lines {}
lappend lines "detour report on $db_file (nets of at most $max_pins pins routed over $ratio times the pins' half perimeter and $excess um beyond it)"
lappend lines [format "routed signal nets %d, detours %d" $routed [llength $detours]]
foreach item [lsort -real -decreasing -index 1 $detours] {
    lassign $item name um span pins
    lappend lines [format "  %-60s routed %8.1f um  span %7.1f um  pins %d" $name $um $span $pins]
}
foreach line $lines {
    puts $line
}
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle [join $lines "\n"]
    close $handle
}
if {$routed == 0} {
    puts "report_detours: FAIL (no routed signal net)"
    exit 1
}
if {[llength $detours]} {
    puts "report_detours: FAIL ([llength $detours] detours)"
    exit 1
}
puts "report_detours: PASS"
