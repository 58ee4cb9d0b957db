# ============================================================================
# fix.tcl   electrical limits, antenna diodes and the router's leftovers on
#           the ECO's routed database
# ============================================================================
#
# The ECO (eco.tcl) repairs timing and sizes drivers on the extraction of the
# database before it, and its router then changes the wires that it touched.
# In run r09's sign-off three things were left that only the ECO's own routed
# result shows: one slew miss that arose after its sizing, two SRAM read-data
# outputs over their capacitance limit (SRAM drivers cannot be sized), 121
# nets over the antenna ratio (the router leaves them; repair after global
# routing cannot see its wires), and the router's last violations. This stage
# reads the extraction of the routed database before it and mends those:
#   1. repair_antennas puts diodes on the nets over the antenna ratio, judged
#      on the routed wires; an SRAM input over the ratio gets a buffer beside
#      its pin as well, since one diode did not bring such a pin under the
#      ratio in run r10 (28 of its 40 antenna nets); the driver of a net
#      that got four diodes or more gets a stronger size;
#   2. SRAM inputs within eco_slew_margin percent of their slew limit get a
#      buffer beside the pin; drivers of the other pins within
#      eco_slew_margin or eco_cap_margin percent of their limit get a
#      stronger size of their own cell, or a buffer beside them where the
#      cell has no stronger size; SRAM outputs within eco_cap_margin of
#      their limit get a buffer beside the pin;
#   3. setup is repaired to a margin, and hold where it misses, with the
#      diodes, buffers and sizes of 1 and 2 in place (in run r10, whose fix
#      stage repaired no timing, one path lost 0.25 ns to them and to the
#      reroute: +0.149 ns in run r09s, -0.098 ns in run r10s); new hold
#      cells move to the centre of their loads;
#   4. the signal nets that the ECO's router left in a violation lose their
#      wires.
# The stage runs twice: the second round (5_5_fix) reads the extraction of
# the first round's routed database, so that it judges the wires that the
# first round's router drew (run r11, which ran one round, ended with 16
# antenna nets and 16 slew pins that the rerouted wires made, and one short
# that its router left).
# Unchanged cells are locked while the new and resized ones are legalized,
# the nets of those cells lose their wires, and detailed routing follows in
# sessions of its own (eco_route.tcl), as in the ECO, with one more routing
# round when the router ends with violations (scripts/fix_route; run r11's
# short went in such a round in a scratch trial). Clock drivers are not
# sized; the diodes and the buffers at SRAM clock pins are the only changes
# on clock nets, and the timing repair sees them.

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# The stage runs twice (5_4_fix on the ECO's database, 5_5_fix on the first
# round's): FIX_TAG prefixes the reports, and the new cells' names begin
# with FIX_PREFIX, so that the second round's names do not meet the first's.
set fix_tag    [expr {[info exists ::env(FIX_TAG)] ? $::env(FIX_TAG) : "5_4_fix"}]
set fix_prefix [expr {[info exists ::env(FIX_PREFIX)] ? $::env(FIX_PREFIX) : "fix"}]

read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF_FAST)

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "fix: before, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators > $report_dir/${fix_tag}_electrical_before.rpt

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places $block]

# Standard-cell drivers of the named pins get the next drive strength of
# their own cell that is at least twice as strong (or the strongest there
# is). Drivers on clock nets, and drivers that are not standard cells, are
# skipped here.
proc violator_drivers {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "fix: pin $name of $report not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] [get_full_name $net]
        }
    }
    return $drivers
}

proc stronger_cell {master} {
    if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $master -> family size]} {
        return ""
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        if {[regexp "^${family}_(\\d+)\$" [get_property $cell name] -> candidate] && $candidate > $size} {
            lappend sizes $candidate
        }
    }
    set best ""
    foreach candidate [lsort -integer -unique $sizes] {
        set best ${family}_$candidate
        if {$candidate >= 2 * $size} {
            break
        }
    }
    return $best
}

source [file join [file dirname [info script]] grid.tcl]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
global_route -start_incremental -allow_congestion -grid_origin [routing_grid_origin]

# ----------------------------------------------------------------------------
# 1. Antenna diodes on the routed wires, and buffers at SRAM inputs
# ----------------------------------------------------------------------------

check_antennas -report_file $report_dir/${fix_tag}_antenna_before.rpt
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1
repair_antennas -ratio_margin $antenna_margin
set diodes 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match *diode* [[$inst getMaster] getName]]} {
        incr diodes
    }
}
puts "fix: $diodes diodes"

# Drivers of nets that got fix_diode_net_count diodes or more get a stronger
# size of their own cell. Such a net is routed again to reach its diodes, and
# this session cannot see the new wire: in run r11 the net _097340_, with
# nine of this stage's diodes, read 0.7765 ns at ss_100C_1v60 in sign-off,
# though it was not within the margin of its slew limit before the repair.
# Clock nets, and drivers that are not standard cells, are left.
set fix_diode_net_count 4
set diode_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match *diode* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict incr diode_nets [$net getName]
        }
    }
}
set diode_sized 0
dict for {net_name count} $diode_nets {
    if {$count < $fix_diode_net_count} {
        continue
    }
    set net [$block findNet $net_name]
    if {[$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set master [[$inst getMaster] getName]
        set stronger [stronger_cell $master]
        if {$stronger eq ""} {
            puts "fix: not sized: [$inst getName] on $net_name with $count diodes ($master has no stronger size)"
            continue
        }
        replace_cell [get_cells [$inst getName]] $stronger
        puts "fix: [$inst getName] $master -> $stronger, $count diodes on $net_name"
        incr diode_sized
    }
}
puts "fix: $diode_sized drivers of nets with $fix_diode_net_count diodes or more resized"

# A buffer (or a new cell of any kind) goes beside a macro pin, outside the
# macro across its nearest face; the legalizer then places it on the
# nearest free sites. Returns the location in database units.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer_offset 5.0
proc beside_macro_pin {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "fix: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set to_west  [expr {$x - [$box xMin]}]
    set to_east  [expr {[$box xMax] - $x}]
    set to_south [expr {$y - [$box yMin]}]
    set to_north [expr {[$box yMax] - $y}]
    set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
    set offset [expr {round($::macro_buffer_offset * $::dbu)}]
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

# The SRAM LEF's copy gives each input pin 0.06 um2 of gate area, so the
# wire that reaches such a pin may be short: in run r10 the met4 wire at
# u_vb0.u_macro/din0[4] had 1.5 times the side-area ratio that a diode
# allows, and the worst (g_ob[2] din0[31]) 3.4 times. A buffer 5 um from the
# pin takes the long wire onto its own input (buf_4, 0.2475 um2, four times
# the area), and leaves the SRAM pin a short net. The pins are read from the
# check's report above; the diodes that the repair put on the same nets
# stay, on the buffer's input net.
proc sram_antenna_pins {report block} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set pins {}
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Net:\s} $line]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
            set pin ""
            set lib_master [[ord::get_db] findMaster $master]
            if {$lib_master eq "NULL"} {
                error "fix: master $master of pin $name in $report not found"
            }
            if {[$lib_master isBlock]} {
                set pin $name
            }
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            dict set pins $pin 1
            set pin ""
        }
    }
    return [dict keys $pins]
}
# A clock pin (clk0, clk1) gets a clock buffer of the same strength, which
# moves the SRAM's clock arrival by one buffer's delay; the timing repair
# below sees it.
set sram_input_buffer_master sky130_fd_sc_hd__buf_4
set sram_clock_buffer_master sky130_fd_sc_hd__clkbuf_4
set input_buffered {}
proc buffer_sram_input {pin_name reason} {
    if {[dict exists $::input_buffered $pin_name]} {
        return
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "fix: SRAM pin $pin_name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal]} {
        return
    }
    set master $::sram_input_buffer_master
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set master $::sram_clock_buffer_master
    }
    lassign [beside_macro_pin $iterm] x y
    set name ${::fix_prefix}_sram_input_buffer_[dict size $::input_buffered]
    insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name $name -net_name ${name}_net
    puts [format "fix: %s %s, %s %s at (%.2f, %.2f)" $pin_name $reason $master $name \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    dict set ::input_buffered $pin_name $name
}
foreach pin_name [sram_antenna_pins $report_dir/${fix_tag}_antenna_before.rpt $block] {
    buffer_sram_input $pin_name "over the antenna ratio"
}
puts "fix: [dict size $input_buffered] SRAM inputs buffered for the antenna ratio"

# A standard-cell input over the ratio gets the next stronger size of its
# own cell, whose larger gate area lowers the ratio, besides the diode that
# the repair gives it. A diode helps only on the layers that reach it: run
# r20's sign-off found place28976/A (buf_2) at 502.81 against 400 on a met1
# wire, with the diodes of three fix rounds reached through met2 only, as
# run r12s found ab0_rdata[21] (runs/r20_route.rst, section 6).
proc cell_antenna_pins {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set pins {}
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Net:\s} $line]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
            set pin ""
            set lib_master [[ord::get_db] findMaster $master]
            if {$lib_master eq "NULL"} {
                error "fix: master $master of pin $name in $report not found"
            }
            if {![$lib_master isBlock]} {
                set pin $name
            }
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            dict set pins $pin 1
            set pin ""
        }
    }
    return [dict keys $pins]
}
set gate_sized 0
foreach pin_name [cell_antenna_pins $report_dir/${fix_tag}_antenna_before.rpt] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        error "fix: antenna pin $pin_name not found"
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]

    # A cell with a pin on a trunk keeps its size, since the trunk's wires
    # are unknown to the incremental global router: run r21's second fix
    # round sized the ras_clk multiplexer (select pin over the ratio) and
    # stopped in the router (an assertion in removeWireUsage).
    set on_trunk 0
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            set on_trunk 1
        }
    }
    if {$on_trunk} {
        puts "fix: antenna pin $pin_name not sized ([get_full_name $inst] has a pin on a trunk)"
        continue
    }
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
        puts "fix: antenna pin $pin_name not sized ($master has no stronger size)"
        continue
    }
    replace_cell $inst $stronger
    puts "fix: antenna pin $pin_name, $master -> $stronger"
    incr gate_sized
}
puts "fix: $gate_sized cells with an input over the antenna ratio sized up"

# ----------------------------------------------------------------------------
# 2. Electrical limits, with margin
# ----------------------------------------------------------------------------

# The data slew limit of the constraints (0.75 ns) is tightened by the margin
# in this session only, so that the violator report names the pins within
# the margin as well. The clock limit stays, since clock nets are not
# changed here.
set data_slew_limit 0.75
set_max_transition [expr {$data_slew_limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
report_check_types -max_slew -max_capacitance -violators > $report_dir/${fix_tag}_electrical_margin.rpt

# An SRAM input over its slew limit (0.15 ns on the address and mask pins,
# the SDC's elsewhere) with margin gets a buffer beside its pin as above:
# run r10 ended with two address pins at 0.19 and 0.23 ns whose wires,
# not their drivers, made the slew. Its driver is not sized.
proc violator_sram_inputs {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "fix: pin $name of $report not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
            lappend pins $name
        }
    }
    return $pins
}
set slew_buffered 0
foreach pin_name [violator_sram_inputs $report_dir/${fix_tag}_electrical_margin.rpt] {
    set count [dict size $input_buffered]
    buffer_sram_input $pin_name "over its slew limit with margin"
    incr slew_buffered [expr {[dict size $input_buffered] - $count}]
}
puts "fix: $slew_buffered SRAM inputs buffered for slew"

# The standard-cell input pins of net NET_NAME that the report names
proc violator_loads {report net_name} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set loads {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [get_full_name [get_nets -of_objects $pin]] ne $net_name} {
            continue
        }
        lappend loads $pin
    }
    return $loads
}

# The point for a split buffer, halfway between the driver and the centre of
# the loads, in um. A halfway point on an SRAM is moved out past the
# nearest of its four edges from which the driver and the loads are reached
# with the least Manhattan length. In run r26 the point of
# fix3_split_buffer_0 fell inside u_ab1, the legalizer put the buffer on
# the far side, and its net ran 1,990 um for a 482 um span.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set split_clearance [expr {10.0 * $dbu}]

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $::split_clearance && $x < $x1 + $::split_clearance
                && $y > $y0 - $::split_clearance && $y < $y1 + $::split_clearance} {
            return $box
        }
    }
    return ""
}

proc split_point {driver_x driver_y load_x load_y} {
    set x [expr {($driver_x + $load_x) / 2.0}]
    set y [expr {($driver_y + $load_y) / 2.0}]
    set box [on_macro $x $y]
    if {$box ne ""} {
        lassign $box x0 y0 x1 y1
        set margin [expr {$::split_clearance + 1}]
        set best ""
        foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                               [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
            lassign $candidate cx cy
            if {[on_macro $cx $cy] ne ""} {
                continue
            }
            set length [expr {abs($cx - $driver_x) + abs($cy - $driver_y) + abs($cx - $load_x) + abs($cy - $load_y)}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $cx $cy]
            }
        }
        if {$best eq ""} {
            puts [format "fix: no split point off the SRAMs near (%.1f, %.1f), halfway kept" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
            return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
        }
        lassign $best length x y
        puts [format "fix: split point moved off an SRAM to (%.1f, %.1f)" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    }
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

set resized 0
set skipped {}
set slew_buffers 0
set slew_buffer_master sky130_fd_sc_hd__buf_8
dict for {driver net_name} [violator_drivers $report_dir/${fix_tag}_electrical_margin.rpt] {
    set iterm [sta::sta_to_db_pin [get_pins $driver]]
    set inst [$iterm getInst]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend skipped "$driver (clock net)"
        continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        # SRAM outputs are buffered below.
        continue
    }
    if {[string match fix*_sram_input_buffer_* [$inst getName]]} {
        # The buffer of an SRAM input, put in above
        continue
    }
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq "" && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} $master]} {
        # A buffer or inverter of the strongest size: another buffer
        # beside it would drive the net no harder, so the wire is split
        # instead, by a buf_8 halfway between the driver and the centre of
        # the loads over the limit, which then drives those loads. Run
        # r20's sign-off found the ras_clk multiplexer's select pin at
        # 0.7997 ns against 0.75, 1,850 um from its buf_16 (wire36443),
        # which the fix rounds had left as the strongest size.
        set loads [violator_loads $report_dir/${fix_tag}_electrical_margin.rpt $net_name]
        if {![llength $loads]} {
            lappend skipped "$driver ($master has no stronger size, and no load of $net_name is over)"
            continue
        }
        lassign [$iterm getAvgXY] ok driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set load_x [expr {$sum_x / [llength $loads]}]
        set load_y [expr {$sum_y / [llength $loads]}]
        lassign [split_point $driver_x $driver_y $load_x $load_y] x y

        # A diode within 20 um of a moved load goes with it. In run r22
        # the ras_clk multiplexer's select moved to the split buffer and
        # its diode, left on the buf_16's net 500 um from it, read 0.977 ns
        # in sign-off.
        set moved {}
        foreach net_pin [get_pins -of_objects [get_nets $net_name]] {
            if {[get_property $net_pin direction] ne "input" || ![string match *diode* [get_property [get_cells -of_objects $net_pin] ref_name]]} {
                continue
            }
            lassign [[sta::sta_to_db_pin $net_pin] getAvgXY] ok diode_x diode_y
            foreach load $loads {
                lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
                if {abs($diode_x - $load_x) + abs($diode_y - $load_y) < 20 * $dbu} {
                    lappend moved $net_pin
                    break
                }
            }
        }
        lappend loads {*}$moved
        set name ${fix_prefix}_split_buffer_$slew_buffers
        insert_buffer -buffer_cell $slew_buffer_master -load_pins $loads -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        puts [format "fix: %s (%s has no stronger size), buffer %s at (%.1f, %.1f) for %d loads of %s, %d diodes among them" \
            $driver $master $name $x $y [llength $loads] $net_name [llength $moved]]
        incr slew_buffers
        continue
    }
    if {$stronger eq ""} {
        # A logic or delay cell without a stronger size (run r11:
        # hold30131, a dlygate4sd3_1 of an earlier hold repair, drove
        # place28220/A at 0.76 ns in sign-off) gets a buf_8 on its output
        # beside it, which takes the net's wire and loads; the cell keeps
        # its delay.
        lassign [$inst getLocation] x y
        set name ${fix_prefix}_slew_buffer_$slew_buffers
        insert_buffer -buffer_cell $slew_buffer_master -net [get_nets -of_objects [get_pins $driver]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        puts "fix: $driver ($master has no stronger size), buffer $name on $net_name"
        incr slew_buffers
        continue
    }
    replace_cell [get_cells -of_objects [get_pins $driver]] $stronger
    puts "fix: $driver $master -> $stronger"
    incr resized
}
puts "fix: $resized drivers resized, $slew_buffers drivers buffered"
foreach item $skipped {
    puts "fix: not sized: $item"
}

# SRAM outputs. The limit is the SRAM Liberty's max_capacitance at this
# corner (the same on every output), and each output net's total
# capacitance at the slow corner is read from report_net.
proc liberty_min_value {file attribute} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach {match value} [regexp -all -inline "$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $text] {
        lappend values $value
    }
    if {$values eq ""} {
        error "fix: no $attribute in $file"
    }
    return [tcl::mathfunc::min {*}$values]
}
set sram_cap_limit [liberty_min_value $::env(SRAM_LIB_DIR)/${sram_master}_slow.lib max_capacitance]
set sram_cap_bound [expr {$sram_cap_limit * (1 - $eco_cap_margin / 100.0)}]
puts [format "fix: SRAM output limit %.2f fF, buffered above %.2f fF" [expr {$sram_cap_limit * 1000}] [expr {$sram_cap_bound * 1000}]]

# The buffer goes beside the pin (beside_macro_pin above).
set sram_buffer_master sky130_fd_sc_hd__buf_4
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set sta_net [get_nets -of_objects [get_pins $pin_name]]
        # report_net prints its report and returns nothing, so tee keeps it.
        set text ""
        tee -quiet -variable text [list report_net -digits 6 [get_full_name $sta_net]]
        if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            error "fix: no total capacitance for [get_full_name $sta_net]: $text"
        }
        set cap [expr {$high eq "" ? $low : $high}]
        if {$cap <= $sram_cap_bound} {
            continue
        }
        lassign [beside_macro_pin $iterm] x y
        set name ${fix_prefix}_sram_buffer_$buffered
        insert_buffer -buffer_cell $sram_buffer_master -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "fix: %s %.2f fF, buffer %s at (%.2f, %.2f)" $pin_name [expr {$cap * 1000}] $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr buffered
    }
}
puts "fix: $buffered SRAM outputs buffered"

# ----------------------------------------------------------------------------
# 3. Timing
# ----------------------------------------------------------------------------

# Setup to a margin twice the ECO's, since the reroute that follows moves
# more than the ECO's does (every net of a diode); hold where it misses,
# with the ECO's margin. The repair
# may not remove buffers, swap pins or clone gates on the routed nets, as in
# the ECO. (Set here rather than in the settings file, which every stage
# depends on.)
set fix_setup_margin [expr {2 * $eco_setup_margin}]
set fix_limits {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "fix: after the edits, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# Nets whose global route the repair cannot read
# As in the ECO (eco.tcl), a net on which the repair stops with RSZ-0074 is
# written to SKIP_FILE, the session exits 4, and the next session keeps the
# net and its cells out of the repair.
set skip_file $::env(SKIP_FILE)
set skipped {}
if {[file exists $skip_file]} {
    set handle [open $skip_file]
    set skipped [split [string trim [read $handle]] "\n"]
    close $handle
}
foreach net_name $skipped {
    set net [get_nets $net_name]
    set_dont_touch $net
    foreach pin [get_pins -of_objects $net] {
        set_dont_touch [get_cells -of_objects $pin]
    }
}
puts "fix: [llength $skipped] nets kept out of the repair: $skipped"

proc run_repair {command log skip_file skipped} {
    if {![catch {tee -file $log $command} message]} {
        return
    }
    if {![string match *RSZ-0074* $message]} {
        error "fix: $message"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $text -> net_name]
        || $net_name in $skipped} {
        error "fix: repair stopped on RSZ-0074 and names no new net"
    }
    set handle [open $skip_file w]
    puts $handle [join [concat $skipped [list $net_name]] "\n"]
    close $handle
    puts "fix: repair stopped on net $net_name (RSZ-0074), kept out in the next session"
    exit 4
}

# The buffers that the repair puts in see no wire on their new nets, so it
# takes weak ones. On the extraction of run r30's 5_4_fix database,
# split58065, a buf_1 that that round's setup repair had put in, drove
# 0.169 pF at 3.087 ns of slew, and setup read -3.040 ns at
# u_join_cap.s1_oy_high[15] against the repair's own -0.487 ns; each later
# round read -3.0 to -3.2 ns before its repair. With the buffers below
# buf_6 barred, a trial of the third round on run r30's database put in a
# clkdlybuf4s18_2 as a split buffer (1.167 ns once routed). The setup
# repair therefore takes neither, and the hold repair gets the delay cells
# back. (Set here rather than in the settings file, which every stage
# depends on; eco.tcl bars the same.)
set setup_barred {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__buf_4
                  */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__clkbuf_4
                  */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}
set_dont_use [get_lib_cells $setup_barred]
set repair_log $report_dir/${fix_tag}_repair.log
run_repair [list repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100 \
    -max_passes $setup_passes {*}$fix_limits] $repair_log $skip_file $skipped
unset_dont_use [get_lib_cells $setup_barred]
apply_dont_use
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < 0} {
    run_repair [list repair_timing -hold -hold_margin $hold_margin {*}$fix_limits] $repair_log $skip_file $skipped
}
# The hold repair puts its delay cells beside the driver, and it sees no
# wire on the nets that it makes (EST-0027: this session has the
# extraction's parasitics, and wire load models for new nets). In a trial of
# this stage on run r10's ECO database, one dlygate4sd3_1 (a single weak
# size) drove two loads 280 um away at 1.15 ns once routed. Each new hold
# cell therefore moves to the centre of its loads, so that the long wire
# stays with the driver that drove it before. (repair_design in its place,
# on the wire load models, found 200 slew misses, sized 147 cells and took
# setup from +0.122 to -0.041 ns in the same trial.)
set hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
                incr loads
            }
        }
    }
    if {$loads > 0} {
        $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
        incr hold_cells
    }
}
puts "fix: $hold_cells new hold cells moved to the centre of their loads"
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "fix: after the repair, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators > $report_dir/${fix_tag}_electrical_after.rpt

# ----------------------------------------------------------------------------
# 4. Nets that the ECO's router left in a violation
# ----------------------------------------------------------------------------

set rip {}
set handle [open $::env(IN_DRC)]
foreach {match names} [regexp -all -inline {srcs:([^\n]*)} [read $handle]] {
    foreach {m net_name} [regexp -all -inline {net:(\S+)} $names] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "fix: net $net_name of $::env(IN_DRC) is not in the block"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            utl::warn FLW 51 "fix: trunk net $net_name in the router's violations is not routed again"
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            dict set rip $net_name $net
        }
    }
}
close $handle
puts "fix: [dict size $rip] nets named in the ECO router's violations: [dict keys $rip]"

# ----------------------------------------------------------------------------
# Legalization and nets to route again
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched $rip
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
}
puts "fix: $changed new, resized or moved cells, [dict size $touched] nets routed again"
if {[dict size $touched] == 0} {
    puts "fix: nothing to route again, the database passes unchanged"
    write_db $::env(OUT_DB)
    exit 0
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net clearGuides
    }
}
global_connect

write_db $::env(PLACED_DB)
