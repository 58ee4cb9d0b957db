# ============================================================================
# bad_sce.tcl   a placed database with one scan flop's SCE off scan_en
# ============================================================================
# Written by the project as a bad input for scripts/check_floorplan.tcl, which
# must then fail. Reads IN_DB, ties the first scan flop's SCE to the output of
# the first inverter found, and writes OUT_DB.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set flop NULL
set inverter NULL
foreach inst [$block getInsts] {
    if {$flop eq "NULL" && [$inst findITerm SCD] ne "NULL"} {
        set flop $inst
    }
    if {$inverter eq "NULL" && [string match *__inv_* [[$inst getMaster] getName]]} {
        set inverter $inst
    }
}
set sce [$flop findITerm SCE]
$sce disconnect
$sce connect [[$inverter findITerm Y] getNet]
puts "bad_sce: [$flop getName]/SCE now on [[[$inverter findITerm Y] getNet] getName]"
write_db $::env(OUT_DB)
