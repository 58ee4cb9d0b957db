# ============================================================================
# bad_trunk_wire.tcl   a trunk wire with a branch, for trunk_wires.tcl
# ============================================================================
# Written by the project as a bad input for flow/trunk_wires.tcl, which must
# then stop. Reads IN_DB, gives the first routed trunk a wire with a junction
# (a branch opcode that the script does not read), and writes it FIXED.

source flow/trunk_wires.tcl
read_db $::env(IN_DB)
set net [lindex [trunk_wire_nets] 0]
set wire [$net getWire]
set layer [[ord::get_db_tech] findLayer met4]
set box [[lindex [$net getITerms] 0] getBBox]
set x [$box xMin]
set y [$box yMin]

set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set junction [$encoder addPoint $x $y]
$encoder addPoint [expr {$x + 2000}] $y
$encoder newPath $junction ROUTED
$encoder addPoint $x [expr {$y + 2000}]
$encoder end
puts "bad_trunk_wire: [$net getName] has a branch at ($x, $y)"

set_trunk_wire_type [list $net] FIXED
