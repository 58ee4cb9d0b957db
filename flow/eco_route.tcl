# ============================================================================
# eco_route.tcl   detailed routing of the ECO's changes, one attempt a session
# ============================================================================
#
# Serves the ECO stage (eco.tcl) and the fix stage after it (fix.tcl); the
# stage's name (ROUTE_TAG, 5_3_eco by default) prefixes its reports.

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set_thread_count $route_thread_count

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set attempt $::env(ATTEMPT)
set reroute_file $::env(REROUTE_FILE)
set tag [expr {[info exists ::env(ROUTE_TAG)] ? $::env(ROUTE_TAG) : "5_3_eco"}]

# The router can stop with DRT-1231 (a pin without an access point) on a cell
# that the repair did not touch (run r06: u_window_writer.g_entry[1].value[0]
# $_DFFE_PN0P_/RESET_B, whose neighbours were all unchanged). A second
# attempt in the same session went from 1,430 to 34,222 violations within
# its first iteration, so each attempt is a session of its own, started from
# the repaired database: the nets of the pins that earlier attempts named
# lose their wires, and the router runs again. The stage fails after
# eco_route_attempts attempts, or on any other error.
set reroute {}
if {[file exists $reroute_file]} {
    set handle [open $reroute_file]
    set reroute [split [string trim [read $handle]] "\n"]
    close $handle
}
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name from $reroute_file is not in the block"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "eco_route: trunk net $name has a pin without an access point; no stage after the trunk routing routes a trunk"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route: attempt $attempt, [llength $reroute] nets named by earlier attempts lose their wires"

# Signals on met1 to met4; the trunks keep their wires (trunk_wires.tcl).
# Until run r12 every trunk lost its wires here and was routed afresh, after
# run r08's ECO left six trunks open; each round then took 19 to 37 minutes
# and could bring back a violation cleared before.
source [file join [file dirname [info script]] trunk_wires.tcl]
set trunks [trunk_wire_nets]
set_trunk_wire_type $trunks FIXED
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer

# tee runs its command as a list, without substitution.
set log $report_dir/${tag}_route_$attempt.log
set command [list detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
    -output_drc $report_dir/${tag}_drc.rpt]
if {[catch {tee -file $log $command} message]} {
    if {![string match *DRT-1231* $message]} {
        error "eco_route: attempt $attempt: $message"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set names {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_route: DRT-1231 names pin $pin, which has no net in the block"
        }
        lappend names [[$iterm getNet] getName]
    }
    set new [lsort -unique [concat $reroute $names]]
    if {[llength $new] == [llength $reroute]} {
        error "eco_route: attempt $attempt stopped on DRT-1231 with no new net to reroute"
    }
    if {$attempt >= $eco_route_attempts} {
        error "eco_route: attempt $attempt stopped on DRT-1231; no attempts left"
    }
    set handle [open $reroute_file w]
    puts $handle [join $new "\n"]
    close $handle
    puts "eco_route: attempt $attempt stopped on DRT-1231 on [join $names]; the next attempt reroutes them"
    exit 3
}
set_trunk_wire_type $trunks ROUTED
global_connect

write_db $::env(OUT_DB)
