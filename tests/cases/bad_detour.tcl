# ============================================================================
# bad_detour.tcl   a two-pin net given a long detour, for report_detours.tcl
# ============================================================================
# Written by the project as a bad input for scripts/report_detours.tcl.
# Reads IN_DB, takes the first routed two-pin signal net without a
# non-default rule, adds a 750 um met2 path running north from its first
# pin to its wire, and writes OUT_DB.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set chosen ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set chosen $net
        break
    }
}
if {$chosen eq ""} {
    error "bad_detour: no routed two-pin signal net"
}
set iterm [lindex [$chosen getITerms] 0]
lassign [$iterm getAvgXY] ok x y
set dbu [$block getDbUnitsPerMicron]
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 750 * $dbu}]
$encoder end
puts "bad_detour: [$chosen getName] given 750 um of met2 from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
write_db $::env(OUT_DB)
