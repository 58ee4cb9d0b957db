# ============================================================================
# global_route.tcl   global routing, antenna repair and routed estimate
# ============================================================================

# Two sessions (GRT_PHASE): "repair" routes, repairs on the routed estimate
# and writes the repaired placement; "route" routes that placement afresh,
# repairs antennas and writes the guides for detailed routing. Run r15c's
# single session stopped in the second incremental reroute after the
# repair (GRT-0228, a gcell edge usage that went below zero); a second
# full global_route in one session crashes, so the final routing has a
# session of its own.
set phase $::env(GRT_PHASE)
if {$phase ni {repair route}} {
    utl::error FLW 1 "GRT_PHASE must be repair or route, not $phase"
}

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
source [file join [file dirname [info script]] channels.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer met4

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The clock trunks were routed in the stage before and keep their wires
# (route_trunks.tcl). Every other net routes on met1 to met4, leaf clock
# nets included, so met5 carries only the trunks and the supply.
set block [ord::get_db_block]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1

set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    grt::add_net_to_route $net
    incr routed
}
utl::report "Global routing of $routed nets, clock trunks left out"

# Overflow left here stops the stage, since detailed routing on it left
# shorts and antenna nets that later stages could not mend (runs r08 to r12).
source [file join [file dirname [info script]] grid.tcl]
global_route -congestion_iterations 30 -verbose -grid_origin [routing_grid_origin] \
    -congestion_report_file $report_dir/5_1_congestion_$phase.rpt

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------

# Run r07 went from +0.08 ns after the clock trees to -1.27 ns on this
# estimate and -1.208 ns extracted after detailed routing, which left the
# ECO 247 nets to reroute. Slew, capacitance, setup and hold are repaired
# here on the global routes, before detailed routing. The cells that change
# are legalized clear of the macro columns and their nets routed in the
# next session.
#
# Long nets and SRAM inputs. Run r18's final database held signal nets of
# over 1,000 um with no repeater, such as an SRAM write-data net from a
# buf_16 at (2,226, 658) to g_ob[0]'s din0[0] at (2,251, 1,578), 902 um of
# it on met4; sign-off found it over the antenna ratio with 32 diodes piled
# up on it over the antenna and fix rounds, and 51 pins over the slew limit
# at ss_100C_1v60 on such nets (runs/r18_route.rst, section 6). 284 of the
# 460 SRAM data, address and control inputs had their driver more than
# 20 um away (median 224 um), and 485 nets spanned more than 500 um. So,
# before the repair: each SRAM input whose driver is farther than
# sram_input_buffer_distance gets a buffer beside its pin, which takes the
# long wire onto its own input (buf_4, four times the SRAM pin's 0.06 um2 of
# gate area in the LEF's run-time copy) and leaves the SRAM pin a short net;
# and the repair puts repeaters on wires longer than repair_max_wire_length.
# Run r20 set that at 500 um: the resizer then warned that wires under
# 3,160 um lengthen wire delay (RSZ-0065), and in shift mode the path from
# scan_en to scan_out[7], through two of those repeaters among some 25
# buffers across the die, missed its budget by 0.232 ns in sign-off
# (runs/r20_route.rst, section 6). 1,500 um keeps repeaters on the longest
# wires only. (Set here rather than in the settings file, which every stage
# depends on.)
set sram_input_buffer_distance 20.0
set sram_input_buffer_master   sky130_fd_sc_hd__buf_4
set sram_input_buffer_offset   5.0
set repair_max_wire_length     1500.0

# Location beside a macro pin, outside the macro across its nearest face
# (DBU); the legalizer then takes the nearest free sites.
proc beside_macro_pin {iterm offset} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        utl::error FLW 80 "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set to_west  [expr {$x - [$box xMin]}]
    set to_east  [expr {[$box xMax] - $x}]
    set to_south [expr {$y - [$box yMin]}]
    set to_north [expr {[$box yMax] - $y}]
    set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
    if {$nearest == $to_north} {
        set y [expr {[$box yMax] + $offset}]
    } elseif {$nearest == $to_south} {
        set y [expr {[$box yMin] - $offset}]
    } elseif {$nearest == $to_west} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    return [list $x $y]
}

# Buffers at the SRAM inputs whose driver is farther than DISTANCE um
# (Manhattan, pin to pin). Clock pins and tied inputs are left.
proc buffer_far_sram_inputs {distance master offset_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set offset [expr {round($offset_um * $dbu)}]
    set limit [expr {$distance * $dbu}]
    set count 0
    set checked 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            incr checked
            set drivers [lsearch -all -inline -not [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : ""}}] ""]
            if {[llength $drivers] != 1} {
                continue
            }
            set driver [lindex $drivers 0]
            if {[[[$driver getInst] getMaster] getName] eq $::tie_master} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            lassign [$driver getAvgXY] ok_driver driver_x driver_y
            if {!$ok || !$ok_driver} {
                utl::error FLW 81 "[$net getName] has a pin without a shape"
            }
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
                continue
            }
            lassign [beside_macro_pin $iterm $offset] buffer_x buffer_y
            set name sram_input_buffer_$count
            insert_buffer -buffer_cell $master \
                -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            incr count
        }
    }
    utl::report "SRAM inputs buffered beside their pins: $count of $checked, driver farther than $distance um"
    return $count
}

apply_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {$phase eq "repair" && $::env(GRT_REPAIR)} {
    # insert_buffer legalizes each buffer, and stops on a floating-point
    # exception (signal 8, in the legalizer's macro test) until the
    # legalizer has run once in the session; the placement is legal, so
    # this run moves nothing.
    detailed_placement
    buffer_far_sram_inputs $sram_input_buffer_distance $sram_input_buffer_master $sram_input_buffer_offset
    estimate_parasitics -global_routing
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
        -max_wire_length $repair_max_wire_length
    global_route -start_incremental -allow_congestion -grid_origin [routing_grid_origin]
    legalize_clear_of_columns $column_clearance
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    # No buffer removal: this session times the functional constraints, and
    # takes out delay cells that only the shift mode needs. In run r30 it
    # removed hold57146 (4_shift's hold cell from u_async_fifo.storage[5][42]
    # to out_data_q[42], shift hold +0.238 ns on 4_shift's estimate), and
    # sign-off r30s read -0.161 ns there at ff_n40C_1v95 in mode shift.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $setup_passes -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    legalize_clear_of_columns $column_clearance
}
if {$phase eq "repair"} {
    # The cells that the repair changed route in the next session.
    check_placement -verbose
    write_db $::env(OUT_DB)
    exit 0
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Repair after global routing (run r07: three rounds, 2,157 diodes, 5 nets
# left). The trunk rule stays on while the diodes' nets are rerouted: run r07
# took it off and put it back after, and detailed routing then left six trunk
# nets open on guides sized for one width. With -allow_congestion the
# reroute ends (without it, it did not end within half an hour in runs r05
# and r06, working on the overflow left at the SRAM faces). The stage after
# detailed routing (antenna.tcl) only checks.
#
# A trunk is do-not-touch, and the repair stops (ODB-0373) where it would
# give one a diode; the trunk stage routes with the signals any trunk that
# it leaves within the margin. A trunk pin within the margin here stops the
# stage with its name.
source [file join [file dirname [info script]] trunk_wires.tcl]
set trunk_pins [trunk_pins_within_margin $report_dir/5_1_trunk_antenna.rpt $antenna_margin]
if {[llength $trunk_pins]} {
    utl::error FLW 69 "Trunk pins within $antenna_margin% of an antenna ratio, which the antenna repair cannot give a diode: [join $trunk_pins {, }]"
}
if {$grt_antenna_iterations > 0} {
    repair_antennas -iterations $grt_antenna_iterations -ratio_margin $antenna_margin -allow_congestion
}

# Once any net has wires (the trunks), repair_antennas takes the routing for
# detailed routing (GRT-0121) and leaves on every signal net the wires that
# it builds from the global routes for its check. Run r15c's database held
# such wires on 99,257 nets before detailed routing, with vias dropped on
# pins, and detailed routing stopped on 16 pins without an access point
# (DRT-1231), as run r15 had. Those wires are removed here; the trunks keep
# theirs, and the diodes stay.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
}
utl::report "Wires built by the antenna check removed from $removed signal nets"
check_placement -verbose
global_connect

# The trunks keep no guide, so that detailed routing leaves their wires.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net clearGuides
    }
}

# ----------------------------------------------------------------------------
# Routed estimate
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
write_timing_reports 5_1_grt

write_db $::env(OUT_DB)
