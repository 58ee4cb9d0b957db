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
# global routing free of overflow and the trunks kept, the repair runs here
# in up to three rounds, so that the fix stage has little left.
source [file join [file dirname [info script]] trunk_wires.tcl]
set trunks [trunk_wire_nets]
set antenna_iterations 3
set round 0
while {[check_antennas -report_file $report_dir/${tag}_$round.rpt] && $round < $antenna_iterations} {
    incr round
    repair_antennas -ratio_margin $antenna_margin
    check_placement -verbose

    # The repair guides every net, the trunks too (run r17)
    foreach net $trunks {
        $net clearGuides
    }
    set_trunk_wire_type $trunks FIXED
    detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
        -output_drc $report_dir/${tag}_drc_$round.rpt
    set_trunk_wire_type $trunks ROUTED
}
check_antennas -report_file $report_dir/${tag}_final.rpt

write_db $::env(OUT_DB)
