# ============================================================================
# antenna.tcl   antenna diodes on the routed database, and rerouting
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set_thread_count $route_thread_count

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# The stage runs after detailed routing (5_2_antenna) and after the last fix
# round (5_7_antenna); ANTENNA_TAG names its reports.
set tag [expr {[info exists ::env(ANTENNA_TAG)] ? $::env(ANTENNA_TAG) : "5_2_antenna"}]

# Port buffers take their port's name (fanout.tcl), so a bus port gives names
# with a bracket inside, such as scan_in[7]_port_buffer and scan_in[7]_buffered.
# Written to SPEF, those names are escaped and not found again when it is
# read: in the sign-off run of run r06 the 24 port nets of scan_in and
# in_data[39:32] had no parasitics, and the power and ir checks stopped on
# scan_in\[7\]_port_buffer. They are renamed here, before any extraction, with
# the brackets as underscores (scan_in_7__port_buffer).
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.+)\[([0-9]+)\]_port_buffer$} $name -> base bit]} {
        if {![$inst rename "${base}_${bit}__port_buffer"]} {
            utl::error FLW 41 "cannot rename instance $name"
        }
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(.+)\[([0-9]+)\]_buffered$} $name -> base bit]} {
        if {![$net rename "${base}_${bit}__buffered"]} {
            utl::error FLW 42 "cannot rename net $name"
        }
        incr renamed
    }
}
puts "antenna: $renamed port buffer instances and nets renamed"

# Signals on met1 to met4, the trunks kept, as in detailed routing
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1

# Diodes go in after detailed routing, and the router then mends the nets
# that they touch. In run r06 a first round (429 nets, 2,288 diodes) left
# the router at about 2,300 violations after nine iterations, on a layout
# with overflow at the SRAM faces and trunks that every reroute redrew. With
# global routing free of overflow and the trunks kept, the repair runs in up
# to ANTENNA_ROUNDS rounds, so that the fix stage has little left.
#
# One round is one session of this script: it checks the database that it
# is given (IN_DB), and while a violation is left and ROUND is below
# ANTENNA_ROUNDS, inserts diodes, writes PLACED_DB and exits with 5.
# scripts/antenna_route then routes that database in attempt sessions of
# eco_route.tcl, as the ECO is routed, and starts the next round from the
# routed database. In run r31 detailed routing in the same session as the
# repair stopped on DRT-1231 (u_dash_walker.remaining[0]$_DFFE_PN0P_/RESET_B
# without an access point), a stop that eco_route.tcl answers by rerouting
# the pin's net in a new attempt. Otherwise the script writes the last
# check's report as TAG_final.rpt and the database as OUT_DB.
set round  $::env(ROUND)
set rounds $::env(ANTENNA_ROUNDS)
if {[check_antennas -report_file $report_dir/${tag}_$round.rpt] && $round < $rounds} {
    repair_antennas -ratio_margin $antenna_margin
    check_placement -verbose

    # The repair guides every net, the trunks too (run r17)
    source [file join [file dirname [info script]] trunk_wires.tcl]
    foreach net [trunk_wire_nets] {
        $net clearGuides
    }
    write_db $::env(PLACED_DB)
    exit 5
}
file copy -force $report_dir/${tag}_$round.rpt $report_dir/${tag}_final.rpt

write_db $::env(OUT_DB)
