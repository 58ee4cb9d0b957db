# ============================================================================
# scan.tcl   scan chain stitching by placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

# The ras_clk domain is whatever the test clock multiplexer drives.
set ras_clock_net NULL
foreach inst [$block getInsts] {
    if {[string match *ras_clock_mux* [$inst getName]]} {
        set ras_clock_net [[$inst findITerm X] getNet]
    }
}

# A flop in a gap of a macro column takes the stitching location of the gap's
# mouth (the column's inner edge, the gap's middle height) and a rank that
# grows out along the gap's lower face and back along its upper face. The
# chain then enters each gap from the open core, runs out and back, and never
# crosses a macro (channels.tcl). Both sorts below are stable, so the flops of
# one gap stay in rank order.
source [file join [file dirname [info script]] channels.tcl]
set columns [macro_columns]
set core [$block getCoreArea]

proc stitch_location {inst} {
    global columns core
    lassign [$inst getLocation] x y
    set index 0
    foreach column $columns {
        set x0 [dict get $column x0]
        set x1 [dict get $column x1]
        if {$x > $x0 && $x < $x1} {
            set gap [column_gap $column $y]
            set macros [dict get $column macros]
            set top [expr {$gap == 0 ? [$core yMax] : [[[lindex $macros [expr {$gap - 1}]] getBBox] yMin]}]
            set bottom [expr {$gap == [llength $macros] ? [$core yMin] : [[[lindex $macros $gap] getBBox] yMax]}]
            set middle [expr {($top + $bottom) / 2.0}]
            set half [expr {($top - $bottom) / 2.0}]
            # Fraction of the way from the inner edge into the gap
            if {[dict get $column side] eq "west"} {
                set depth [expr {double($x1 - $x) / ($x1 - $x0)}]
                set edge $x1
            } else {
                set depth [expr {double($x - $x0) / ($x1 - $x0)}]
                set edge $x0
            }
            set rank [expr {$y < $middle ? $depth : 2.0 - $depth}]
            return [list $edge [expr {round($middle)}] $rank]
        }
        incr index
    }
    return [list $x $y 0.0]
}

set flops(stk) {}
set flops(ras) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set domain [expr {[[$inst findITerm CLK] getNet] eq $ras_clock_net ? "ras" : "stk"}]
    lassign [stitch_location $inst] x y rank
    lappend flops($domain) [list $x $y $inst $rank]
}

# Serpentine through vertical stripes, so that neighbours in a chain are
# neighbours on the die.
set order {}
foreach domain {stk ras} {
    set stripe_size [expr {max(1, int(ceil([llength $flops($domain)] / (4.0 * $scan_chains))))}]
    set by_x [lsort -integer -index 0 [lsort -real -index 3 $flops($domain)]]
    for {set start 0} {$start < [llength $by_x]} {incr start $stripe_size} {
        set stripe [lsort -integer -index 1 [lsort -real -index 3 [lrange $by_x $start [expr {$start + $stripe_size - 1}]]]]
        if {($start / $stripe_size) % 2} {
            set stripe [lreverse $stripe]
        }
        foreach entry $stripe {
            lappend order [lindex $entry 2]
        }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc first_stage {inst patterns} {
    set names [list [$inst getName]]
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL"} {
        lappend names [$q_net getName]
    }
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set total  [llength $order]
set start  0
set lockup 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on a synchronizer's first stage, so the nearest
    # flop before it that is not one moves to the end.
    if {[first_stage [lindex $members end] $sync_first_stage]} {
        for {set k [expr {$length - 2}]} {$k >= 0} {incr k -1} {
            if {![first_stage [lindex $members $k] $sync_first_stage]} {
                set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
                break
            }
        }
    }

    set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in_term getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in_term connect $previous_net
    }
    set previous NULL
    foreach inst $members {
        # A lockup latch, open while the launching clock is low, holds the
        # bit across the change from the stk_clk to the ras_clk tree.
        if {$previous ne "NULL" && [[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]
                && ([[$inst findITerm CLK] getNet] eq $ras_clock_net || [[$previous findITerm CLK] getNet] eq $ras_clock_net)} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockup"]
            incr lockup
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "[$latch getName]_q"]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
        }
        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $scan_en_net
        set previous_net [q_net $inst]
        set previous $inst
    }

    # The netlist drives scan_out from a tie cell, possibly through buffers.
    # The port gets a net of its own, and the constant cone left without a
    # load is removed.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set constant_net [$out_term getNet]
    $out_term disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_term connect $out_net
    while {$constant_net ne "NULL" && [llength [$constant_net getBTerms]] == 0} {
        set driver NULL
        set sinks 0
        foreach iterm [$constant_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input_term [$inst findITerm A]
        set next_net [expr {$input_term eq "NULL" ? "NULL" : [$input_term getNet]}]
        $driver disconnect
        set in_use 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set in_use 1
            }
        }
        if {!$in_use} {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $constant_net
        set constant_net $next_net
    }

    # The last flop of a chain may have no reset, so scan_out is gated by
    # scan_en and stays low in functional mode, as the RTL ties it.
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm X] connect $out_net
    if {$previous ne "NULL"} {
        $gate setLocation {*}[$previous getLocation]
    } else {
        set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        $gate setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    }
    $gate setPlacementStatus PLACED

    puts [format "scan chain %d: %5d flops, ends on %s" $chain $length \
        [expr {$previous eq "NULL" ? "scan_in" : [$previous getName]}]]
}
puts "lockup latches: $lockup"

global_connect

write_db $::env(OUT_DB)
