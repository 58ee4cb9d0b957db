# ============================================================================
# check_context.tcl   block timing model in a parent against flat timing
# ============================================================================

source $::env(CHECK_SETTINGS)

set step        $::env(CHECK_STEP)
set result_dir  [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/checks/context"}]
set flat_dir    [expr {[info exists ::env(CHECK_FLAT)] ? $::env(CHECK_FLAT) : $result_dir}]
set parent      tests/cases/stk_parent.v
set parent_sdc  tests/cases/stk_parent.sdc
set tolerance   0.020
set typ_corner  tt_025C_1v80
set corners     {slow typ fast}
file mkdir $result_dir

# Port groups, each with its direction and the ports that it holds. Every
# port of the block must be in one. The clock pins are grouped but not
# compared, as no data path starts there.
set groups {
    in        input  {in_valid in_data*}
    in_ready  output {in_ready}
    scan_in   input  {scan_in*}
    scan_out  output {scan_out*}
    out_ready input  {out_ready}
    out       output {out_valid out_data*}
    resets    input  {stk_rst_n ras_rst_n}
    static    input  {test_mode scan_en}
    clocks    input  {stk_clk ras_clk}
}

proc names {objects} {
    set found {}
    foreach object $objects {
        lappend found [get_full_name $object]
    }
    return $found
}

proc corner_libraries {corner} {
    global sram_master
    set corner_name [set ::${corner}_corner]
    set sram [dict get [list \
        slow $::env(SRAM_LIB_DIR)/${sram_master}_slow.lib \
        typ  $::env(SRAM_TYP_LIB) \
        fast $::env(SRAM_LIB_DIR)/${sram_master}_fast.lib] $corner]
    return [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner_name}.lib $sram]
}

# Worst setup and hold slack of the paths from or to each port, or "none"
# where no path is timed.
# Only paths that a clock captures (a register check or an output's delay)
# count, on the flat and the block side alike. A reset pin's max_delay also
# ends at pins that no clock captures, the test-mode bypass multiplexer's
# input that case analysis blocks among them, and run r20's flat reading
# took such an end as the pin's worst (7.892 ns at ss_100C_1v60, against the
# synchronizer's recovery path in the block's model, 8.238 ns). The block's
# model has no arc to a pin that nothing captures (views.tcl reads the same
# way), so such ends are skipped and the pin's clocked paths are read
# behind them; 200 or more unclocked ends stop the check.
set unclocked_path_count 200
proc port_slacks {direction ports} {
    global unclocked_path_count
    set slacks {}
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach port [get_ports $ports] {
        foreach {check min_max} {setup max hold min} {
            set worst none
            set path_ends [find_timing_paths $side $port -path_delay $min_max \
                               -group_path_count 1 -endpoint_path_count 1]
            if {[llength $path_ends] > 0 && [get_property [lindex $path_ends 0] endpoint_clock] eq "NULL"} {
                set path_ends [find_timing_paths $side $port -path_delay $min_max \
                                   -group_path_count $unclocked_path_count -endpoint_path_count 1]
                if {[llength $path_ends] >= $unclocked_path_count} {
                    error "[get_full_name $port] has $unclocked_path_count or more path ends that no clock captures"
                }
            }
            foreach path_end $path_ends {
                if {[get_property $path_end endpoint_clock] eq "NULL"} {
                    continue
                }
                set slack [get_property $path_end slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set slacks [get_full_name $port] $check $worst
        }
    }
    return $slacks
}

proc worst {slacks check} {
    set low none
    dict for {port checks} $slacks {
        set slack [dict get $checks $check]
        if {$slack ne "none" && ($low eq "none" || $slack < $low)} {
            set low $slack
        }
    }
    return $low
}

# ----------------------------------------------------------------------------
# Flat timing of the block
# ----------------------------------------------------------------------------

# As sign-off times the layout: the final database, one corner, its own
# extraction and the functional constraints with the clocks propagated
if {$step eq "flat"} {
    set corner $::env(CHECK_CORNER)
    define_corners $corner
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
    read_db $::env(CHECK_DB)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(CHECK_SPEF)
    report_parasitic_annotation

    set signal_ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signal_ports [$bterm getName]
        }
    }
    set results [dict create corner $corner ports [lsort $signal_ports]]
    foreach {group direction ports} $groups {
        dict set results slack $group [port_slacks $direction $ports]
    }

    # The clock's insertion delay to the reference register of the port
    # budgets, early and late. It counts from the clock port's load, because
    # OpenSTA puts the driving cell's delay on the port's net: the port
    # itself reads 0 ns, its load the driver's delay, as the block's clock
    # pin does in the parent.
    foreach {name pin} [array get ::clock_arrival::chosen] {
        set clock [lindex [split $name ,] 0]
        set iterms [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]
        if {[llength $iterms] != 1} {
            error "clock port $clock drives [llength $iterms] pins, expected one"
        }
        set iterm [lindex $iterms 0]
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach {side min_max} {early min late max} {
            set at_pin [get_property $pin arrival_${min_max}_rise]
            set at_load [get_property $load arrival_${min_max}_rise]
            dict set results insertion $clock $side [expr {$at_pin - $at_load}]
        }
        dict set results reference $clock [get_full_name $pin]
    }
    set channel [open $flat_dir/flat_$corner.dict w]
    puts $channel $results
    close $channel
    puts "check_context: flat timing at $corner written"
    exit 0
}

# ----------------------------------------------------------------------------
# Parent design
# ----------------------------------------------------------------------------

# The block is one instance read from its Liberty views and LEF. Every port
# is driven and loaded as the specification states, and the port budgets
# count from the block's clock pin plus its insertion delay to the reference
# register, where the parent's own registers would be clocked.
if {$step eq "parent"} {
    set corner $::env(CHECK_CORNER)
    set corner_name [set ${corner}_corner]
    set views $::env(CHECK_VIEWS)
    set failures 0
    set lines {}

    set channel [open $flat_dir/flat_$corner.dict r]
    set flat [read $channel]
    close $channel

    set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $views/stk.lef
    define_corners $corner
    foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner -max $views/stk_${corner_name}.lib
    read_liberty -corner $corner -min $views/stk_${corner_name}_early.lib
    read_verilog $parent
    link_design stk_parent

    # The LEF and the Liberty view must name the same signal pins, with the
    # same directions
    set lef_pins {}
    foreach mterm [[[ord::get_db] findMaster stk] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    set lib_pins {}
    set cell [get_lib_cells stk_${corner_name}/stk]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set members [expr {[$port is_bus] ? [$port member_iterator] : ""}]
        set bits {}
        if {$members eq ""} {
            set bits [list $port]
        } else {
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            if {![$bit is_pwr_gnd]} {
                dict set lib_pins [$bit name] [get_property $bit direction]
            }
        }
    }
    $ports finish
    set differ {}
    foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
        set lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]
        set lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "missing"}]
        if {$lef ne $lib} {
            lappend differ "$name (LEF $lef, Liberty $lib)"
        }
    }
    set verdict [expr {[llength $differ] ? "FAIL" : "PASS"}]
    lappend lines [format "%-5s %-10s %d LEF pins, %d Liberty pins%s  %s" $corner pins \
        [dict size $lef_pins] [dict size $lib_pins] \
        [expr {[llength $differ] ? ", differ: [join [lrange $differ 0 4] {, }]" : ""}] $verdict]
    if {$verdict eq "FAIL"} {
        incr failures
    }

    array set ::insertion {}
    dict for {clock sides} [dict get $flat insertion] {
        dict for {side value} $sides {
            set ::insertion($clock,$side) $value
        }
    }
    read_sdc $parent_sdc

    # Every port of the block is in a group, and the parent brings out each
    set grouped {}
    foreach {group direction ports} $groups {
        lappend grouped {*}[names [get_ports $ports]]
    }
    foreach port [dict get $flat ports] {
        if {$port ni $grouped} {
            lappend lines [format "%-5s %-10s port %s is in no group  FAIL" $corner ports $port]
            incr failures
        }
    }

    # Each port's slack must agree. The line gives the group's worst slack
    # in each and the largest difference over its ports.
    foreach {group direction ports} $groups {
        if {$group eq "clocks"} {
            continue
        }
        set flat_slacks [dict get $flat slack $group]
        set block_slacks [port_slacks $direction $ports]
        set text [format "%-5s %-10s" $corner $group]
        set verdict PASS
        foreach check {setup hold} {
            set largest 0.0
            set largest_port ""
            set unmatched {}
            dict for {port checks} $flat_slacks {
                set flat_slack [dict get $checks $check]
                set block_slack [expr {[dict exists $block_slacks $port] ? [dict get $block_slacks $port $check] : "missing"}]
                if {$flat_slack eq "none" && $block_slack eq "none"} {
                    continue
                }
                if {$flat_slack eq "none" || $block_slack in {none missing}} {
                    lappend unmatched $port
                    continue
                }
                set difference [expr {$block_slack - $flat_slack}]
                puts [format "%-5s %-10s %-5s %-14s flat %7.3f block %7.3f diff %+7.3f" \
                          $corner $group $check $port $flat_slack $block_slack $difference]
                if {$largest_port eq "" || abs($difference) > abs($largest)} {
                    set largest $difference
                    set largest_port $port
                }
            }
            if {[llength $unmatched]} {
                append text [format "  %-5s timed in one only: %s" $check [join [lrange $unmatched 0 3] " "]]
                set verdict FAIL
            } elseif {$largest_port eq ""} {
                append text [format "  %-5s no path%47s" $check ""]
            } else {
                append text [format "  %-5s flat %7.3f block %7.3f diff %+7.3f %-14s" $check \
                    [worst $flat_slacks $check] [worst $block_slacks $check] $largest $largest_port]
                if {abs($largest) > $tolerance} {
                    set verdict FAIL
                }
            }
        }
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend lines "$text  $verdict"
    }
    foreach line $lines {
        puts $line
    }
    set channel [open $result_dir/parent_$corner.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$step eq "verdict"} {
    set failures 0
    foreach corner $corners {
        set file $result_dir/parent_$corner.txt
        if {![file exists $file]} {
            puts [format "%-5s %-10s no result  FAIL" $corner -]
            incr failures
            continue
        }
        set channel [open $file r]
        set text [string trimright [read $channel]]
        close $channel
        puts $text
        foreach line [split $text "\n"] {
            if {![string match "*  PASS" $line]} {
                incr failures
            }
        }
    }
    puts "check_context: [expr {$failures ? "FAIL" : "PASS"}] (model within [expr {int($tolerance * 1000)}] ps of flat timing)"
    exit [expr {$failures ? 1 : 0}]
}

error "CHECK_STEP is $step, expected flat, parent or verdict"
