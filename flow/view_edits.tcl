# ============================================================================
# view_edits.tcl   edits to the written hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------

# Lines that name the generator and the database. The database's hash goes
# in, so that a view written from another database never reads as equal.
proc view_origin {generator database} {
    set hash [string range [lindex [exec sha256sum $database] 0] 0 15]
    return [list \
        "Written by $generator (make views) with OpenROAD [ord::openroad_version]" \
        "from $database (sha256 $hash)"]
}

proc comment_lines {prefix lines} {
    set text ""
    foreach line $lines {
        append text [string trimright "$prefix $line"] "\n"
    }
    return $text
}

proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc prepend_header {in_file out_file prefix lines} {
    write_text $out_file "[comment_lines $prefix $lines][read_text $in_file]"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Rewrites the model that write_timing_model gave. Every constraint, delay
# and clock tree figure is replaced from the arcs dict, whose keys are
#   constraint PIN CLOCK_PIN TIMING_TYPE TABLE   -> value
#   delay      PIN CLOCK_PIN TABLE               -> {arrival factor nominal}
#   tree       PIN TIMING_TYPE TABLE             -> value
# A delay table becomes arrival + factor * (nominal table - nominal), which
# keeps the table's slope against load and scales it by the driver's derate.
# Transition tables are kept. The supply pins become pg_pin groups.
proc patch_model {in_file out_file library comment header arcs supplies voltage} {
    set out {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set skip 0
    set replaced 0
    foreach line [split [read_text $in_file] "\n"] {
        if {$skip} {
            if {[regexp {^\s*\}\s*$} $line]} {
                set skip 0
            }
            continue
        }
        if {[regexp {^library\s*\(} $line]} {
            lappend out "/*" {*}[split [string trimright [comment_lines "  " $header]] "\n"] "*/"
            lappend out "library ($library) \{"
            continue
        }
        if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
            lappend out "${indent}comment                        : \"$comment\";"
            continue
        }
        if {[regexp {^(\s*)nom_voltage\s*:} $line -> indent]} {
            lappend out $line
            foreach {name kind} $supplies {
                set level [expr {$kind eq "primary_power" ? $voltage : 0.0}]
                lappend out [format "%svoltage_map (%s, %.2f);" $indent $name $level]
            }
            continue
        }
        if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
            set related ""
            set type ""
            if {[dict exists $supplies $pin]} {
                lappend out "${indent}pg_pin(\"$pin\") \{" \
                    "${indent}  pg_type : [dict get $supplies $pin];" \
                    "${indent}  voltage_name : $pin;" \
                    "${indent}\}"
                set skip 1
                continue
            }
        }
        regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
        regexp {timing_type\s*:\s*(\w+)} $line -> type
        regexp {^\s*(\w+)\((?:scalar|template_\d+)\)\s*\{} $line -> table
        if {[regexp {^(\s*)values\("([^"]*)"\)} $line -> indent numbers]} {
            set values [split $numbers ","]
            if {[dict exists $arcs constraint $pin $related $type $table]} {
                set values [format %.5f [dict get $arcs constraint $pin $related $type $table]]
            } elseif {[dict exists $arcs delay $pin $related $table]} {
                lassign [dict get $arcs delay $pin $related $table] arrival factor nominal
                set scaled {}
                foreach value $values {
                    lappend scaled [format %.5f [expr {$arrival + $factor * ($value - $nominal)}]]
                }
                set values $scaled
            } elseif {[dict exists $arcs tree $pin $type $table]} {
                set values [format %.5f [dict get $arcs tree $pin $type $table]]
            } elseif {![string match *transition $table]} {
                error "patch_model: no figure for $pin $related $type $table"
            } else {
                lappend out $line
                continue
            }
            lappend out "${indent}values(\"[join $values ,]\");"
            incr replaced
            continue
        }
        lappend out $line
    }
    write_text $out_file [join $out "\n"]
    return $replaced
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Gate and diffusion areas by master and pin, as the LEF files give them
proc lef_antenna_table {files} {
    set table {}
    foreach file $files {
        set macro ""
        set pin ""
        foreach line [split [read_text $file] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([-0-9.eE+]+)} $line -> area]} {
                dict set table $macro $pin gate $area
            } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([-0-9.eE+]+)} $line -> area]} {
                dict set table $macro $pin diff $area
            }
        }
    }
    return $table
}

# Areas that each block pin sees inside the block: the gate area of every
# cell input on its net, and the diffusion area of drivers and diodes. A
# diode counts by its diffusion only, although the kit's LEF gives it a gate
# area too.
proc pin_antenna_areas {block table} {
    set areas {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            set mterm [[$iterm getMTerm] getName]
            if {![dict exists $table $name $mterm]} {
                continue
            }
            set entry [dict get $table $name $mterm]
            if {[dict exists $entry gate] && [$master getType] ne "CORE_ANTENNACELL"} {
                set gate [expr {$gate + [dict get $entry gate]}]
            }
            if {[dict exists $entry diff]} {
                set diff [expr {$diff + [dict get $entry diff]}]
            }
        }
        dict set areas [$bterm getName] [list $gate $diff]
    }
    return $areas
}

# Rectangles of box less the keep-out boxes, in horizontal slabs, merged
# where a slab repeats the one below
proc subtract_boxes {box keepouts} {
    lassign $box x0 y0 x1 y1
    set ys [list $y0 $y1]
    set inside {}
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        set kx0 [expr {max($kx0, $x0)}]
        set kx1 [expr {min($kx1, $x1)}]
        set ky0 [expr {max($ky0, $y0)}]
        set ky1 [expr {min($ky1, $y1)}]
        if {$kx0 < $kx1 && $ky0 < $ky1} {
            lappend inside [list $kx0 $ky0 $kx1 $ky1]
            lappend ys $ky0 $ky1
        }
    }
    set ys [lsort -real -unique $ys]
    set open {}
    set rects {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set cuts {}
        foreach keepout $inside {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky0 <= $ya && $ky1 >= $yb} {
                lappend cuts [list $kx0 $kx1]
            }
        }
        set spans {}
        set x $x0
        foreach cut [lsort -real -index 0 $cuts] {
            lassign $cut cx0 cx1
            if {$cx0 > $x} {
                lappend spans [list $x $cx0]
            }
            set x [expr {max($x, $cx1)}]
        }
        if {$x < $x1} {
            lappend spans [list $x $x1]
        }
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
                dict unset open $span
            } else {
                dict set next $span $ya
            }
        }
        dict for {span start} $open {
            lappend rects [list [lindex $span 0] $start [lindex $span 1] $ya]
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $rects
}

# Adds the header and the antenna areas, marks the clock pins, and opens
# the obstruction of each layer round the pins on that layer by the layer's
# spacing, so that the parent's router can reach every pin shape from
# outside the block.
proc edit_lef {in_file out_file header areas spacings clocks} {
    set lines [split [read_text $in_file] "\n"]
    set pin_boxes {}
    set pin ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend pin_boxes $layer [list $x0 $y0 $x1 $y1]
        }
    }

    set out [split [string trimright [comment_lines "#" $header]] "\n"]
    set pin ""
    set in_obs 0
    set obs_layer ""
    set obs {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            continue
        }
        if {$in_obs} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> obs_layer]} {
            } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
                dict lappend obs $obs_layer [list $x0 $y0 $x1 $y1]
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set in_obs 0
                lappend out "  OBS"
                dict for {name boxes} $obs {
                    if {![dict exists $spacings $name]} {
                        continue
                    }
                    set space [dict get $spacings $name]
                    set keepouts {}
                    if {[dict exists $pin_boxes $name]} {
                        foreach box [dict get $pin_boxes $name] {
                            lassign $box x0 y0 x1 y1
                            lappend keepouts [list [expr {$x0 - $space}] [expr {$y0 - $space}] \
                                [expr {$x1 + $space}] [expr {$y1 + $space}]]
                        }
                    }
                    lappend out "    LAYER $name ;"
                    foreach box $boxes {
                        foreach rect [subtract_boxes $box $keepouts] {
                            lappend out [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
                        }
                    }
                }
                lappend out "  END"
            }
            continue
        }
        if {[regexp {^(\s*)USE\s+SIGNAL\s*;} $line -> indent] && $pin in $clocks} {
            set line "${indent}USE CLOCK ;"
        }
        lappend out $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line] && [dict exists $areas $pin]} {
            lassign [dict get $areas $pin] gate diff
            if {$gate > 0} {
                lappend out [format "    ANTENNAGATEAREA %.6f ;" $gate]
            }
            if {$diff > 0} {
                lappend out [format "    ANTENNADIFFAREA %.6f ;" $diff]
            }
        }
    }
    write_text $out_file [join $out "\n"]
}
