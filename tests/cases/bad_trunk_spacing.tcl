# ============================================================================
# bad_trunk_spacing.tcl   two trunks too close on met5, for trunk_wires.tcl
# ============================================================================
# Written by the project as a bad input for trunk_spacing_violations in
# flow/trunk_wires.tcl, which must then name the pair. Reads IN_DB, takes
# the first trunk with a horizontal met5 shape over 20 um long, and gives
# the next trunk a met5 wire of the default width 1.0 um above it, where
# the layer's spacing is 1.6 um.

source flow/trunk_wires.tcl
read_db $::env(IN_DB)
set trunks [trunk_wire_nets]
set first ""
foreach net $trunks {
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
    error "bad_trunk_spacing: no trunk with a horizontal met5 shape over 20 um"
}
set second [lindex $trunks [expr {([lsearch $trunks $first] + 1) % [llength $trunks]}]]

# Default met5 width 1.6 um: the centre line 1.8 um above the shape's top
# edge leaves 1.0 um between the two
set y [expr {$y1 + 1800}]
set encoder [odb::dbWireEncoder]
$encoder append [$second getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$x0 + 2000}] $y
$encoder addPoint [expr {$x1 - 2000}] $y
$encoder end
puts "bad_trunk_spacing: [$second getName] drawn on met5 1.0 um above [$first getName] at y [expr {$y1 / 1000.0}] um"

set pairs [trunk_spacing_violations [list $first $second]]
puts "bad_trunk_spacing: [dict size $pairs] pairs"
dict for {pair where} $pairs {
    puts "bad_trunk_spacing: pair $pair $where"
}
