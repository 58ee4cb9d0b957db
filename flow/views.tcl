# ============================================================================
# views.tcl   timing models, abstract and netlists of the final database
# ============================================================================

source [file join [file dirname [info script]] config stk.tcl]
source [file join [file dirname [info script]] view_edits.tcl]
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner per session: with several corners loaded, a timing model written
# for the fast corner takes the slow corner's delays, which hides hold misses
# at the chip level.
set typ_corner  tt_025C_1v80
set corner      $::env(VIEW_CORNER)
if {$corner ni {slow typ fast}} {
    error "VIEW_CORNER is $corner, expected slow, typ or fast"
}
set corner_name [set ${corner}_corner]
set voltage     [expr {[regexp {_(\d)v(\d+)$} $corner_name -> whole fraction] ? "$whole.$fraction" : 0}]
set view_dir    $::env(VIEW_DIR)
file mkdir $view_dir
set database    $::env(IN_DB)

# The SRAM has a typical view only. The typical corner reads the kit's own
# file, the others the run-time copies that the flow reads.
set sram_libs [dict create \
    slow $::env(SRAM_LIB_DIR)/${sram_master}_slow.lib \
    typ  $::env(SRAM_TYP_LIB) \
    fast $::env(SRAM_LIB_DIR)/${sram_master}_fast.lib]

define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner_name}.lib
read_liberty -corner $corner [dict get $sram_libs $corner]

read_db $database
set block [ord::get_db_block]

# The derate calls are kept, so that the same paths can be timed without them
set derate_calls {}
rename set_timing_derate flow_set_timing_derate
proc set_timing_derate {args} {
    lappend ::derate_calls $args
    flow_set_timing_derate {*}$args
}

# The parent's loads are its own: each output pin of the model gives the
# load of its net inside, and the delay tables take the parent's on top.
rename set_load flow_set_load
proc set_load {args} {}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(IN_SPEF)
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Input drive
# ----------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, and the
# parent drives the pins itself. Each input keeps the slew that its driver
# gives instead, so that the first stage inside sees the slew that it will
# see in the parent. OpenSTA has no command that removes a driving cell, and
# a driving cell without a cell leaves the port to its input transition.
set input_slews {}
foreach port [all_inputs] {
    foreach min_max {max min} {
        foreach rf {rise fall} {
            dict set input_slews [get_full_name $port] $min_max $rf [get_property $port slew_${min_max}_${rf}]
        }
    }
}
set late_slews {}
dict for {port slews} $input_slews {
    lappend late_slews [dict get $slews max rise] [dict get $slews max fall]
}
puts [format "views: input slews %.3f to %.3f ns" [tcl::mathfunc::min {*}$late_slews] [tcl::mathfunc::max {*}$late_slews]]
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    dict for {min_max slews} [dict get $input_slews [get_full_name $port]] {
        dict for {rf slew} $slews {
            set_input_transition -$rf -$min_max $slew $port
        }
    }
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------

# write_timing_model leaves the derates out of the model (OpenROAD 26Q2), so
# every figure of the model is timed here twice, with the derates and
# without, and the model is corrected by the difference.

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_name $clock]
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Earliest or latest arrival of one clock's edges at a register clock pin,
# from the clock's own edge. A register can see two clocks through the test
# clock multiplexer, so the arrivals are told apart by their tags.
proc clock_latency {vertex clock rf min_max} {
    set latency ""
    set paths [$vertex path_iterator $rf $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} {
            continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set latency [expr {$latency eq "" ? $time : [tcl::mathfunc::$min_max $latency $time]}]
    }
    $paths finish
    return $latency
}

# Worst path of each clock from every input, and to every output, and the
# earliest and latest clock arrival at the registers
set unclocked_path_count 200
proc time_ports {} {
    global unclocked_path_count
    # Full arrivals, which the clock pins' path iterators read
    sta::worst_slack_cmd max
    set found {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach min_max {max min} {
                set path_ends [find_timing_paths -${rf}_from $port -path_delay $min_max \
                                   -group_path_count 1 -endpoint_path_count 1]
                # A reset pin's path delay also ends at pins that no clock
                # captures, and run r18's were its worst: the test-mode
                # bypass multiplexer's input, blocked by case analysis, and
                # antenna diodes on the pin's net. The synchronizer's
                # recovery paths behind them, which the model's arcs give,
                # are then read from the pin's worst paths to each endpoint.
                if {[llength $path_ends] > 0 && [get_property [lindex $path_ends 0] endpoint_clock] eq "NULL"} {
                    set path_ends [find_timing_paths -${rf}_from $port -path_delay $min_max \
                                       -group_path_count $unclocked_path_count -endpoint_path_count 1]
                    if {[llength $path_ends] >= $unclocked_path_count} {
                        error "$name has $unclocked_path_count or more unclocked path endpoints"
                    }
                }
                foreach path_end $path_ends {
                    set clock [clock_name [get_property $path_end endpoint_clock]]
                    set slack [get_property $path_end slack]
                    if {[dict exists $found input $name $clock $min_max $rf slack]
                        && [dict get $found input $name $clock $min_max $rf slack] <= $slack} {
                        continue
                    }
                    set points [get_property $path_end points]
                    set end [get_full_name [get_property [lindex $points end] pin]]
                    set record [dict create slack $slack \
                        start [get_property [lindex $points 0] arrival] \
                        end [get_property [lindex $points end] arrival] \
                        margin [expr {[$path_end margin] * 1e9}] \
                        launch [clock_name [get_property $path_end startpoint_clock]]]
                    dict set found input $name $clock $min_max $rf $record
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach min_max {max min} {
                foreach path_end [find_timing_paths -${rf}_to $port -path_delay $min_max \
                                      -group_path_count 1 -endpoint_path_count 1] {
                    set clock [clock_name [get_property $path_end startpoint_clock]]
                    set points [get_property $path_end points]
                    set arrival [get_property [lindex $points end] arrival]
                    if {[dict exists $found output $name $clock $min_max $rf end]} {
                        set known [dict get $found output $name $clock $min_max $rf end]
                        if {($min_max eq "max" && $known >= $arrival) || ($min_max eq "min" && $known <= $arrival)} {
                            continue
                        }
                    }
                    set driver_out [lindex $points end-1]
                    set driver_in [lindex $points end-2]
                    set out_name [get_full_name [get_property $driver_out pin]]
                    if {[llength $points] < 3 || [instance_of $out_name] ne [instance_of [get_full_name [get_property $driver_in pin]]]} {
                        error "$name has no driver cell arc on its path"
                    }
                    dict set found output $name $clock $min_max $rf [dict create end $arrival \
                        driver [expr {[get_property $driver_out arrival] - [get_property $driver_in arrival]}]]
                }
            }
        }
    }
    sta::worst_slack_cmd max
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock_pins -clock $clock] {
            set vertex [lindex [$pin vertices] 0]
            foreach min_max {min max} {
                foreach rf {rise fall} {
                    set latency [clock_latency $vertex $name $rf $min_max]
                    if {$latency eq ""} {
                        continue
                    }
                    if {![dict exists $found tree $name $min_max $rf]} {
                        dict set found tree $name $min_max $rf $latency
                    } else {
                        dict set found tree $name $min_max $rf \
                            [tcl::mathfunc::$min_max $latency [dict get $found tree $name $min_max $rf]]
                    }
                }
            }
        }
    }
    return $found
}

set derated [time_ports]

foreach call $derate_calls {
    set nominal_call {}
    foreach word $call {
        lappend nominal_call [expr {[string is double -strict $word] ? 1.0 : $word}]
    }
    flow_set_timing_derate {*}$nominal_call
}
set nominal [time_ports]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set raw_model $view_dir/stk_${corner_name}.raw.lib
write_timing_model -library_name stk_${corner_name} -cell_name stk $raw_model

set clock_of_port {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
}

# Read the written figures back by pin, clock pin, timing type and table
proc model_figures {file} {
    set figures {}
    set pin ""
    foreach line [split [read_text $file] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        }
        regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
        regexp {timing_type\s*:\s*(\w+)} $line -> type
        regexp {^\s*(\w+)\((?:scalar|template_\d+)\)\s*\{} $line -> table
        if {[regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} {
            dict set figures $pin $related $type $table [split $numbers ,]
        }
    }
    return $figures
}
set figures [model_figures $raw_model]

# The nominal model's figures equal the nominal timing's, less a constant of
# each clock and check (the period less the uncertainty for setup, less the
# uncertainty for hold). That constant is found from each arc and must agree
# over the arcs, which shows that the model and the timing here describe the
# same paths. Reset pins are bounded by a path delay from the pin that leaves
# the clock latency out: their arcs take the delay to the synchronizer and
# its recovery time from the flat path itself. The model's own figure
# subtracts a clock latency, and taken back out with the worst path's
# register latency it read 0.185 ns late on ras_rst_n at ss_100C_1v60 (run
# r20's views against the flat timing), since it need not come from the same
# synchronizer register.
set arcs {}
set constants {}
set rf_of {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
dict for {pin by_related} $figures {
    dict for {related by_type} $by_related {
        dict for {type by_table} $by_type {
            dict for {table values} $by_table {
                if {[string match *transition $table]} {
                    continue
                }
                set rf [dict get $rf_of $table]
                if {$type in {min_clock_tree_path max_clock_tree_path}} {
                    set clock [dict get $clock_of_port $pin]
                    set min_max [string range $type 0 2]
                    set model [lindex $values 0]
                    set timed [dict get $nominal tree $clock $min_max $rf]
                    if {abs($model - $timed) > 0.001} {
                        error "model $pin $type $table reads $model ns, the registers $timed ns"
                    }
                    dict set arcs late tree $pin $type $table [dict get $derated tree $clock $min_max $rf]
                    continue
                }
                set clock [dict get $clock_of_port $related]
                if {$type eq "rising_edge"} {
                    foreach {variant min_max} {late max early min} {
                        set timed [dict get $derated output $pin $clock $min_max $rf]
                        set base [dict get $nominal output $pin $clock $min_max $rf]
                        set factor [expr {[dict get $timed driver] / [dict get $base driver]}]
                        dict set arcs $variant delay $pin $related $table \
                            [list [dict get $timed end] $factor [dict get $base end]]
                    }
                    continue
                }
                if {$type ni {setup_rising hold_rising}} {
                    error "model $pin has a $type arc, which the views do not correct"
                }
                set min_max [expr {$type eq "setup_rising" ? "max" : "min"}]
                set sign [expr {$type eq "setup_rising" ? 1 : -1}]
                set timed [dict get $derated input $pin $clock $min_max $rf]
                set base [dict get $nominal input $pin $clock $min_max $rf]
                set model [lindex $values 0]
                if {[dict get $base launch] eq ""} {
                    set value [expr {[dict get $timed end] - [dict get $timed start] + [dict get $timed margin]}]
                } else {
                    set constant [expr {$model + [dict get $base slack] + $sign * [dict get $base start]}]
                    dict lappend constants "$clock $type" $constant
                    set value [expr {$constant - [dict get $timed slack] - $sign * [dict get $timed start]}]
                }
                dict set arcs late constraint $pin $related $type $table $value
            }
        }
    }
}
dict for {key values} $constants {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "views: %s constant %.4f ns over %d arcs" $key $low [llength $values]]
    if {$high - $low > 0.001} {
        error "views: $key constants spread from $low to $high ns"
    }
}
foreach part {constraint tree} {
    dict set arcs early $part [dict get $arcs late $part]
}

set spef_name [file tail $::env(IN_SPEF)]
set common [list \
    "Functional mode ([file tail $::env(SDC)]) at $corner_name, with the derates of" \
    "[file tail $::env(DERATE)] and the parasitics of $spef_name." \
    "Each input keeps the slew of the specified driver, whose delay is left to the" \
    "parent. Reset pins take the delay to their synchronizer and its recovery" \
    "time, without clock latency. SRAM paths rest on the typical-only SRAM view."]
foreach {variant suffix title} {
    late  ""       "late paths (setup, and the latest clock to output)"
    early "_early" "early paths (hold, and the earliest clock to output)"} {
    set file $view_dir/stk_${corner_name}${suffix}.lib
    set header [list "stk_${corner_name}${suffix}.lib   timing model of stk, $title" \
        {*}[view_origin flow/views.tcl $database] {*}$common]
    set count [patch_model $raw_model $file stk_${corner_name}${suffix} \
        "stk at $corner_name, $variant paths, from [file tail $database]" $header \
        [dict get $arcs $variant] [list $power_net primary_power $ground_net primary_ground] $voltage]
    puts "views: $file, $count figures timed with the derates"
}
file delete $raw_model

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# Written once, in the slow corner's session
if {$corner ne "slow"} {
    exit 0
}

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set spacings [$layer getName] [expr {double([$layer getSpacing]) / $dbu}]
    }
}
set antenna_table [lef_antenna_table [list \
    $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $::env(SRAM_LIB_DIR)/${sram_master}.lef]]

set raw_lef $view_dir/stk.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
edit_lef $raw_lef $view_dir/stk.lef \
    [list "stk.lef   abstract of stk" {*}[view_origin flow/views.tcl $database] \
        "Obstructions cover every occupied routing layer, opened round its pins." \
        "Antenna areas are those of the kit's LEF on each pin's net inside."] \
    [pin_antenna_areas $block $antenna_table] $spacings $clock_ports
file delete $raw_lef

# The netlist without supplies leaves out the cells that have no signal pin
set physical [list $tap_master {*}$fill_masters {*}$decap_masters]
foreach {name options title} [list \
    stk.v    [list -remove_cells $physical] "netlist of stk, without supply pins and physical-only cells" \
    stk_pg.v [list -include_pwr_gnd]        "netlist of stk, with supply pins and every cell"] {
    set raw $view_dir/$name.raw
    write_verilog {*}$options $raw
    prepend_header $raw $view_dir/$name "//" [list "$name   $title" {*}[view_origin flow/views.tcl $database]]
    file delete $raw
}
