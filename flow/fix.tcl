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
# reads the extraction of the ECO's database and mends those in one round:
#   1. drivers of pins within eco_slew_margin or eco_cap_margin percent of
#      their limit get a stronger size of their own cell; SRAM outputs
#      within eco_cap_margin of their limit get a buffer beside the pin;
#   2. repair_antennas puts diodes on the nets over the antenna ratio, judged
#      on the routed wires;
#   3. the signal nets that the ECO's router left in a violation lose their
#      wires.
# Unchanged cells are locked while the new and resized ones are legalized,
# the nets of those cells lose their wires, and detailed routing follows in
# sessions of its own (eco_route.tcl), as in the ECO. Clock nets are left as
# they are: a change there moves the trees' arrivals.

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

read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF_FAST)

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "fix: before, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_4_fix_electrical_before.rpt

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places $block]

# ----------------------------------------------------------------------------
# 1. Electrical limits, with margin
# ----------------------------------------------------------------------------

# The data slew limit of the constraints (0.75 ns) is tightened by the margin
# in this session only, so that the violator report names the pins within
# the margin as well. The clock limit stays, since clock nets are not
# changed here.
set data_slew_limit 0.75
set_max_transition [expr {$data_slew_limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_4_fix_electrical_margin.rpt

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

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
global_route -start_incremental -allow_congestion

set resized 0
set skipped {}
dict for {driver net_name} [violator_drivers $report_dir/5_4_fix_electrical_margin.rpt] {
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
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
        lappend skipped "$driver ($master has no stronger size)"
        continue
    }
    replace_cell [get_cells -of_objects [get_pins $driver]] $stronger
    puts "fix: $driver $master -> $stronger"
    incr resized
}
puts "fix: $resized drivers resized"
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

# The buffer goes beside the pin, outside the macro across its nearest face;
# the legalizer then places it on the nearest free sites.
set sram_buffer_master sky130_fd_sc_hd__buf_4
set sram_buffer_offset 5.0
set buffered 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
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
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "fix: pin $pin_name has no shape"
        }
        set to_west  [expr {$x - [$box xMin]}]
        set to_east  [expr {[$box xMax] - $x}]
        set to_south [expr {$y - [$box yMin]}]
        set to_north [expr {[$box yMax] - $y}]
        set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
        set offset [expr {round($sram_buffer_offset * $dbu)}]
        if {$nearest == $to_north} {
            set y [expr {[$box yMax] + $offset}]
        } elseif {$nearest == $to_south} {
            set y [expr {[$box yMin] - $offset}]
        } elseif {$nearest == $to_west} {
            set x [expr {[$box xMin] - $offset}]
        } else {
            set x [expr {[$box xMax] + $offset}]
        }
        set name fix_sram_buffer_$buffered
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
# 2. Antenna diodes on the routed wires
# ----------------------------------------------------------------------------

check_antennas -report_file $report_dir/5_4_fix_antenna_before.rpt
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

# ----------------------------------------------------------------------------
# 3. Nets that the ECO's router left in a violation
# ----------------------------------------------------------------------------

set rip {}
set handle [open $::env(IN_DRC)]
foreach {match names} [regexp -all -inline {srcs:([^\n]*)} [read $handle]] {
    foreach {m net_name} [regexp -all -inline {net:(\S+)} $names] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "fix: net $net_name of $::env(IN_DRC) is not in the block"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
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
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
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
global_connect

write_db $::env(PLACED_DB)
