# ============================================================================
# check_clock_tree.tcl   clock slew, latency and skew at one corner
# ============================================================================

source $::env(CHECK_SETTINGS)

set corner      $::env(CHECK_CORNER)
set sdc         $::env(CHECK_SDC)
set mode        [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : [file rootname [file tail $sdc]]}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/clock_tree_${mode}_${corner}.rpt"}]
set slew_limit  0.35
set failures    {}
set lines       {}
set start       [clock seconds]

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc fail {message} {
    lappend ::failures $message
    note "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One corner per session, because generated-clock latencies get mixed when
# several corners share a session.
if {$corner ni {slow fast}} {
    error "CHECK_CORNER is $corner, expected slow or fast"
}
set corner_name [set ${corner}_corner]
define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner_name}.lib
set sram_lib [expr {[info exists ::env(SRAM_LIB_DIR)] ? "$::env(SRAM_LIB_DIR)/${sram_master}_${corner}.lib" : ""}]
if {$sram_lib ne "" && [file exists $sram_lib]} {
    read_liberty -corner $corner $sram_lib
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        fail "macro [$inst getName] has no Liberty view at the $corner corner"
        break
    }
}

read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Clocks are propagated before the parasitics are estimated: the estimate
# leaves out the nets of ideal clocks, and with the clocks propagated only
# afterwards, the trees of run r09's 4_cts database read 1.58 to 2.76 ns of
# stk_clk insertion and no pin over 0.35 ns, against a single path of 4.08
# ns at one register once the tree's wires were estimated.
set_propagated_clock [all_clocks]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
source $platform_dir/setRC.tcl
# A routed database is read with the flow's extraction of its corner
# (CHECK_SPEF, flow/extract.tcl with the kit's rules of that corner) when
# one is given. The check's own extraction uses the generic rules of the
# flow's platform, and read lower: on run r22's final database it passed
# every clock pin, where sign-off's extraction at ss_100C_1v60 gives the
# clock pins of u_ab_gate, u_vb_gate and u_ww_cfg_gate 0.36 ns.
if {$routed && [info exists ::env(CHECK_SPEF)]} {
    if {![file exists $::env(CHECK_SPEF)]} {
        error "CHECK_SPEF $::env(CHECK_SPEF) does not exist"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    set spef [file rootname $report_file].spef
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted (extract_parasitics)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated (estimate_parasitics -placement)"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The tree is traced from each clock source through buffers, inverters,
# clock gates (CLK to GCLK) and the clock mux (A0 or A1 to X). Register,
# latch and SRAM clock pins are its sinks.
proc buffer_output {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "A"
            || ![regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|bufbuf|inv|dlygate4sd\d|dlymetal6s\d+s)_} $cell]} {
        return NULL
    }
    foreach output {X Y} {
        set out [[$iterm getInst] findITerm $output]
        if {$out ne "NULL"} {
            return $out
        }
    }
    return NULL
}

proc gate_output {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    if {[regexp {__s?dlclkp_} $cell] && $pin eq "CLK"} {
        return [[$iterm getInst] findITerm GCLK]
    }
    if {[regexp {__mux2_} $cell] && $pin in {A0 A1}} {
        return [[$iterm getInst] findITerm X]
    }
    return NULL
}

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell   [$master getName]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$pin in {clk0 clk1}}]
    }
    if {[regexp {__s?dlclkp_} $cell]} {
        return 0
    }
    if {$pin in {CLK CLK_N}} {
        return 1
    }
    return [expr {$pin in {GATE GATE_N} && [regexp {__dl} $cell]}]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The active edge at a sink pin, as seen at the pin
proc active_edge {iterm} {
    return [expr {[string match *_N [[$iterm getMTerm] getName]] ? "fall" : "rise"}]
}

# Latest arrival of a clock's own edges at a pin, less the edge time
proc sink_latency {pin edge clock_name} {
    set latency ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            continue
        }
        if {$clock ne $clock_name} {
            continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {$latency eq "" || $time > $latency} {
            set latency $time
        }
    }
    $paths finish
    return $latency
}

note "clock tree check, mode $mode, corner $corner ($corner_name)"
note "database $::env(CHECK_DB)"
note "parasitics $parasitics, propagated clocks"
note ""

# report_clock_skew -clocks fails in this OpenSTA build (it reads an unset
# variable), so every clock is reported at once and the figures are split.
set skew_log ""
tee -quiet -variable skew_log [list report_clock_skew -setup]
set reported_skew {}
set skew_clock ""
foreach line [split $skew_log "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
        set skew_clock $name
    } elseif {[regexp {(-?[0-9.]+)\s+setup skew} $line -> value] && $skew_clock ne ""} {
        dict set reported_skew $skew_clock $value
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pending {}
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
        }
    }
    if {![llength $pending]} {
        fail "clock $clock_name has no source port in the database"
        continue
    }

    # Walk the tree
    array unset visited
    set buffers 0
    set dummies 0
    set gates 0
    set muxes 0
    set sinks {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists visited([$net getName])]} {
            continue
        }
        set visited([$net getName]) 1
        foreach term [$net getBTerms] {
            set pin [sta::find_pin [$term getName]]
            if {$pin ne "NULL"} {
                lappend pins($clock_name) $pin
            }
        }
        foreach iterm [$net getITerms] {
            set pin [sta_pin $iterm]
            if {$pin ne "NULL"} {
                lappend pins($clock_name) $pin
            }
            if {[$iterm isOutputSignal]} {
                continue
            }
            set out [buffer_output $iterm]
            if {$out ne "NULL" && [$out getNet] eq "NULL"} {
                incr dummies
            } elseif {$out ne "NULL"} {
                incr buffers
            } else {
                set out [gate_output $iterm]
                if {$out ne "NULL" && [[$out getMTerm] getName] eq "GCLK"} {
                    incr gates
                } elseif {$out ne "NULL"} {
                    incr muxes
                }
            }
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
                set out_pin [sta_pin $out]
                if {$out_pin ne "NULL"} {
                    lappend pins($clock_name) $out_pin
                }
            }
            if {[is_sink $iterm]} {
                lappend sinks $iterm
            }
        }
    }

    # Insertion delay and skew
    set latencies {}
    foreach iterm $sinks {
        set latency [sink_latency [sta_pin $iterm] [active_edge $iterm] $clock_name]
        if {$latency ne ""} {
            lappend latencies $latency
        }
    }
    set reported [expr {[dict exists $reported_skew $clock_name] ? [dict get $reported_skew $clock_name] : "n/a"}]
    if {[llength $latencies]} {
        set minimum [tcl::mathfunc::min {*}$latencies]
        set maximum [tcl::mathfunc::max {*}$latencies]
        lappend summary [format "%-10s %6d %6d %7d %7d %5d %5d %8.3f %8.3f %8.3f %8s" $clock_name [llength $sinks] \
            [llength $latencies] $buffers $dummies $gates $muxes $minimum $maximum [expr {$maximum - $minimum}] $reported]
    } else {
        lappend summary [format "%-10s %6d %6d %7d %7d %5d %5d %8s %8s %8s %8s" $clock_name [llength $sinks] 0 \
            $buffers $dummies $gates $muxes - - - $reported]
    }
}

# ----------------------------------------------------------------------------
# Transitions
# ----------------------------------------------------------------------------

# A pin on two trees (the mux output in shift mode) is checked once. A pin
# without a slew counts against the check.
set checked_pins 0
set slow_pins {}
set no_slew {}
foreach clock_name [array names pins] {
    foreach pin $pins($clock_name) {
        set name [get_full_name $pin]
        if {[info exists checked($name)]} {
            continue
        }
        set checked($name) 1
        incr checked_pins
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            lappend no_slew $name
        } elseif {$slew > $slew_limit} {
            lappend slow_pins [list $slew $name]
        }
    }
}

# Sinks are traced through both mux inputs. Only those that the clock
# reaches in this mode are timed, and only they give the latencies. Dummy
# loads are buffers and inverters with no output net.
note "Per clock (latency is the late arrival of the active edge, in ns)"
note [format "%-10s %6s %6s %7s %7s %5s %5s %8s %8s %8s %8s" clock sinks timed buffers dummies gates muxes "min ins" "max ins" skew "rpt skew"]
if {[info exists summary]} {
    foreach line $summary {
        note $line
    }
}
note ""
note [format "clock network pins checked %d, over %.2f ns %d" $checked_pins $slew_limit [llength $slow_pins]]
if {[llength $slow_pins]} {
    set slow_pins [lsort -real -decreasing -index 0 $slow_pins]
    foreach entry [lrange $slow_pins 0 9] {
        note [format "  %7.3f ns  %s" {*}$entry]
    }
    fail [format "%d clock network pins over %.2f ns, worst %.3f ns" [llength $slow_pins] $slew_limit [lindex $slow_pins 0 0]]
}
if {[llength $no_slew]} {
    fail "[llength $no_slew] clock network pins have no slew, first [lindex $no_slew 0]"
}
if {$checked_pins == 0} {
    fail "no clock network pin found"
}
note [format "run time %d s" [expr {[clock seconds] - $start}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    note "check_clock_tree $mode $corner: FAIL ([llength $failures] failures)"
} else {
    note "check_clock_tree $mode $corner: PASS"
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
