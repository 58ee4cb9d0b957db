# ============================================================================
# bad_trunk_notch.tcl   a trunk's own met5 runs too close, for trunk_wires.tcl
# ============================================================================
# Written by the project as a bad input for trunk_spacing_violations in
# flow/trunk_wires.tcl with the supply straps and notches. Reads IN_DB,
# takes the first trunk with a horizontal met5 shape over 20 um long, and
# gives the same trunk a met5 wire of the default width 1.0 um above it,
# which touches nothing of the net, where the layer's spacing is 1.6 um.
# The notch must be found, and fill_trunk_notches must then fill it so that
# the search finds it no more.

source flow/trunk_wires.tcl
read_db $::env(IN_DB)
set first ""
foreach net [trunk_wire_nets] {
    foreach shape [trunk_layer_shapes [list $net]] {
        lassign $shape layer x0 y0 x1 y1
        if {[$layer getName] eq "met5" && $x1 - $x0 > 20000 && $y1 - $y0 < 4000} {
            set first $net
            break
        }
    }
    if {$first ne ""} {
        break
    }
}
if {$first eq ""} {
    error "bad_trunk_notch: no trunk with a horizontal met5 shape over 20 um"
}
set name [$first getName]
set before [dict exists [trunk_spacing_violations [list $first] 1] [list $name $name]]

set y [expr {$y1 + 1800}]
set encoder [odb::dbWireEncoder]
$encoder append [$first getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$x0 + 2000}] $y
$encoder addPoint [expr {$x1 - 2000}] $y
$encoder end

set pairs [trunk_spacing_violations [list $first] 1]
set after [dict exists $pairs [list $name $name]]
puts "bad_trunk_notch: $name drawn again on met5 1.0 um above itself at y [expr {$y1 / 1000.0}] um"
puts "bad_trunk_notch: notch before $before, after $after"
set filled [fill_trunk_notches $pairs [list $name]]
set left [dict exists [trunk_spacing_violations [list $first] 1] [list $name $name]]
puts "bad_trunk_notch: filled $filled, after the fill $left"
