# ============================================================================
# pins.tcl   I/O pin sides and order
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro landmarks
# ----------------------------------------------------------------------------

foreach {name side order orient} $macro_plan {
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            set bbox($side,$order) [$inst getBBox]
        }
    }
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# West edge: input port between AB0 and AB1
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports in_*] \
    -region left:[um [$bbox(west,2) yMax]]-[um [$bbox(west,1) yMin]]

# ----------------------------------------------------------------------------
# East edge: output port, one 32-bit slice beside each output bank
# ----------------------------------------------------------------------------

# Each slice runs from its low bit at the top, so out_data[31:0] lead from
# the top of the edge down to out_data[127] beside OB3.
for {set slice 0} {$slice < 4} {incr slice} {
    set slice_pins {}
    for {set bit [expr {32 * $slice + 31}]} {$bit >= 32 * $slice} {incr bit -1} {
        lappend slice_pins [get_ports "out_data\[$bit\]"]
    }
    set_io_pin_constraint -group -order -pin_names $slice_pins \
        -region right:[um [$bbox(east,$slice) yMin]]-[um [$bbox(east,$slice) yMax]]
}
set_io_pin_constraint -pin_names [get_ports {out_valid out_ready}] \
    -region right:[um [$bbox(east,2) yMax]]-[um [$bbox(east,1) yMin]]

# ----------------------------------------------------------------------------
# South edge: clocks, resets and test
# ----------------------------------------------------------------------------

set centre_x [expr {([um [$bbox(west,0) xMax]] + [um [$bbox(east,0) xMin]]) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {stk_clk stk_rst_n test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[expr {$centre_x - $south_centre_span / 2.0}]-[expr {$centre_x + $south_centre_span / 2.0}]
set_io_pin_constraint -pin_names [get_ports {ras_clk ras_rst_n}] \
    -region bottom:[um [$bbox(east,3) xMax]]-[um [$core xMax]]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT_DB)
