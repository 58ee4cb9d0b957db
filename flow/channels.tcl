# ============================================================================
# channels.tcl   keep nets from joining two gaps of one macro column
# ============================================================================
#
# The SRAMs block met1 to met4, so the gaps between the macros of a column
# (and the bands above and below it) are joined only round the column's inner
# side. The global placer sees no macro as a routing obstacle: it put the
# vertex banks' read-data select in the middle gap of the west column, half
# way between VB0 and VB1, and global routing then ran such nets across
# AB0 and AB1 (run r05: 544 overflow, 240 shorts with u_ab1 and g_ob[3]).
#
# clear_macro_crossings finds every signal net with pins in two or more gaps
# of one column and moves the net's cells that lie in the other gaps out of
# the column, beside its inner edge at their own height. A net that reaches
# a macro pin keeps the gap of that pin; other nets keep the gap holding most
# of their pins. A move only takes pins out of the column, so one pass over
# the nets ends with no such net among the cells; the legaliser then places
# the moved cells beside the column. Callers run it before each legalisation.

# Columns: macros of one x position, sorted from the top, with the span of
# their x range.
proc macro_columns {} {
    set block [ord::get_db_block]
    array set by_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        lappend by_x([[$inst getBBox] xMin]) $inst
    }
    set core [$block getCoreArea]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set columns {}
    foreach x [lsort -integer [array names by_x]] {
        set macros [lsort -command {apply {{a b} {
            expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
        }}} $by_x($x)]
        set box [[lindex $macros 0] getBBox]
        set centres {}
        foreach macro $macros {
            set b [$macro getBBox]
            lappend centres [expr {([$b yMin] + [$b yMax]) / 2}]
        }
        set side [expr {[$box xMax] < $centre ? "west" : "east"}]
        lappend columns [dict create x0 [$box xMin] x1 [$box xMax] side $side \
            macros $macros centres $centres]
    }
    return $columns
}

# Gap number of a point in a column: the count of macro centres above it.
proc column_gap {column y} {
    set gap 0
    foreach centre [dict get $column centres] {
        if {$centre > $y} {
            incr gap
        }
    }
    return $gap
}

# Column index and gap of a cell or a macro pin, or {} outside every column.
# Pins on a macro's side faces face the open core and belong to no gap.
proc pin_gap {columns iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set box [$iterm getBBox]
        set ibox [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set dy [expr {min($cy - [$ibox yMin], [$ibox yMax] - $cy)}]
        set dx [expr {min($cx - [$ibox xMin], [$ibox xMax] - $cx)}]
        if {$dx < $dy} {
            return {}
        }
    } else {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set index 0
    foreach column $columns {
        if {$cx > [dict get $column x0] && $cx < [dict get $column x1]} {
            return [list $index [column_gap $column $cy]]
        }
        incr index
    }
    return {}
}

# Signal nets with pins in more than one gap of a column: a list of
# {net {column gap} {pins in that gap} ...}.
proc macro_crossings {columns} {
    set block [ord::get_db_block]
    set crossings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set gaps [dict create]
        set macro_gaps {}
        foreach iterm [$net getITerms] {
            set gap [pin_gap $columns $iterm]
            if {$gap eq {}} {
                continue
            }
            dict lappend gaps $gap $iterm
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                lappend macro_gaps $gap
            }
        }
        if {[dict size $gaps] > 1} {
            lappend crossings [list $net $gaps [lsort -unique $macro_gaps]]
        }
    }
    return $crossings
}

# Side of a column that a cell leaving it should take: the side nearer the
# mean x of the pins that it reaches outside the column (run r06's first
# placement put the east column's read-data logic on the column's inner side,
# 700 um from the drain's capture registers in the east strip). Cells with no
# such pin take the inner side.
proc outside_side {inst column} {
    set x0 [dict get $column x0]
    set x1 [dict get $column x1]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > 50} {
            continue
        }
        foreach other $others {
            if {[$other getInst] eq $inst} {
                continue
            }
            set box [[$other getInst] getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$cx > $x0 && $cx < $x1} {
                continue
            }
            set sum [expr {$sum + $cx}]
            incr count
        }
    }
    if {$count == 0} {
        return [expr {[dict get $column side] eq "west" ? "east" : "west"}]
    }
    return [expr {$sum / $count > ($x0 + $x1) / 2.0 ? "east" : "west"}]
}

proc clear_macro_crossings {halo_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set columns [macro_columns]
    set moved 0
    set nets 0
    foreach crossing [macro_crossings $columns] {
        lassign $crossing net gaps macro_gaps
        # Gaps held by macro pins stay; with pins in several, none can.
        if {[llength $macro_gaps] == 1} {
            set keep [lindex $macro_gaps 0]
        } elseif {[llength $macro_gaps] > 1} {
            set keep {}
        } else {
            set keep {}
            set most 0
            dict for {gap iterms} $gaps {
                if {[llength $iterms] > $most} {
                    set most [llength $iterms]
                    set keep $gap
                }
            }
        }
        set moved_here 0
        dict for {gap iterms} $gaps {
            if {$gap eq $keep} {
                continue
            }
            set column [lindex $columns [lindex $gap 0]]
            foreach iterm $iterms {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] eq "BLOCK"} {
                    continue
                }
                if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
                    continue
                }
                # Recheck: an earlier move may have taken the cell out already.
                set now [pin_gap $columns $iterm]
                if {$now eq {}} {
                    continue
                }
                set box [$inst getBBox]
                set width [expr {[$box xMax] - [$box xMin]}]
                if {[outside_side $inst $column] eq "east"} {
                    set x [expr {[dict get $column x1] + $halo}]
                } else {
                    set x [expr {[dict get $column x0] - $halo - $width}]
                }
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus PLACED
                incr moved
                incr moved_here
            }
        }
        if {$moved_here} {
            incr nets
        }
    }
    # Nets left with a cell in a column gap could still be moved; nets that
    # join macro pins in two gaps can only run round the column.
    set left 0
    set macro_only 0
    foreach crossing [macro_crossings $columns] {
        set cells 0
        dict for {gap iterms} [lindex $crossing 1] {
            foreach iterm $iterms {
                if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
                    incr cells
                }
            }
        }
        if {$cells} {
            incr left
        } else {
            incr macro_only
        }
    }
    utl::report "Macro crossings: $nets nets cleared, $moved cells moved out of the columns, $left nets left with cells in two gaps, $macro_only nets between macro pins in two gaps"
    return $left
}

# Count the nets that still have cells in two gaps of one column
proc count_macro_crossings {} {
    set after 0
    foreach crossing [macro_crossings [macro_columns]] {
        set cells 0
        dict for {gap iterms} [lindex $crossing 1] {
            foreach iterm $iterms {
                if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
                    set cells 1
                }
            }
        }
        incr after $cells
    }
    return $after
}

# Hard blockages over every gap and band of every column, halo to halo
proc block_column_gaps {halo_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set core [$block getCoreArea]
    set blockages {}
    foreach column [macro_columns] {
        set macros [dict get $column macros]
        set x0 [expr {[dict get $column x0] - $halo}]
        set x1 [expr {[dict get $column x1] + $halo}]
        set top [$core yMax]
        foreach macro $macros {
            set box [$macro getBBox]
            lappend blockages [odb::dbBlockage_create $block $x0 [$box yMax] $x1 $top]
            set top [$box yMin]
        }
        lappend blockages [odb::dbBlockage_create $block $x0 [$core yMin] $x1 $top]
    }
    return $blockages
}

# Legalise with no cell in two gaps of one column. The cells that clear_
# macro_crossings moves out are legalised a second time with every cell in
# the columns locked and the columns' gaps blocked, since the legaliser would
# otherwise put some of them back into the nearest gap (run r06's first
# placement: 114 such nets after the first round). The count left is reported.
proc legalize_clear_of_columns {halo_um} {
    set block [ord::get_db_block]
    detailed_placement
    set before [count_macro_crossings]
    clear_macro_crossings $halo_um
    set columns [macro_columns]
    set locked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach column $columns {
            if {$cx > [dict get $column x0] - 5000 && $cx < [dict get $column x1] + 5000} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
                break
            }
        }
    }
    set blockages [block_column_gaps 2.0]
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set after [count_macro_crossings]
    utl::report "Macro crossings: $before nets with cells in two gaps after legalisation, $after after clearing and legalising again"
    return $after
}
