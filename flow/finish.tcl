# ============================================================================
# finish.tcl   filler cells, extracted timing and final views
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement [concat $decap_masters $fill_masters]

# The kit's deck found one npc.2 marker in runs r06s and r07s, where a
# decap_12 abuts an and2_0 (_133497_ at 1904.86, 421.60 um): the and2_0's
# nitride poly cut steps in 0.16 um from its edge above 1.345 um, and the
# decap's band, up to 1.475 um, leaves a notch narrower than the 0.27 um
# spacing. Every decap beside such a cell is replaced by fill cells, which
# draw no nitride poly cut, of the same width.
set npc_step_masters {sky130_fd_sc_hd__and2_0}

proc replace_decaps_beside {masters} {
    global decap_masters fill_masters
    set block [ord::get_db_block]
    set db [ord::get_db]
    set decaps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $decap_masters} {
            set box [$inst getBBox]
            dict lappend decaps "[$box yMin] [$box xMax]" $inst
            dict lappend decaps "[$box yMin] [$box xMin]" $inst
        }
    }
    set fills {}
    foreach name $fill_masters {
        set master [$db findMaster $name]
        lappend fills [list [$master getWidth] $master]
    }
    set fills [lsort -integer -decreasing -index 0 $fills]
    set replaced {}
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set box [$inst getBBox]
        foreach key [list "[$box yMin] [$box xMin]" "[$box yMin] [$box xMax]"] {
            if {![dict exists $decaps $key]} {
                continue
            }
            foreach decap [dict get $decaps $key] {
                if {[lsearch -exact $replaced [$decap getName]] < 0} {
                    lappend replaced [$decap getName]
                    lappend pending $decap
                }
            }
        }
    }
    set count 0
    foreach decap $pending {
        set dbox [$decap getBBox]
        set x [$dbox xMin]
        set y [$dbox yMin]
        set x_end [$dbox xMax]
        set orient [$decap getOrient]
        set name [$decap getName]
        odb::dbInst_destroy $decap
        set piece 0
        foreach entry $fills {
            lassign $entry width master
            while {$x + $width <= $x_end} {
                set fill [odb::dbInst_create $block $master "${name}_npc_$piece"]
                $fill setOrient $orient
                $fill setLocation $x $y
                $fill setPlacementStatus PLACED
                incr x $width
                incr piece
            }
        }
        if {$x != $x_end} {
            error "replace_decaps_beside: $name left [expr {$x_end - $x}] dbu unfilled"
        }
        incr count
    }
    utl::report "npc: $count decap fillers beside [join $masters {, }] replaced by fill cells"
    return $count
}
replace_decaps_beside $npc_step_masters

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v

# Timing of these views is reported by the next stages (6_spef, 6_report),
# from an extraction of the written database at each corner. Run r05 read
# the timing here after an extraction in this session, and that reading was
# 2.15 ns more optimistic than the SPEF of the same routing.

save_image -resolution 2.0 -display_option {Layers/li1 false} $report_dir/6_final.png
